=====================================
r23: release 1.0, from an empty build
=====================================

Run r23 is the release build. From a clean clone of commit b37c2d6 with an
empty build/ folder, ``make signoff SIGNOFF_CORES=8`` built both levels
from the RTL (frozen at 958a328) to GDS and signed them off in one piece;
then ``signoff run --release`` ran at both levels and ``make handoff``
wrote the hand-off views. Wall times and verdicts are below.

Changes since run r22
=====================

Commit b37c2d6 changes only the top's last ECO stage and the ECO's useful
skew step (flow/scripts/eco_last.tcl, flow/scripts/eco_top.tcl), from the
causes that run record r22 names:

- Useful skew: no flip-flop's clock may end later than clk_core's
  earliest sink plus 0.75 ns (the 0.8 ns limit less 0.05 ns for the
  difference between the ECO's view and sign-off's). In run r22 a
  flip-flop delayed in one round raised its group's latest sink for the
  next, and eleven tracker flip-flops ended 0.02 to 0.19 ns after the
  tree's latest sink.
- Last ECO stage: hold buffers and load-split buffers may move 150 um
  (r22's trial of this closed the hold miss and one capacitance pin);
  clock gate enables are repaired with 0.1 ns more setup margin in the
  stage's own view (a pin uncertainty of 0.35 ns on each gate's clock pin
  for setup and 0.05 ns for hold; the SDC is unchanged); up to three
  passes in place of two.

Before the release build, the same commit was run on r22's routed top
(``make top-gds`` in the working build; ECO, last stage, finish and GDS,
45 minutes). Every stage of the release build up to the route gave the
same databases as r22's (the slice's final database is byte for byte the
same, and the top's detailed route gives the same 4,146,734 um of wire),
and its ECO and last stage gave the same figures as that trial, line for
line in their logs.

Release build
=============

The build ran on this machine's 15 cores with the flow's pinned thread
counts (4 for most stages, 12 for the top's detailed route and ECO stages,
8 for sign-off's checks). Times from its own log (UTC, 26 December):

=============================================  ==========  ===========
Step                                           end         wall time
=============================================  ==========  ===========
start, empty build/                            00:34:10    --
slice: synthesis to GDS and timing views       01:17:35    43 min
top: synthesis to GDS                          02:29:46    1 h 12 min
sign-off of both levels, project checks and    03:52:27    1 h 23 min
flat timing
``make signoff`` in all                        03:52:27    3 h 18 min
                                                           (11,897 s)
``signoff run --release``, slice (4 cores)     04:22:11    30 min
``make handoff``                               04:25:33    202 s
``signoff run --release``, top (8 cores,       04:35:54    43 min
beside the slice's)
=============================================  ==========  ===========

The stages' own times (flow logs, runtime.txt), in seconds: slice
synthesis 22, placement 84, clock tree 87, global route 92, detailed route
1,331, ECO 879, finish 44; top synthesis 27, placement 131, clock tree 256,
global route 188, detailed route 1,281, ECO 1,314, last ECO stage 1,012,
finish 89. Part of the time the working build ran the trial below beside
it.

ECO and last ECO stage
======================

The ECO's two rounds are r22's: the new bound on useful skew did not bind
in its second round (clk_core's earliest sink 5.137 ns, bound 5.887 ns;
38 useful-skew buffers, 121 cells added or resized, 14 undone, 197 nets
rerouted, as in r22).

The last stage ran three passes (1,012 s; r22: two passes, 685 s):

=========================================  ========  ========  ========
eco_last                                   pass 1    pass 2    pass 3
=========================================  ========  ========  ========
setup at the pass's start, ns              -0.389    -0.277    -0.219
hold at the pass's start (slow, fast), ns  -0.029,   +0.014,   +0.020,
                                           -0.085    +0.007    +0.021
useful-skew buffers                        36        0         0
hold buffers                               28        5         1
cells added or resized                     70        8         3
changes undone                             2         2         2
nets rerouted                              117       16        4
=========================================  ========  ========  ========

Setup figures in this table include the 0.1 ns of extra margin on clock
gate enables. The finish's own report on the result (fill, extraction,
both corners, func constraints) reads setup -0.165 ns (total -0.198 ns),
hold +0.032 ns (slow) and +0.021 ns (fast), and A_DOUT[29] of the PN table
over its capacitance limit; sign-off reads the same. The tracker ring's
scan input g_stage[3].state[124]/SCD, r22's hold miss, keeps a hold buffer
(hold19995, 68 um from its flip-flop in the final database), and hold
passes. In every pass the useful skew step stopped at the new bound on the
tracker's delta[17] and delta[16] registers (0.02 ns over it already, from
the ECO's second round), and setup repair reached +0.006 ns in pass 3's
view on delta[17] by swapping pins. Each pass undid the same two wire
buffers beside segment buffer 1, as in r22.

Sign-off
========

``make signoff`` ends in MAKE SIGNOFF FAIL: checks (check-skew-top) and
check-flat-timing.

- Slice: SIGNOFF PASS, 29 checks; setup +0.247 ns, hold +0.082 ns, IR
  0.179% (VDD) and 0.155% (VSS) at 32.4 mW, mutants 26 of 30 (control 16 of
  20), bench 39 s. The same figures as r14's and r22's sign-off of the
  same slice.
- Top: SIGNOFF OPEN, 27 checks pass, every failing item on the pending
  list. DRC (3,184 s) and LVS pass, as do routing, antenna, clocks (clock
  slew 143.07 ps at the typical corner, at u_tracker/u_ring/head_out[124]),
  IR (0.450% on VDD and 0.397% on VSS at 158.2 mW), gatesim 16 of 16,
  crossings, coverage (99.27% lines, 98.06% branches) and goals. Open:

  ===========  ==============================================================
  check        figure
  ===========  ==============================================================
  slack        setup -0.165 ns at the slow corner in func, capture and
               mbist on u_tracker/u_datapath/delta[17] and -0.033 ns on
               delta[16], both from u_tracker/slot_finger[1]; every other
               timed endpoint (104,485 in all) passes; hold passes in every
               mode and corner (+0.021 ns)
  electrical   one capacitance pin at the slow corner in every mode, the PN
               table's A_DOUT[29] at 66.05 fF against 64 fF
  mutants      25 of 30 (control 15 of 20), the same five survivors
  ===========  ==============================================================

- The report FIFO's clock gate enables, r22's setup miss, pass.
- The bench's runs took 48.9 s in the top's sign-off (the limit is 40 s).

The project's checks on the final netlists and databases:

==================  =========================================================
check               result
==================  =========================================================
check-scan-top      pass, 16 chains of 1,392 to 1,394 flops, 5,588 edges a
                    phase; the slice's 4 chains pass
check-mbist         pass, 20 SRAMs, March C- in 5,120 cycles
check-holdbuf       slice 4.02%, top 6.29% of the cell area (limit 10%)
check-ir-shift      pass at 1.25 times shift power: top 0.527% on VDD and
                    0.385% on VSS at 152.77 mW; slice 0.089% and 0.102% at
                    27.30 mW
check-skew-top      fail: clk_core 0.892 ns (5.188 to 6.081 ns, latest
                    u_tracker/u_datapath/pn_q[9]) and shift phase 0 0.866 ns
                    against 0.8 ns; phases 1 to 3 0.599 to 0.690 ns, clk_cfg
                    0.198 ns and the 494 crossing pairs -0.269 ns pass
check-flat-timing   fail in 3 of 8 sessions: setup -0.165 ns at the slow
                    corner in func, capture and mbist (delta[17]); hold
                    passes in all eight (worst +0.021 ns at the fast
                    corner); 4 endpoints unconstrained, as in the block view;
                    407 s
size, floorplans    pass
xprop, scan         pass
==================  =========================================================

Release bars
============

``signoff run --release`` after ``make signoff``, each in a folder of its
own (build/signoff_release), the two side by side:

- Slice: SIGNOFF PASS, 30 checks (1,784 s).
- Top: SIGNOFF FAIL, 28 checks pass; failed: slack, electrical and
  mutants, the three items that the pending list holds open (2,607 s).

``make handoff`` then wrote the 28 views of both levels (HANDOFF PASS) in
202 s. Its manifest names the commit as b37c2d6 marked -dirty, since
sign-off's --record had written this run's figures to runs/signoff.csv in
that checkout, the one changed file. ``make handoff-tables`` and ``make
layout-pictures`` ran on the same build afterwards for the integration
notes and the README's picture.

Before and after
================

==============================  ==============  ==============
Top                             r22 sign-off    r23 sign-off
==============================  ==============  ==============
setup, slow                     -0.010 ns (1)   -0.165 ns (2)
hold, fast                      -0.084 ns (1)   +0.021 ns
capacitance pins                2               1
clock slew, typical             143.5 ps        143.07 ps
clk_core skew (check)           0.908 ns        0.892 ns
shift phase 0 skew (check)      0.881 ns        0.866 ns
crossing pairs                  -0.269 ns       -0.269 ns
hold buffers                    6.28%           6.29%
IR, workload (VDD)              0.450%          0.450%
wire                            4.157 m         4.158 m
last ECO stage                  685 s           1,012 s
==============================  ==============  ==============

Causes of what is left
======================

- Setup on delta[17] and delta[16] (-0.165 ns): the path runs from the
  tracker's finger-select register slot_finger[1] through the select
  multiplexer (u_tracker/_1608_ and _1610_, two sg13g2_a22oi_1) into the
  datapath. _1610_ drives 70.4 fF of wire with a 0.94 ns edge (0.87 ns of
  delay) to a buffer in the datapath. The capture clock already holds four
  useful-skew stages and sits at the bound, so the data path must become
  shorter.
- Skew (clk_core 0.892 ns, latest u_tracker/u_datapath/pn_q[9] at 6.081
  ns): the step counts 0.1 ns a stage, and sign-off reads 0.118 to 0.138
  ns for each sg13g2_buf_4 of a chain (delta[17]'s capture path), so four
  stages planned within the bound end 0.1 to 0.15 ns beyond it.
- Capacitance on the PN table's A_DOUT[29] (66.05 fF against 64 fF): the
  pin drives its two read registers, u_sequencer/pn_data[29] and the
  table BIST's read_data[29], 272 and 225 um away on 284 um of wire. The
  last stage put no load-split buffer there: its own view did not read
  the pin over 64 fF. A_DOUT[26] got one (36.5 um away) and passes.

A first trial, not in the flow
==============================

The row "last ECO, try" of the table of runs is this trial, with the figures
of its third pass's own view. On the same ECO result, a copy of the last stage with two more changes ran
on 4 threads in a build folder of its own: the useful skew step counting
0.125 ns a stage, and a buffer (sg13g2_buf_4) beside every 1x driver on a
failing setup path whose output edge was over 0.5 ns. Its first pass
buffered seven such drivers, among them _1610_; the second pass started at
-0.197 ns and the third at -0.287 ns (a different select gate each time,
_1616_ and _1635_, became the weak stage). It was stopped in its third
pass as not converging; it has no sign-off figures.

A second trial, not in the flow
===============================

On the same ECO result, a copy of the last stage that counts 0.13 ns for
each useful-skew stage (and nothing else changed) ran on 4 threads in a
build folder of its own, and then the finish stage and the skew check. The
finish's own report, which read the same as sign-off for the release
build, and the skew check:

==================================  ==============  ==============
Top                                 r23 release     0.13 ns trial
==================================  ==============  ==============
useful-skew buffers, last stage     36              30
setup, slow (finish report)         -0.165 ns       -0.154 ns
hold, slow and fast                 +0.032, +0.021  +0.031, +0.021
capacitance pins (finish report)    1 (A_DOUT[29])  1 (A_DOUT[29])
clk_core skew (check)               0.892 ns        0.791 ns
shift phase 0 skew (check)          0.866 ns        0.762 ns
crossing pairs                      -0.269 ns       -0.269 ns
==================================  ==============  ==============

The skew check passes in that trial, and setup is no worse. The table of
runs gives it as "0.13 ns trial", with the finish report's figures. It is not in
the flow: it came after the release build, and a change to the ECO's
procedures needs the top's ECO, finish and sign-off again (about 2 h 10
min), which did not fit before this record had to land.

Next
====

- Count a useful-skew stage at 0.13 ns in the flow, as the second trial
  did, and sign off again.
- Place the tracker's finger-select multiplexer with the datapath that it
  feeds, before global placement, as the broadcast stages are placed from
  the floorplan, so that no select gate drives a long wire.
- Repair the PN table's read-data pins with a margin in the ECO's view
  (the view reads under 64 fF where sign-off reads 66.05 fF), or place the
  first read registers at the table's pins, as for the segment buffers.
