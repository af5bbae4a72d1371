=====================================
Smeltworks-SRCH interface
=====================================

1. Top ports
============

All functional ports are timed to the clock named in the table. The
following table lists the ports of ``srch_top`` by interface.

=================  =====  ===  =========  =====================================
Port               Dir    W    Clock      Function
=================  =====  ===  =========  =====================================
clk_core           in     1               core clock, 117.96 MHz
clk_cfg            in     1               clk_core / 2, rising edges aligned
clk_test           in     1               TAP and shift clock, 50 MHz
rst_core_n         in     1               core reset, low active
rst_cfg_n          in     1               configuration reset, low active
fe_i               in     4    clk_core   I sample, two's complement
fe_q               in     4    clk_core   Q sample, two's complement
fe_valid           in     1    clk_core   sample strobe, 8x chip rate
fe_sync            in     1    clk_core   first sample of a PN period
fe_agc_gain        out    6    clk_core   AGC gain word
rpt_data           out    64   clk_core   report word
rpt_valid          out    1    clk_core   report word valid
rpt_ready          in     1    clk_core   report word accepted
axi_awvalid        in     1    clk_cfg    write address valid
axi_awready        out    1    clk_cfg    write address ready
axi_awaddr         in     12   clk_cfg    write address
axi_wvalid         in     1    clk_cfg    write data valid
axi_wready         out    1    clk_cfg    write data ready
axi_wdata          in     32   clk_cfg    write data
axi_wstrb          in     4    clk_cfg    write strobes
axi_bvalid         out    1    clk_cfg    write response valid
axi_bready         in     1    clk_cfg    write response ready
axi_bresp          out    2    clk_cfg    write response
axi_arvalid        in     1    clk_cfg    read address valid
axi_arready        out    1    clk_cfg    read address ready
axi_araddr         in     12   clk_cfg    read address
axi_rvalid         out    1    clk_cfg    read data valid
axi_rready         in     1    clk_cfg    read data ready
axi_rdata          out    32   clk_cfg    read data
axi_rresp          out    2    clk_cfg    read response
tap_tms            in     1    clk_test   TAP mode select
tap_tdi            in     1    clk_test   TAP data in
tap_tdo            out    1    clk_test   TAP data out, falling edge
tap_trst_n         in     1               TAP reset, low active
scan_mode          in     1               scan mode, static
scan_en            in     1    clk_test   scan shift request
scan_in            in     16   shift      chain inputs, chain c on phase c/4
scan_out           out    16   shift      chain outputs
=================  =====  ===  =========  =====================================

2. Slice ports
==============

The slice's ports all lie on its north edge. Control inputs (``cf_``) are
valid in the cycle of ``cf_start``. The following table lists them.

=================  =====  ===  ============================================
Port               Dir    W    Function
=================  =====  ===  ============================================
clk                in     1    clk_core, or clk_shift of the slice's phase
rst_n              in     1    reset, low active, from the top's register
scan_mode          in     1    scan mode
scan_en            in     1    scan enable, from the shift select
scan_in            in     4    chain inputs
scan_out           out    4    chain outputs
bc_valid           in     1    broadcast word valid, 512 per pass
bc_data            in     16   broadcast word (segment buffer word)
ld_valid           in     1    lane load beat valid
ld_lane            in     5    lane (north 0 to n_0 - 1, then south)
ld_beat            in     2    beat number 0 to 2
ld_data            in     16   beat data
cf_start           in     1    first word of a pass, with bc_valid
cf_pass            in     8    pass number in the segment
cf_coh_first       in     1    first segment of a block
cf_coh_last        in     1    last segment of a block
cf_dwell_first     in     1    first block of the dwell
cf_dwell_last      in     1    last block of the dwell
cf_shift           in     5    energy shift
rs_valid           out    1    result beat valid
rs_offset          out    7    offset within the slice
rs_bin             out    4    bin
rs_energy          out    28   final energy
bi_enable          in     1    BIST enable, from the top's clk_core register
bi_start           in     1    start all engines, one cycle
bi_done            out    1    both engines done
bi_fail            out    4    fail bit per table
=================  =====  ===  ============================================

2.1 Lane load beats
-------------------

A lane's shadow is loaded by three beats, in any order and at any spacing,
and becomes ready after beat 2. The following table gives them.

====  ==========================================================
Beat  ld_data
====  ==========================================================
0     14:0 I state W_I(64k)
1     14:0 Q state W_Q(64k)
2     8:0 entry k, 14:9 advance a, 15 job valid
====  ==========================================================

2.2 Results
-----------

Each unmasked job of the last segment of a dwell gives two result beats, bin
2d and bin 2d + 1, with the slice-local offset. Within a half the beats come
in job order. Beats of the two halves may interleave, so the receiver keeps
one context per half (``rs_offset[6]``).

3. Registers
============

Registers are 32 bits wide at 4-byte addresses. A write needs ``axi_awvalid``
and ``axi_wvalid`` together, and both are accepted in the same cycle. The
following table lists the registers.

========  ===========  ======  =====================================================
Offset    Name         Access  Fields (reset value 0 unless given)
========  ===========  ======  =====================================================
0x000     ID           RO      31:0 0x53524348
0x004     CTRL         RW      0 search_en, 1 track_en, 2 agc_en, 5:4 dec_phase
0x008     DWELL        RW      3:0 Nc - 1, 9:4 Nnc - 1, 14:10 shift
0x00C     THRESH       RW      27:0 report threshold
0x010     AGC          RW      17:0 agc_target
0x014     TRACK        RW      2:0 mac_finger, 7:4 el_shift (reset 2)
0x018     LOCK         RW      22:0 lock threshold
0x01C     COMMIT       RW1S    0 pending, set by writing 1, cleared by a load
0x020+4f  FINGERf      RW      17:0 position P, 31 enable (f = 0 to 7)
0x100     STATUS       RO, C   0 synced, 1 table ready (low from the MBIST stop
                               until the refill after the exit ends), 2 sweep
                               active (from the decision to sweep a segment
                               until its last pass ends), 3 MBIST active (until
                               edge 4 of the exit, specification, Section 6.3),
                               10:8 number of the last dwell begun, mod 8
0x104     IO           RO, C   17:0 Io of the last segment
0x108     DROPS        RO, C   31:0 reports dropped, saturating
0x10C     GAIN         RO, C   5:0 AGC gain (reset 32)
0x110     OVERRUN      RO, C   15:0 segments not searched, saturating
0x120+4f  FPOSf        RO, C   17:0 finger position P, set by a load that
                               restarts the finger and moved by its loop, 31
                               locked (f = 0 to 7)
========  ===========  ======  =====================================================

C marks a core-backed register. Unused bits read 0.

3.1 Responses and ordering
--------------------------

The following table gives the outcome of each kind of access.

=========================================================  ========  ===========
Access                                                     Response  Effect
=========================================================  ========  ===========
write to an RW register, COMMIT clear, wstrb 0xF           OKAY      written
write to an RW register while COMMIT is set                SLVERR    ignored
write to COMMIT with bit 0 set, wstrb 0xF                  OKAY      sets COMMIT
write to COMMIT with bit 0 clear, wstrb 0xF                OKAY      none
write with wstrb other than 0xF                            SLVERR    ignored
write to an RO, unmapped or unaligned address              SLVERR    ignored
read of a mapped register                                  OKAY      value
read of a core-backed register while the core is in reset  SLVERR    reads 0
read of an unmapped or unaligned address                   SLVERR    reads 0
=========================================================  ========  ===========

A read and a write may be accepted in the same cycle (Section 6 gives the
outcome when they meet). The slave holds one write and one read at a time.
AWREADY and WREADY stay low until BVALID has been accepted, and ARREADY until
RVALID has.

4. Report stream
================

Reports leave on ``rpt_data`` as words of a valid/ready stream, one word per
cycle while ``rpt_ready`` is high. Data is held while ``rpt_valid`` is high
and ``rpt_ready`` low. The report FIFO holds 16 words, the output register
included. A report enters it whole or not at all, and one that does not fit
is dropped and counted in DROPS. Search reports of one slice keep their
order, and reports of different slices and of the tracker may interleave only
at report boundaries.

4.1 Search report
-----------------

A search report is three words. The following table gives the first.

======  =========================================
Bits    Field
======  =========================================
63:60   type, 0x1
59:57   dwell number mod 8
56:48   offset
47:44   peak bin
43:28   Ec/Io code
27:0    peak energy
======  =========================================

Word 1 holds the profile codes of bins 0 to 7 and word 2 those of bins 8 to
15, bin b in bits 8(b mod 8) + 7 to 8(b mod 8).

4.2 Tracker report
------------------

A tracker report is two words, sent for each enabled finger at the end of
each whole half-slot while ``track_en`` is set. The following table gives
them.

====  ======  ============================================================
Word  Bits    Field
====  ======  ============================================================
0     63:60   type, 0x2
0     59:57   finger
0     56      locked
0     55      MAC transform valid (the finger is mac_finger)
0     54:37   position P after the loop update
0     36:31   MAC peak index
0     27:23   half-slot in PN period, floor(n / 1024) mod 32
0     22:0    pilot energy E_on
1     63:40   MAC peak energy
1     39:21   data energy
1     20:4    MAC power
====  ======  ============================================================

Unlisted bits are 0. The MAC fields are 0 when the transform is not valid.

5. TAP
======

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures
0001. TDO changes on the falling edge of clk_test. The instruction register
takes a new instruction on the rising edge that leaves Update-IR, half a
cycle later than the standard's falling edge. The difference is not visible
at the TAP pins. The following table lists the instructions.

===========  =====  =======================================================
Instruction  Code   Data register
===========  =====  =======================================================
IDCODE       0001   32 bits, 0x1053_4C4B, selected by reset
MBIST        0100   bypass, requests memory BIST while current
MBIST_STAT   0101   21 bits, bit 0 done, bits 20:1 fail of macros 0 to 19
BYPASS       1111   1 bit, also selected by every other code
===========  =====  =======================================================

Macro i of the fail field is 0 and 1 for the segment buffers, 2 for the PN
table, 3 for the Hadamard buffer, and 4 + 4s + t for table t of slice s.

6. Shared resources
===================

Requests that meet on one register, memory or port are resolved in a fixed
way. A clk_cfg edge below is a rising edge of clk_cfg, which is also a rising
edge of clk_core, and an AXI transfer is accepted on the edge that completes
its address handshake. The following table gives each outcome. Requests not
listed share nothing, and their order is free.

=======================  ======================================================
Requests                 Outcome
=======================  ======================================================
COMMIT write and load    COMMIT is the only register that both AXI and the
                         core change. A write of 1 accepted on the clk_cfg edge
                         on which a load clears COMMIT wins, so COMMIT stays
                         set, and the same settings load again at the next
                         dwell boundary, or at once while the search is
                         stopped.
AXI write, core update   A write to a core-backed register is answered SLVERR
                         and ignored, and the core's update of that register
                         on the same edge takes effect.
AXI read, core update    A read returns the value held just before the edge
                         that accepts it. A core update on that edge is seen
                         by the next read.
AXI read and write       When a read and a write of one register are accepted
                         on the same edge, the read returns the value before
                         the write.
Write, COMMIT pending    While COMMIT is set, a write to any other RW register
                         is answered SLVERR and ignored. This holds on the edge
                         on which a load clears COMMIT, and the first write
                         accepted after that edge is answered OKAY. A write of
                         1 to COMMIT while it is set is answered OKAY and
                         changes nothing. Reads of RW registers return the
                         values written, which the core has not yet loaded.
Input write, broadcast   The input stage writes one segment buffer while the
                         other is broadcast. When both meet on one buffer in
                         one cycle, the write is made and the broadcast word of
                         that cycle is undefined, although ``bc_valid`` is
                         high. This happens only after a realigning
                         ``fe_sync``, while the sweep in progress stops at
                         its next pass boundary.
Overrun, sweep           A segment that ends while a sweep runs is not
                         searched. The sweep runs to its end, and the next
                         segment is not written if its first word arrives
                         while the sweep still reads that buffer. OVERRUN
                         counts each segment lost in either way. The dwell
                         in progress is abandoned without reports unless the
                         sweep is on its last segment, whose reports are sent
                         as usual. DROPS is unchanged.
Report sources           The four peak search units and the tracker are served
                         round robin in the order slice 0, 1, 2, 3, tracker,
                         starting after the source served last (slice 0 first
                         after a core reset). A report is taken in any cycle in
                         which one waits and no earlier report's words are
                         still being written. A search report written to the
                         FIFO holds off the next take for two cycles, a
                         tracker report for one and a dropped report for none.
Report, full FIFO        The report port never waits for room. A report that
                         is taken is written whole when the words held (output
                         register included) plus its own length (3 or 2) come
                         to at most 16. The words held are counted at the start
                         of the cycle, so a word that leaves on ``rpt_data`` in
                         that cycle makes no room. Otherwise the report is
                         dropped whole and DROPS counts it. While MBIST is
                         active, reports are taken and discarded without being
                         counted.
Tracker, lane loads      The PN table serves its fill first, then the lane
                         loads, then the tracker. Lane loads read it for
                         4 x LANES consecutive cycles before pass 0 and from
                         cycle 10 of every pass but the last (cycle 0 reads
                         word 0), and never wait. A tracker read waits for
                         them and for a fill. Its finger still starts at its
                         next service, 96 cycles after the request, because
                         the wait is at most 80 cycles (LANES = 20). During a
                         fill the finger starts at the first service after
                         the fill.
MBIST, functional        MBIST takes the SRAMs only after the functional side
                         has stopped (specification, Section 6.3), and gives
                         them back three cycles after the BIST enable falls.
                         Requests made in that time are not served: no pass
                         starts, the tracker's PN reads wait for the refill,
                         its Hadamard buffer accesses are dropped, and
                         segments are written and searched again from the
                         first one that starts after the exit. At every
                         macro both enables are low in the cycle before and
                         the cycle after each change of A_BIST_EN, whether
                         the test ends with done, by a new instruction or by
                         ``tap_trst_n`` (specification, Section 6.3).
TAP, AXI                 The TAP and the AXI port share no register, so their
                         order is free. AXI transfers complete as usual during
                         MBIST. STATUS bit 3 reads 1 from the clk_core cycle
                         after the synchronized MBIST request until the exit
                         ends, and a COMMIT set in that time loads at once,
                         because the search is stopped.
Slice halves at ``rs_``  Each half of a slice holds one finished result for
                         the port. When both hold one in the same cycle, the
                         half not served last goes out first (the north half
                         after a reset) and the other in the next cycle. A
                         result therefore waits at most one cycle and none is
                         lost, because a half finishes a result at most every
                         third cycle. ``rs_offset[6]`` names the half. With
                         LANES = 12 both halves finish their results in the
                         same cycles, so the north half's result always
                         leaves first and a slice reports offset o before
                         o + 64.
=======================  ======================================================

The resets are released through synchronizers, so the logic behind each one
leaves reset a fixed number of edges after its pin rises. The core leaves
reset on the second rising edge of clk_core after ``rst_core_n`` rises, and
front-end samples before the third edge are ignored. ``tap_trst_n`` is
released through a two-stage synchronizer, so the TAP stays in
Test-Logic-Reset over the first two rising edges of clk_test after it,
whatever TMS is.
