=====================================
Smeltworks-SRCH pilot searcher
=====================================

1. Design
=========

Smeltworks-SRCH is the PN-offset pilot searcher of a CDMA2000/EV-DO drive-test
scanner chip. It sweeps all 512 short-PN offsets in every 512-chip segment of
the received signal, reports a 16-bin delay profile and Ec/Io for each offset,
and tracks up to eight found pilots with early-late loops that measure gated
EV-DO pilot, MAC and data-burst energy. It runs at 117.96 MHz (96 times the
1.2288 Mcps chip rate, 8.477 ns) in IHP SG13G2.

The design has two levels. The search slice ``srch_slice`` is hardened once
and placed four times. The top ``srch_top`` holds the slices, the spine logic
and four SRAMs. Ports, registers and report formats are given in the
interface datasheet (Smeltworks-SRCH interface, all sections).

1.1 Main figures
----------------

The following table gives the figures that the rest of this document derives.

=============================  ==============  =================================
Figure                         Value           Derivation
=============================  ==============  =================================
Clock period                   8.477 ns        1 / (96 x 1.2288 MHz)
Cycles per 8x sample           12              96 / 8
Cycles per segment             49,152          512 chips x 96
Lanes per slice (LANES)        12              first synthesis, Section 7.1
Passes per segment             86              ceil(512 / floor(LANES / 2))
Cycles per pass                544             512 words + 32 gap
Sweep of one segment           46,784 cycles   86 x 544
Spare per segment              2,368 cycles    49,152 - 46,784
Hypotheses per slice           2,048           128 offsets x 16 bins
=============================  ==============  =================================

2. Signal flow
==============

2.1 Input stage
---------------

The front end delivers one 4-bit I and one 4-bit Q sample (two's complement,
-8 to 7) at eight times the chip rate, qualified by ``fe_valid``.
``fe_valid`` may come faster than 8x, up to once a cycle, and may pause. The
tracker's figures need 8x. ``fe_sync``
with ``fe_valid`` marks the first sample of PN index 0 of offset 0 (the start
of a 26.67 ms PN period). The input stage counts samples in three fields:
sub-chip phase (0 to 7), chip in segment (0 to 511) and segment in PN period
(0 to 63). The sample index M is the 18-bit count of samples since the last
``fe_sync``, modulo 2^18.

Nothing is searched or tracked before the first ``fe_sync``. A later
``fe_sync`` that agrees with the counters has no effect. One that disagrees
sets the counters to zero and discards the segment being written. The sweep
in progress stops at its next pass boundary and the dwell is abandoned.

A segment that ends while a sweep is still running is an overrun. It is not
searched, and OVERRUN counts it. The sweep in progress runs to its end on its
own segment. The input stage writes the next segment into the buffer that the
sweep reads, so a segment whose first word arrives while a sweep reads its
buffer is not written at all. It is not searched either, and OVERRUN counts it
too. The dwell in progress is abandoned, because a dwell uses consecutive
segments, unless the running sweep is on the dwell's last segment. That
dwell's reports are then sent as usual, from its own segments alone. An
abandoned dwell sends no further report beyond those already in the report
FIFO. Reports dropped before the abandon stay counted in DROPS. A dwell takes
its number when the sweep of its first segment starts, and the number of an
abandoned dwell is not used again. A dwell abandoned before that leaves its
number to the next. The next segment that ends while no sweep is running
starts a new dwell. A sweep that is stopping after a realigning ``fe_sync``
does not hold its buffer.

The decimator keeps two of the eight samples of each chip, at sub-chip phases
``dec_phase`` (even sample) and ``dec_phase + 4`` (odd sample). A new
``dec_phase`` applies from the next chip that starts. Each chip gives one
16-bit word (Section 2.2), written to address ``chip`` of segment buffer
``segment mod 2`` when the odd sample arrives. The segment is complete
when word 511 is written, and the search then takes that buffer while the
other one fills.

Io is the sum of I^2 + Q^2 over the 1,024 kept samples of a segment, an
unsigned 18-bit figure. While ``agc_en`` is set, the AGC updates the 6-bit
gain word once per segment. The gain decrements (not below 0) when Io exceeds
``agc_target + agc_target / 8`` and increments (not above 63) when Io is below
``agc_target - agc_target / 8``, with integer division. The gain resets to 32.
Io and the AGC cover every segment received after the first ``fe_sync``,
including one that is not written or searched.

2.2 Segment buffer word
-----------------------

The following table gives the layout of a segment buffer word.

======  =================================
Bits    Field
======  =================================
3:0     I of the even sample
7:4     Q of the even sample
11:8    I of the odd sample
15:12   Q of the odd sample
======  =================================

2.3 Short PN sequences
----------------------

Both short PN sequences are m-sequences of degree 15 with one zero inserted
after the run of 14 zeros, giving a period of 32,768 chips. With x(n) the
sequence bit at PN index n, the recurrences are:

- I: x(n) = x(n-2) xor x(n-6) xor x(n-7) xor x(n-8) xor x(n-10) xor x(n-15)
- Q: x(n) = x(n-3) xor x(n-4) xor x(n-5) xor x(n-9) xor x(n-10) xor x(n-11)
  xor x(n-12) xor x(n-15)

A generator state W(n) is 15 bits, with bit b equal to x(n-1-b). W(0) has bit
14 set and all others clear, so index 0 is the 1 that follows the zero run.
For 0 <= n <= 32766 the output is x(n), computed from W(n) by the recurrence,
and W(n+1) is W(n) shifted up by one with x(n) in bit 0. At n = 32767 the
output is the inserted 0, and the state does not move, so W(32768) = W(0).

A chip bit of 0 stands for +1 and a bit of 1 for -1.

The PN table holds W_I(64k) in bits 14:0 and W_Q(64k) in bits 29:15 of word
k, for k = 0 to 511. Bits 31:30 are zero. The table is filled after every core
reset and after every MBIST exit by a jump-ahead generator that multiplies
both states by the fixed matrix of 64 steps, one entry per cycle.

2.4 Hypotheses
--------------

Offset o (0 to 511) is the pilot whose PN index 0 arrives 64 x o chips after
offset 0. Each offset has 16 bins. Bin b = 2d + h is the hypothesis that the
pilot arrives d + h/2 chips after the offset's nominal time, with chip delay d
(0 to 7) and half-chip h (0 for the even sample, 1 for the odd one).

Slice s owns offsets 128s to 128s + 127. Its north half (k = 0) owns the
first 64 and its south half (k = 1) the last 64. Half k has n_k lanes, with
n_0 = ceil(LANES / 2) and n_1 = floor(LANES / 2). In pass p, lane l of half k
takes job j = p x n_k + l. Job j stands for offset 128s + 64k + floor(j / 8)
and chip delay d = j mod 8, and covers the two bins 2d and 2d + 1. A job of
512 or more is masked. Its lane runs, but its sums are written nowhere.

2.5 Despreading
---------------

For a segment whose chip 0 is PN index 512 x S of offset 0 (S is the segment
in PN period), the job (o, d) despreads chip c (0 to 511) with PN index
n = (512 S + c - 64 o - d) mod 32768. With I and Q the samples and cI and cQ
the chip values (+1 or -1):

- yI = I x cI + Q x cQ
- yQ = Q x cI - I x cQ

The lane sums yI and yQ of the even samples over the 512 chips into SI0 and
SQ0, and of the odd samples into SI1 and SQ1. Each sum is a signed 15-bit
value (-8,192 to 8,192).

The lane starts at table entry k and advances a chips, so that 64k + a = n
for c = 0. With d = 0 the lane takes k = (8S - o) mod 512 and a = 0, and with
d > 0 it takes k = (8S - o - 1) mod 512 and a = 64 - d. The advance runs one
chip a cycle in the pass before, and the inserted zero is honoured when the
lane steps through index 32767.

2.6 Dwell and accumulation
--------------------------

A dwell is Nnc blocks of Nc segments, taken from consecutive segments. Nc is
1 to 16, Nnc is 1 to 64, and the energy shift is 0 to 31. Each table word
holds a hypothesis's coherent I (bits 17:0), coherent Q (bits 35:18) and
energy (bits 63:36). Half k's even bins live in its first table and odd bins
in its second, at address j.

After each pass, for each unmasked job and each bin, with S the sum of this
segment:

- In the first segment of a block the new coherent value is S, otherwise
  sat18(old + S).
- In the last segment of a block P = (CI^2 + CQ^2) >> shift is formed from
  the new coherent values. The new energy is sat28(P) in the first block of
  a dwell and sat28(old energy + P) otherwise. In other segments the energy
  is kept.
- In the last segment of the last block the new energy is the bin's result.

sat18 limits to -131,072 to 131,071, and sat28 to 0 to 268,435,455. Because
the first segment of a block and the first block of a dwell never read the old
value, power-up and MBIST contents never reach a result. A segment sum
lies between -8,192 (every sample at -8 and matched to the code) and 7,168, so
with Nc = 16 the coherent sums stay within -131,072 to 114,688 and the 18-bit
limit is never reached by real input. It is kept so that the field can never
wrap. The energy of a full-scale pilot saturates at 2^28 - 1 rather than wrap,
at every allowed Nc, Nnc and shift.

2.7 Peak search and Ec/Io
-------------------------

At the end of a dwell each slice delivers the final energy of all its bins.
For each offset the peak search forms the peak bin (the highest energy, the
lowest bin on a tie), the profile and Ec/Io:

    ecio = min(65535, floor(E_peak x 256 / (Io_ref + 1)))

Io_ref is the Io of the last segment of the dwell. The profile holds each
bin's energy E as an 8-bit logarithmic code. An energy below 16 is its own
code. A larger energy, with L its bit length, has the code
8 x (L - 3) + ((E >> (L - 4)) mod 8). An offset is reported when E_peak is at
least the report threshold.

2.8 Tracker
-----------

The tracker runs eight fingers on one datapath, each finger serviced once
every 96 cycles in a 12-cycle slot, from the live 8x stream. It keeps the
last 32 samples. A finger has a position P (18 bits, in eighths of a chip).
Its on-time sample for PN index n is sample 8n + P, counted from ``fe_sync``
and taken modulo 2^18 like M. The early and late samples are 4 before and 4
after. Each chip is despread with the chip values of index n, as in
Section 2.5.

A finger that is enabled (by a configuration load, Section 4.3) reads the PN
table entry k = (floor(n_now / 64) + 2) mod 512, with
n_now = floor(((M - P - 4) mod 2^18) / 8), and starts at index 64k. n_now is
taken from the newest sample at the start of the slot in which the finger
issues its PN table read. It
processes every chip from there on exactly once, and at most two in one
service when it has fallen a chip behind. A finger whose oldest needed sample
is 31 samples old is restarted the same way, keeping its tracked position. A
finger runs only while it and ``track_en`` are set. A load that turns
``track_en`` on restarts every enabled finger. A load that leaves a finger's
enable, its position and ``track_en`` as they were does not restart it. A
realign or the end of an MBIST stop restarts every enabled finger at its
tracked position.

EV-DO half-slots are 1,024 chips, aligned to the finger's own PN index. With
pos = n mod 1024, chips are data for pos < 400 or pos >= 624, MAC for 400 to
463 (first burst) and 560 to 623 (second burst), and pilot for 464 to 559.
Reports cover whole half-slots, the first being the first half-slot that the
finger processes from its pos 0. A partial first half-slot updates neither the
figures, the loop nor the lock. At the end of each half-slot (pos 1023) the
finger's figures and loop are updated as follows:

- Pilot energies E_on, E_early and E_late are (sum yI)^2 + (sum yQ)^2 over
  the 96 pilot chips, for the on-time, early and late samples.
- Data energy is the sum of yI^2 + yQ^2 of the on-time samples over the 800
  data chips, and MAC power the same over the 128 MAC chips.
- The finger is locked when E_on is at least the lock threshold.
- When locked, with D = E_early - E_late and T = E_on >> el_shift, P
  decreases by 1 when D > T and increases by 1 when -D > T, modulo 2^18. The
  new position applies from the next chip.

The lock bit is clear while a finger is not running. For the finger named by
``mac_finger``, the on-time despread MAC chips are combined as
m[c] = y(400 + c) + y(560 + c), c = 0 to 63, in the 64x64 buffer, and a
64-point Hadamard transform X[k] = sum over c of m[c] x
(-1)^popcount(k and c) runs on I and Q apart. The peak index is the k with the
largest XI^2 + XQ^2 (lowest k on a tie), and that value is the MAC peak
energy. The transform ends before the half-slot does. It is valid only when
the finger processed both bursts of the half-slot without a restart and
without a change of ``mac_finger``.

3. Timing of the search
=======================

At the end of each segment, while the search is enabled, synchronized, the PN
table is full and MBIST is not active, the sequencer sweeps that segment in
PASSES passes. A pass broadcasts the 512 words of the held buffer, one per
cycle, to all four slices, followed by a gap of 32 cycles. The lane loads for
a pass are sent during the previous pass and the loads of pass 0 before the
sweep starts, so pass 0 starts at most 160 cycles after the segment ends.

A broadcast word reaches every lane four clock edges after its read, through
the read data register at the buffer, the slice input register, the half
repeater and the lane input register. One cycle of the five allowed is spare.

A lane's sums leave it when the pass's last word has been added. The
accumulate unit of each half adds them into the coherent fields during the gap
that follows (two cycles a job), and in the last segment of a block it reads
the tables again during the next pass to form the energies, so the gap must
be at least 24 cycles. It sends the final energies of the last segment of a
dwell to the result port.

A load beat that reaches the slice in or after the cycle of ``cf_start``
belongs to the next pass. Beats of one lane may come in any order, and the
advance starts once both states are loaded. A lane that has no beat 2 before
the next ``cf_start`` runs masked.

4. Configuration
================

4.1 Clocking of the registers
-----------------------------

The configuration registers are written over AXI4-Lite in the clk_cfg domain.
clk_cfg is clk_core divided by two with rising edges aligned, so paths between
the domains are synchronous and are timed as such.

4.2 Commit and shadows
----------------------

The core never reads the registers directly. It keeps a shadow copy of every
configuration register, loaded in one cycle from all registers at once. The
host writes the settings and then sets COMMIT. A load happens at the next
dwell boundary (the end of the segment that starts a dwell, before its sweep
is decided), or at once while the search is stopped, provided COMMIT is set
and the clk_cfg domain is not in reset. The search is stopped while
``search_en`` is clear, while MBIST is active, and from a core reset or an
abandoned dwell until the next segment ends. A load at a dwell boundary that
clears ``search_en`` starts no dwell. While ``fe_valid`` pauses, a load that
waits for a dwell boundary waits until a segment ends. The load clears
COMMIT. While COMMIT is set, writes to the other
configuration registers are ignored and answered SLVERR. Every dwell
therefore uses one complete set of settings.

4.3 Fingers
-----------

A finger's enable and position take effect at a load. A finger that is
enabled by a load, or whose position a load changes, restarts (Section 2.8).

5. Clocks, resets and modes
===========================

5.1 Clocks
----------

The following table lists the clocks.

==============  =======================  ==========  ===========================
Clock           Source                   Period      Used by
==============  =======================  ==========  ===========================
clk_core        port clk_core            8.477 ns    core logic and slices
clk_cfg         port clk_cfg             16.954 ns   AXI4-Lite and registers
clk_test        port clk_test            20 ns       TAP and phase generator
clk_shift0..3   phase generator          40 ns       shift of group 0 to 3
==============  =======================  ==========  ===========================

clk_cfg is produced outside the block by dividing clk_core, so its rising
edges arrive with some spread against clk_core's. The block's constraints
time the crossings with an arrival spread of up to 0.2 ns in either
direction, which the chip's clock generator must hold at the ports
(integration notes, Section 2).

5.2 Resets
----------

Each domain has its own reset pin, asserted low. The following table gives
their minimum lengths and effects.

============  =====================  ==========================================
Reset         Minimum length         Effect
============  =====================  ==========================================
rst_core_n    16 clk_core cycles     core and slices idle, tables untouched,
                                     shadows to reset values, report FIFO
                                     emptied, PN table refilled after release
rst_cfg_n     8 clk_cfg cycles       AXI idle at once, registers cleared on
                                     the fifth clk_cfg edge, core keeps its
                                     shadows
tap_trst_n    2 clk_test cycles      TAP to Test-Logic-Reset, IDCODE selected,
                                     MBIST exit if it was running
============  =====================  ==========================================

A reset of one domain alone never reaches the other domain's registers
asynchronously. The core learns of a clk_cfg reset through a synchronizer and
freezes its shadows within three clk_core edges, well before the registers
clear. The clk_cfg side learns of a core reset through a synchronizer within
two clk_cfg edges, and from then on answers reads of core-backed registers
with zero and SLVERR. Core-backed values clear only on the sixth clk_core edge
of the reset, after that flag is in effect. Reads of core-backed registers are
answered OKAY again from the third clk_cfg edge after ``rst_core_n`` rises.

``tap_trst_n`` must be asserted at every power-up, whether or not clk_test
runs, because only it clears the phase generator and the TAP, which select
the functional clocks and request MBIST.

While a domain is in reset its ports accept no transfer. AWREADY, WREADY and
ARREADY are low in a clk_cfg reset, and in a core reset ``rpt_valid`` is low
and front-end samples are ignored.

In scan mode every domain reset and every slice reset comes from its pin
through a bypass after the last synchronizer register.

5.3 Modes
---------

The following table gives the four modes.

=========  =========  =======  =====  ===========================================
Mode       scan_mode  scan_en  BIST   Registers clocked by
=========  =========  =======  =====  ===========================================
func       0          0        0      clk_core, clk_cfg, clk_test
shift      1          1        0      clk_shift0 to clk_shift3, clk_test
capture    1          0        0      clk_core, clk_cfg, clk_test
mbist      0          0        1      clk_core, clk_cfg, clk_test
=========  =========  =======  =====  ===========================================

6. Test
=======

6.1 Shift phases
----------------

The phase generator in the clk_test domain makes four 25 MHz phases that rise
at 0, 10, 20 and 30 ns of a 40 ns frame. It samples ``scan_en`` on each rising
edge of clk_test. While ``scan_mode`` is high and it samples ``scan_en`` high,
it raises the shift select, which drives every clock mux select, every scan
flop's scan enable and every clock gate's test enable, and one clk_test cycle
later it starts frames. A frame starts at a rising edge of clk_test on which
``scan_en`` is sampled high. Once ``scan_en`` is sampled low at a frame start,
the frame in progress completes through phase 3, all phases stay low, and the
shift select falls two clk_test cycles later. The generator is reset by the
synchronized ``tap_trst_n``, which must be high before shifting. The tester
keeps clk_core and clk_cfg low from the fall of ``scan_en``'s sample until
four clk_test cycles after it, and also whenever it raises ``scan_en``. No
phase is high when a mux switches.

6.2 Scan chains
---------------

There are 16 chains. Chain c belongs to phase p = floor(c / 4) and consists of
a quarter of top phase group p followed by chain c mod 4 of slice p. Each
slice has four chains. Chains are ordered by placement, and their lengths lie
within 5% of each other. A chain that borrows flops of another phase does so
through a lockup latch at the crossing. Since the phases overlap by half, a
latch that is transparent while the launching phase is low keeps the bit
only for the next phase. A chain therefore borrows only from the phase before
its own, and its borrowed flops lead it. The TAP and the phase generator are
not scanned.

6.3 Memory BIST
---------------

Every SRAM has its own MBIST engine, or shares one with the other macro of its
pair. An engine runs March C-, which is up(w0), up(r0, w1), up(r1, w0),
down(r0, w1), down(r1, w0) and up(r0), with the background 0101... as 0 and
1010... as 1. It sets a fail bit for a macro at the first mismatch.

The TAP instruction MBIST requests a test while it is the current
instruction. The controller waits for a pass boundary, stops the sequencer,
the input writes and the tracker, and lets no new report enter the FIFO. After
1,024 idle cycles it raises the BIST enable register, waits four cycles,
starts all engines, and records done and 20 fail bits. The start is held for
three cycles, which clears the compare pipeline of an engine that an earlier
test left running, and done is recorded only on a rise after the start. Done
and the fail bits are kept until the next test starts or the core is reset,
so MBIST_STAT can be read after the exit. The TAP takes done through a
two-stage synchronizer, so MBIST_STAT reads it two to three clk_test cycles
after it is recorded.

The test ends when the instruction changes or on ``tap_trst_n``, whether or
not done has risen. Done counts if it rises at or before the edge at which
the controller sees the request low. The controller then leaves its run
state, which lowers the run signal that gates the memory enables of the
segment buffers' and the PN table's engines. One cycle later it lowers the
BIST enable, and three cycles after that it gives the SRAMs back, refills
the PN table and starts a new dwell with the first segment that was written
wholly after the exit. An exit before the run state lowers the BIST enable
at once. An engine cut short before done keeps running or holds its state.
Its macro ignores its BIST inputs while ``A_BIST_EN`` is low, and the first
element of the next test overwrites any word that it writes between that
test's enable and its start.

Every macro keeps the SRAM's rule on ``A_BIST_EN``: at each rising clock
edge at which ``A_BIST_EN`` differs from its value at the edge before, both
``A_MEN`` and ``A_BIST_MEN`` are low at that edge and at the edge before.
The rule holds at the entry and at every exit by request. A core reset may
cut a test in any cycle. It clears the BIST enable and the engines at once,
and the rule does not apply while the reset is asserted. The following table
gives an exit by request, with edge 0 the clk_core edge at which the
controller sees the request low. A level is given from the edge named.

====  ==================================  ===============================  ===============================
Edge  Segment buffers and PN table        Hadamard buffer                  Slice tables (16)
====  ==================================  ===============================  ===============================
0     ``A_BIST_MEN`` low                  engine runs                      engine runs
1     ``A_BIST_EN`` low                   ``A_BIST_MEN`` low               engine runs
2     both enables low                    ``A_BIST_EN`` low                both enables low
3     both enables low                    engine clock stops               ``A_BIST_EN`` low
4     SRAMs given back                    functional enable allowed        functional enable allowed
5     PN table fill starts                (tracker stopped until the       (no pass before the
                                          first dwell)                     first dwell)
====  ==================================  ===============================  ===============================

7. Floorplan
============

The die is a 1.2:1 rectangle. Slice 0 is south-west, 1 south-east, 2
north-west and 3 north-east. The south pair is placed R0 and the north pair
MX, so every slice's port edge faces the east-west spine. The spine holds, west
to east, the input stage and tracker with the Hadamard buffer, the segment
buffers, PN table and sequencer at the centre with the TAP and MBIST
controller, and the peak search, report port and configuration at the east
end. Inside a slice the four tables form a bar across the middle, the upper
pair MX and the lower pair R0, and each half holds its lanes and accumulate
unit beside its own two tables.

7.1 Sizes
---------

The first synthesis of the slice gave 24,837 cells at 12 lanes, 29,388 at 16
and 33,284 at 20, so LANES is 12, the value nearest the slice estimate of
17,000 cells. The following table derives the outline from that netlist.

==========================  ===================  ===============================
Figure                      Value                Derivation
==========================  ===================  ===============================
Table                       784.48 x 191.34 um   SRAM datasheet
Slice cells after scan      400,260 um2          cell area at 12 lanes
Slice macros                600,410 um2          4 x 150,102 um2
Slice core                  about 1.89 mm2       (cells + macros) / 0.53
Slice width                 1,669.92 um          2 tables, 39.5 um channel, gaps
Slice height                1,156.68 um          core area / width, on rows
Die width                   3,411.36 um          2 slices, 31.08 um gap, margins
Die height                  2,842.56 um          width / 1.2
Spine height                483.84 um            die height - 2 slices - margins
==========================  ===================  ===============================

The slice is about 50 um wider than its tables, channel and edge gaps, so
that rows beside the bar carry part of the south half's nets past it. The gap
between the west and east slices is half the TopMetal1 pitch, because the
slices' supply stripes alternate. The spine is lower than the plan's 530 um,
and holds about 620,000 um2 of top cells beside the four top SRAMs.

The top's own logic synthesized to 30,919 cells, buffers and ties not
counted, against a first estimate of 14,000. That estimate left out most of
the report path and the tracker. Each half of every slice has a peak search
context that holds a finished report until the report port takes it, eight
contexts of 331 flip-flops and 699 cells each. The report port keeps its 16
words in flip-flops behind a five-source arbiter (4,594 cells), and the
tracker keeps the state of eight fingers in a ring of 1,064 flip-flops beside
its datapath, sample store, report queue and Hadamard transform (9,991
cells). The peak search, report port and tracker come to 24,249 cells, 1.7
times the first estimate, and all three are required function. The top's
estimate is therefore 31,000 cells and its ceiling 62,000, twice the
estimate as for the slice.

The following table gives the top's cells by unit. The figures come from the
top's synthesis by the flow (hierarchical, the slice a black box, RTL of
commit 958a328), with every module measured by yosys ``stat -liberty`` on the
typical library. Cells exclude buffers and ties, as the size check does, and
the area is that of the counted cells. MBIST holds the controller and the
engines of the four top SRAMs, and the last row holds the reset
synchronizers, clock muxes and the top's own registers.

===============================  ======  ==========  ==========
Unit                             Cells   Flip-flops  Area (um2)
===============================  ======  ==========  ==========
input stage                       1,178         191      17,940
sequencer                         2,450         675      48,865
tracker with Hadamard transform   9,991       2,730     198,197
peak search (four units)          9,664       2,976     207,983
report FIFO and port              4,594       1,202      89,049
configuration and AXI slave       1,787         547      37,256
TAP                                 288          62       4,886
MBIST                               892         229      16,866
phase generator and test logic       75          27       1,823
total                            30,919       8,639     622,867
===============================  ======  ==========  ==========

A unit that is larger than its function needs is a finding to fix in the
RTL, not a reason to raise the ceiling. The report port is one. It selects
all three words of the granted report at once and stages two of them in 128
flip-flops, so that the source is freed in the cycle of the take, although
the FIFO takes one word a cycle. About 1,600 of its 2,043 cells outside the
FIFO form that selection. The tracker holds a third report queue entry (114
flip-flops) that the port's service rate never fills, and its own copy of
the eight finger positions (144 flip-flops) only to see whether a load
changed one.

8. Power
========

The block is fed by six taps per rail from the chip's TopMetal2 grid, three on
the north edge and three on the south at one sixth, one half and five sixths
of the width. Static IR drop is limited to 2% of the supply at 1.25 times the
workload's power, shared as 1.2% for the top and 0.4% for a slice at the power
that sign-off uses.

9. Unit interfaces
==================

The units of the top meet at the following handshakes, all in the clk_core
domain.

=====================  ========================================================
Interface              Rule
=====================  ========================================================
PN table read          The tracker holds ``pn_req`` and a stable ``pn_addr``
                       until ``pn_ack``, which is high for one cycle with
                       ``pn_data`` valid in that cycle. Lane loads go first.
Report hand-over       A source holds ``rep_valid`` and stable words until
                       ``rep_taken``, which is high for one cycle. The report
                       port takes every report within 16 cycles, into the FIFO
                       or as a drop, and while ``hold_reports`` is set it
                       takes and discards reports without counting them.
Shadow load            The sequencer raises ``dwell_boundary`` for one cycle
                       when a segment starts a dwell. The shadows change at the
                       end of that cycle when a load is due, and the sequencer
                       reads them from the next cycle. ``search_idle`` is high
                       while no dwell is in progress.
Dwell context          ``dwell_number`` and ``io_ref`` describe the segment
                       being swept, and change only when a sweep starts.
Status registers       Registers read over AXI (gain, Io, drops, overruns,
                       finger positions) have no asynchronous reset. They clear
                       while ``status_clear`` is high, which follows
                       ``rst_core_n`` by six clk_core edges.
MBIST stop             While ``mbist_stop`` is high the sequencer stops at the
                       next pass boundary, abandons the dwell and raises
                       ``mbist_stopped`` once no SRAM access is pending. The
                       input stage stops buffer writes, and a segment with any
                       word not written is not valid. The tracker idles, and
                       its fingers restart after the stop.
=====================  ========================================================
