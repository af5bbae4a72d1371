=====================================
Smeltworks-SRCH project checks
=====================================

1. Checks
=========

The project runs eleven checks of its own beside the sign-off command. Each is
a short script with a make target, prints one PASS or FAIL line per item and
a verdict, and exits non-zero on a failure. A check that cannot run (a missing
file or tool, an unparsed line, a crash or a time-out) fails. The checks read
the build folder as it stands and never start a build stage. The following
table lists them.

=============  ==========================================  ================  ========================
Check          Measures                                    Limit             Make target
=============  ==========================================  ================  ========================
scan           shift through every chain of a netlist:     every bit, no     ``check-scan``,
               length, data, resets and clock edges        reset, no extra   ``check-scan-top``
                                                           edge
xprop          unknown values at the top's outputs, clock  none after reset  ``check-xprop``
               gate enables and memory enables after
               reset (four-state RTL simulation)
size           logic cells per level, buffers and ties     34,000 slice,     ``check-size``
               counted apart, against the estimates        62,000 top,
                                                           estimates half
                                                           the ceilings
holdbuf        area of hold buffers over standard cell     under 10%         ``check-holdbuf``,
               area after timing repair                                      ``check-holdbuf-top``
skew           clock latency spread at register clock      0.8 ns, 0.3 ns    ``check-skew``,
               pins per domain and phase, and between      between clk_core  ``check-skew-top``
               clk_core and clk_cfg                        and clk_cfg
flat timing    setup and hold of the whole die in every    no negative       ``check-flat-timing``
               mode at the slow and fast corners           slack
ir shift       static drop per rail at 1.25 times shift    0.5% slice,       ``check-ir-shift``
               power                                       1.5% top
mbist          memory BIST of the 20 SRAMs through the     every macro       ``check-mbist``
               TAP on the gate-level netlists              done, no fail
proofs         formal proofs that the top's surviving      every proof       ``check-proofs``
               mutants change no output (SymbiYosys)       passes, every
                                                           bad task fails
antenna        cumulative antenna ratio of every gate in   200, a ratio up   ``check-antenna``,
               the streamed GDS, slices and SRAMs          to 220 stands     ``check-antenna-top``
               included, with diodes counted only from
               the layer that joins them
topmetal       the kit's TopMetal1 and TopMetal2 rules,    no marker         ``check-topmetal-top``
               recommended rules included, on the
               streamed top
=============  ==========================================  ================  ========================

The functional ECO on release 1.1's top (run record r28) had four checks of
its own patches and tools (``eco-tests-frozen``, ``eco-mbist-frozen``,
``eco-apply-fault`` and ``eco-diff-fault``). They are in flow/eco.mk, which
is outside the build and runs at commit 79e6039.

``make checks`` runs the slice's scan, hold-buffer and skew checks with the
size and xprop checks. ``make signoff`` runs every check, with the two
floorplan checks of CI, on the final netlists and databases of both levels.
The checks other than flat timing run beside the two sign-off runs, and flat
timing runs after them, because it reads the netlists and parasitics that
those runs leave. ``make check-faults`` and ``make check-faults-final`` run
each check on a broken input and pass only when every check fails on it
(Section 3).

2. Methods
==========

2.1 Scan
--------

``flow/scripts/check_scan.py`` traces each chain from ``scan_in[c]`` to
``scan_out[c]`` through buffers, inverters and lockup latches, and into a
slice's chain at the top. A cut, a fork, a loop or a scan flop outside every
chain fails before any simulation. The traced lengths then drive the bench
``tests/scan/srch_scan_tb.sv`` in Verilator with the kit's cell and SRAM
models (``FUNCTIONAL``), with ``scan_mode`` high and the resets inactive.

Every chain receives zeros, ones, a pseudo-random run and zeros again, each as
long as the chain, and ``scan_out`` must repeat its input exactly one chain
length later. A probe ANDs every asynchronous reset net of the netlist, and
any fall during shift fails (a 0 shifted through a reset register must not
reach a reset). A shift, a capture and a shift follow, and the rising edges
at one flop on an ungated clock are counted. At the top the bench shifts with
``clk_test`` through the phase generator, reads and drives the chains 35 ns
after phase 0 rises, and counts edges at a flop of each phase group, of the
clk_cfg group and of each slice. Each must equal the frames plus the capture
pulses of its functional clock.

Verilator ignores the kit models' specify blocks, which leaves their
``delayed_*`` signals undriven, so the check compiles a copy of the models in
the build folder with each tied to its pin. Flops and latches get 50 ps of
clock-to-output delay in that copy, because the models have no delay and a
flop behind a clock gate would otherwise race its neighbour.

2.2 Xprop
---------

``flow/scripts/check_xprop.py`` elaborates the top's RTL into plain Verilog
with the synthesis front end (no optimisation) and simulates it in Icarus
with the bench ``tests/xprop/srch_xprop_tb.sv``. The kit cells in the RTL use
the behavioural models in ``tests/models/``, and the SRAMs use the kit's
models. Every reset is held for its minimum length from time zero (16
clk_core, 8 clk_cfg and 2 clk_test cycles), then released, and after 20
cycles every output port, the ``GATE`` and ``SCE`` pins of every clock gate
and the seven enables of every SRAM are checked at each falling edge of
clk_core for 400 cycles. ``rpt_data`` and ``axi_rdata`` are not checked,
because they are data qualified by ``rpt_valid`` and ``axi_rvalid``. Selects
are written as ``?:`` by the elaboration, which spreads an unknown select
more widely than the RTL's ``if``, so the check errs on the strict side.

2.3 Size
--------

``flow/scripts/check_size.py`` counts the cells under each level's module in
its synthesized netlist. Buffers (delay cells included) and ties are counted
apart, and macros and the slice black box at the top are left out. A level
fails when its logic cells exceed the ceiling in its locked limits. It also
fails when the estimate that make passes to it (``SLICE_ESTIMATE`` or
``TOP_ESTIMATE``) is not exactly half that ceiling, because each ceiling is
locked at twice its level's estimate and a stale estimate would otherwise go
unnoticed. The estimates are 17,000 cells for the slice and 31,000 for the
top (specification, Section 7.1). The ratio of logic cells to the estimate is
printed but sets no bar.

2.4 Hold buffers
----------------

``flow/scripts/check_holdbuf.tcl`` sums the area of the cells that timing
repair names ``hold<N>`` and of every delay cell, and divides by the area of
all standard cells (macros and physical-only cells aside). A database without
clock tree buffers fails, because its hold repair has not run.

2.5 Skew
--------

``flow/scripts/check_skew.py`` runs ``flow/scripts/check_skew.tcl`` in
OpenROAD once per mode, with that mode's SDC, the slow corner, propagated
clocks and placement parasitics. It reads the late rising arrival at every
register clock pin. The func mode gives clk_core and clk_cfg, and the shift
mode gives each shift phase. clk_cfg's source latency stands for the clock
generator's spread and is set to zero. The slice run writes its own range of
latencies, which the top run adds to the latency at each slice's clock pin so
that slice sinks are included. With a routed database it reads the
extracted SPEF given in ``CHECK_SPEF``, and placement parasitics otherwise.

The skew between clk_core and clk_cfg is taken over the register pairs that
a timing path joins across the two domains, in both directions. It is the
capture arrival less the launch arrival, with a slice's inner range of
latencies added where the path ends or starts at a slice pin. Scan inputs
(SCD, SCE and the slices' scan_in pins) capture only in shift mode, where one
phase clock drives both registers, and a clock gate's enable check sits
inside the tree at its branch root. Neither counts as a crossing, and
sign-off times both. A func run that finds no crossing path at the top
fails. Until run r14 the check took the worst pair of any two registers of
the two domains, crossing or not, which gave 0.655 ns on the tree of run
r12. Over crossing pairs the same tree gave 0.454 ns.

2.6 Flat timing
---------------

The sign-off command times the top against the slice's timing views only, so
``flow/scripts/check_flat_timing.py`` also times the whole die flat. Each mode
is timed at the slow corner (1.08 V and 125 C, SRAMs slow) and at the fast
corner (1.32 V and -40 C, SRAMs at -55 C) in its own OpenSTA session, two
sessions at a time. A session links the top's final netlist with four copies
of the slice's, reads the top's SPEF of the corner and then the slice's SPEF
once under each ``g_slice[k].u_slice``, so that every port net is joined from
both levels. The top's mode SDC is sourced as the sign-off command sources
it, and clocks are propagated. The inputs are the layout and parasitics
folders that the sign-off runs of both levels leave, whose netlists keep the
antenna cells that the SPEF files name.

A run fails on a negative setup or hold slack, a missing input, an error or
warning of the timer, a driver with loads but no parasitics, or a time-out.
It also fails on an unconstrained endpoint that the block view would
constrain. A top endpoint counts as constrained alike in both views unless
its data passes through a slice. A slice endpoint may stay unconstrained only
when its data is constant or comes from unclocked top ports. OpenSTA cannot
match the SDC's ``?`` against an escaped ``/``, so while the SDC is sourced a
pattern that matches nothing is tried again with ``\/``.

2.7 IR drop in shift
--------------------

``flow/scripts/check_ir_shift.py`` runs ``flow/scripts/ir_shift.tcl`` in
OpenROAD once for each level and rail, the slice first. The power is the
shift mode's at the typical corner, with that mode's SDC and with extracted
parasitics, or placement parasitics for a placed database. Every scan flop
loads random data, an activity of 0.5 at each edge of its shift clock, while
the inputs are held still, the functional clocks are parked and every clock
gate is held open by its test enable. At the top each slice draws the shift
power measured at the slice's own level.

The static drop is solved by PSM with each rail fed at its block pins only,
which are the six TopMetal2 taps at the top and the TopMetal1 stripes at the
slice.
The drop is linear in the current, so the specification's shares at
sign-off's power (1.2% top, 0.4% slice) become 1.5% and 0.5% at 1.25 times
the power, 2% in all. Each rail is solved at shift power and at 1.25 times
it, and the second drop must be 1.25 times the first. Outputs of macros and
of the slice views carry no activity, so the switching of their nets is
left out.

2.8 Memory BIST
---------------

``flow/scripts/check_mbist.py`` simulates the top netlist, with the four
slices as their own gate-level netlist, in Verilator with the bench
``tests/mbist/srch_mbist_tb.sv``. It uses the cell models of the scan check
and the kit's SRAM models (``FUNCTIONAL``), and its copy of the SRAM core
gives the read data the same 50 ps clock-to-output delay as the flops. The
bench runs clk_core, clk_cfg at half its rate with rising edges aligned, and
clk_test asynchronously, and holds every reset for its minimum length.
Through the TAP it reads IDCODE and MBIST_STAT, which must be zero, loads
MBIST and waits 8,192 clk_core cycles. It then loads MBIST_STAT, which ends
the test, reads done and the 20 fail bits, and runs 1,024 more cycles for
the exit.

A monitor at every macro counts BIST writes and reads while A_BIST_EN is
high, and records any A_MEN or A_BIST_MEN that is high at the edge before or
after a change of A_BIST_EN. A macro passes when done is set, its fail bit
is clear, it received five writes and five reads per word, and A_BIST_EN
rose and fell exactly once with no access around either change. One line is
printed per macro, in the order of the MBIST_STAT fail field. The simulation
is two-state and without delays, and a build takes about 45 minutes.

The A_BIST_EN rule is checked at every rising A_CLK edge of all 20 macros while rst_core_n is high, and a failure
names the macro, the time and the enables that were high. Before the full
test, 14 tests are aborted, by tap_trst_n and by a new TAP instruction, at
the first and last address of every March element and in the cycle that
done is recorded, each followed at once by a new request. To land an
instruction on an exact core cycle, the bench stops clk_test low in
Pause-IR and restarts it in that cycle. Each abort checks that segment
buffer 0's last BIST access fell on the intended March cycle, and the two
aborts in the done cycle must read MBIST_STAT 000001.

2.9 Antenna ratios in the stream
--------------------------------

``flow/scripts/check_antenna.py`` runs the kit's KLayout antenna deck on a
streamed GDS, in deep mode on four threads, with the SRAM layouts and, at
the top, the slices' own layouts in place. OpenROAD's ``check_antennas``
sees neither the wire and gates inside a slice nor the part of an SRAM
input's wire that lies inside the macro, which takes up to 41% of the
limit. The kit's deck counts a diode on a gate's net as protection at every
layer, even where only a higher metal joins it. The check therefore makes a
strict copy of the deck at run time, in the check's work folder, in which a
layer's area is counted until a diode is joined on that layer or below. The
limit is the technology LEF's cumulative ratio of 200. A strict ratio up to
220 is accepted and listed, and any marker above it, or without a ratio,
fails. A slice takes about 11 minutes and 1.7 GB.

The flow places an ``sg13g2_antennanp`` beside every pin that the router
cannot see behind: each slice input and each gate that it drives inside the
slice, each SRAM input at both levels, each slice input at the top and each
top gate driven by a slice. They are placed before the global route and
legalized with the rest (``flow/scripts/diodes.tcl``).

2.10 TopMetal spacing
---------------------

``flow/scripts/check_topmetal.py`` runs the kit's DRC runner on the
streamed top with its TopMetal1 and TopMetal2 tables only and with the
recommended rules on, which sign-off's DRC leaves out. TM2.bR asks for
5.0 um between TopMetal2 lines where one is wider than 5.0 um over a
parallel run of more than 50 um. The deck's own form of that rule does not
report two wide lines side by side, because it measures TopMetal2 against
its own wide part with shielding, so the check measures the rule once more
without shielding, with the kit's values read at run time. Any marker of
either fails. The collector ring's two TopMetal2 sides, 6.5 um wide, are
5.0 um apart for this rule.

3. Bad inputs
=============

Each check was seen to fail on a broken input. The inputs that change a
netlist, a database or the RTL, and the generators of the two small GDS
files, are kept in ``tests/faults/``, each opening
with a line that names the fault, and ``make check-faults`` and
``make check-faults-final`` repeat them all. The following table lists them
with the line that each check printed.

======================================  ========  ==============================================
Bad input                               Check     Result
======================================  ========  ==============================================
``scan_chain_cut.sed``                  scan      SCAN FAIL  chain 2 cut after 0 flops at net
                                                  scan_in[2]
``scan_reset_from_flop.sed``            scan      CHAIN 2 FAIL  408 wrong bits, and RESET FAIL
                                                  asynchronous resets fell during shift
``report_fifo_count_unreset.patch``     xprop     XPROP FAIL  rpt_valid unknown at 305.2 ns,
                                                  and the report FIFO's output clock gate enable
``holdbuf_padding.tcl``                 holdbuf   HOLDBUF FAIL  hold buffers take 14.24 % of
                                                  the cell area
placed database, no tree                holdbuf   HOLDBUF FAIL  placed.odb has no clock tree
``skew_late_register.tcl``              skew      SKEW FAIL  func clk_core: 3.703 ns
missing netlist                         size      SIZE FAIL  (missing file)
top netlist with estimate 14000         size      SIZE FAIL  srch_top: estimate 14000 is
                                                  not half the ceiling of 62000
``flat_slice_clock_cut.sed``            flat      FLAT FAIL  func slow: 30,040 unconstrained
                                                  endpoints that the block view constrains
missing SPEF                            flat      FLAT FAIL  func slow: missing file
``ir_slice_one_source.tcl``             ir        IR FAIL  srch_slice VDD: 2.025% against
                                                  0.50%
``mbist_table_bit_tied.sed``            mbist     MBIST FAIL  4 of 20 SRAMs: 6 slice 0 table
                                                  2, 10 slice 1 table 2, 14 slice 2 table 2,
                                                  18 slice 3 table 2
``eco_slice_sram.patch``                eco       ECO FAIL: tests/faults/eco_slice_sram.patch
                                                  touches the slice's rtl/srch_sram.sv
release netlist, one NAND2 as a NOR2    eco       changed endpoints  2
``antenna_long_wire.py``                antenna   ANTENNA FAIL  antenna_long_wire: 5 of 5
                                                  markers over 220 or without a ratio (772
                                                  on Metal3); the same wire with a diode
                                                  on Metal1 passes
``topmetal_close_lines.py``             topmetal  TOPMETAL FAIL  topmetal_close_lines: 1
                                                  marker (TM2.bR unshielded 1); the same
                                                  lines 5.5 um apart pass
======================================  ========  ==============================================

The size check's ceiling was seen to fail on the top's own netlist of 30,919
logic cells while the top's ceiling stood at 28,000 (runs r16 and r20),
before the estimate and the ceiling were corrected (specification,
Section 7.1).

4. Results
==========

The following table gives the result of each check on the final netlists and
databases of release 1.2 (run r32, commit a9a2d01, built from an empty build
folder), as ``make signoff`` printed them and the run's record gives them.
Results of earlier releases are in run records r23, r27 and r28.

===========  ==========================  ==========================================  ======
Check        Input                       Result                                      Status
===========  ==========================  ==========================================  ======
size         slice synthesized netlist   23,686 logic, 1,126 buffers, 32 ties,       PASS
                                         1.39 times the 17,000 estimate, ceiling
                                         34,000
size         top synthesized netlist     31,007 logic, 1,590 buffers, 31 ties,       PASS
                                         1.00 times the 31,000 estimate, ceiling
                                         62,000
floorplan    placed slice                every setting and placement rule, 4         PASS
                                         chains of 857 to 858 flops
xprop        top RTL                     no unknown (158,800 checks over 400         PASS
                                         cycles)
scan         final slice netlist         4 chains of 857 to 858 flops, 3,445         PASS
                                         slice clock edges
floorplan    placed top                  every setting and placement rule, 16        PASS
                                         chains of 1,391 to 1,393 flops, 12
                                         lockup latches
scan         final top netlist           16 chains of 1,391 to 1,393 flops,          PASS
                                         5,585 clock edges a group
holdbuf      final slice and top         slice 4.10%, top 6.34%                      PASS
skew         final slice                 clk_core and clk_shift 0.532 ns against     PASS
                                         0.8 ns
skew         final top, slice registers  clk_core 0.789 ns, shift phases 0.685 to    FAIL
             included                    0.738 ns, clk_cfg 0.173 ns against 0.8
                                         ns; crossing pairs clk_core to clk_cfg
                                         -0.411 ns against 0.3 ns
ir shift     final slice and top         top 0.577% (VDD) and 0.497% (VSS) at        PASS
                                         151.77 mW against 1.5%, slice 0.089% and
                                         0.102% against 0.5%
mbist        final top netlist with the  20 SRAMs done, no fail bit, 14 aborted      PASS
             final slice netlist         tests, A_BIST_EN rule kept
proofs       top RTL                     8 proofs pass, each bad task fails          PASS
flat timing  top and four slices,        8 runs pass; setup +0.073 ns (func,         PASS
             extracted                   slow corner), hold +0.023 ns (func,
                                         fast corner); 4 endpoints
                                         unconstrained, as in the block view
===========  ==========================  ==========================================  ======

The survivors' eight proofs pass, each bad task failing. The hold-buffer,
skew, shift IR and proof checks were also run by make targets on the same
databases beside ``make signoff``'s lane, with the same results where both
had ended. The top's skew miss stands in signoff/pending. Its worst pair
runs from u_tracker/g_status[4].position[2], a gated clk_core register
whose clock the ECO rounds' useful-skew and balance buffers bring to about
5.47 ns, to u_config/u_axi/axi_rdata[2], whose clk_cfg sinks sit at 4.96 to
5.14 ns. Sign-off's setup and hold pass on these paths.

The antenna and TopMetal checks were added after release 1.2 and have not
run on its streams. In run r34 ``make signoff``'s lane ran them on the
final slice and top streams of the current flow, with the results below.

===========  ==========================  ==========================================  ======
Check        Input                       Result                                      Status
===========  ==========================  ==========================================  ======
antenna      final slice stream, r34     10 markers of 200.4, all on the A_WEN       PASS
                                         input of u_south/u_table_even's SRAM,
                                         within 220
antenna      final top stream, r34       40 markers of 200 to 202 on Metal2 to       PASS
                                         TopMetal2, within 220
topmetal     final top stream, r34       no marker, TM2.bR and its unshielded form   PASS
                                         included
skew         final top, slice registers  clk_core 0.753 ns, shift phases 0.606 to    FAIL
             included, r36               0.702 ns, clk_cfg 0.156 ns against 0.8
                                         ns; crossing pairs clk_core to clk_cfg
                                         +0.396 ns against 0.3 ns
===========  ==========================  ==========================================  ======

The current flow's skew row is run r36's, on commit 1a296ac, whose last
ECO round sets clk_cfg against the phase 3 group and clk_core. Its
crossing-pair figure stands in signoff/pending. Runs r33 to r35, before
that round, read shift phase clk_shift3 at 1.001 to 1.002 ns and the
pairs at +0.497 ns.
