=============================================
r24: what the last ECO stage's view can see
=============================================

Run r24 reads why the top's last ECO stage repaired setup in its own view
and lost it again in the finish (run r23: +0.006 ns in the stage's third
pass, -0.165 ns at sign-off), mends that and the two other misses whose
causes run record r23 names (the skew step's stage delay and the PN
table's capacitance pin), and signs the top off again.

Causes read on run r23's databases
==================================

Each cause below was read on the release build's databases or on the
0.13 ns trial's (run record r23, second trial), in OpenROAD sessions that
load the finish's or a pass's own extraction the way the stage does.

Pin swaps. The last stage reads every net from an extraction. A pin swap
keeps each net's parasitic network, whose nodes name the old pins, so the
swapped pins are left partly annotated and are timed without their wire.
On the 0.13 ns trial's final top (finish: -0.154 ns on delta[17]), one
``repair_timing -setup`` in that view swapped pins on 8 cells and read
+0.062 ns; ``report_parasitic_annotation`` then named 16 partly annotated
drivers, none before. The stage's passes had done the same: in the
0.13 ns trial's third pass, 12 swaps and one resize took the view from
-0.234 ns to +0.070 ns, and the finish read -0.154 ns; r23's own third
pass reached +0.006 ns by swaps, and sign-off read -0.165 ns. Setting the
estimator's parasitics source to global routing
(``est::set_parasitics_src``) changed nothing in that test.

New nets. ``repair_design`` and ``repair_timing`` warn EST-0027 (no
estimated parasitics, wire load models used) in every pass: a net that a
change makes is timed without wire until the next pass's extraction.

The capacitance pin. In the view of r23's third pass (its extraction,
both corners), ``report_check_types`` reads A_DOUT[29] at 66 fF against
64 fF. ``repair_design`` at its 20% margin puts a wire buffer on that net
(wire20026 in the test, beside the pin), ``mend_electrical`` then sees no
violation, and the stage's legalization moved the buffer more than the
30 um that a new buffer may move, so it was taken out again: each of
r23's passes ends with "eco undo: wire... taken out". Run record r23 put
both undone buffers beside segment buffer 1; one of them is this one.

The skew step's stage delay is the cause that r23 names (0.1 ns counted,
0.117 to 0.138 ns read by sign-off a buffer).

Changes (commit 9b25234)
========================

- The useful skew step counts 0.13 ns a stage (``::skew_stage_delay``,
  flow/scripts/eco_top.tcl), in the ECO's second round and the last stage.
- A new buffer whose input a macro's output pin drives may move 150 um
  before it is taken out (``::eco_macro_pin_move_limit``); other new
  buffers keep their limits.
- The last stage repairs setup with ``-skip_pin_swap`` and a margin of
  0.2 ns (``::eco_last_setup_margin``, flow/scripts/eco_last.tcl). The
  ECO's two rounds are unchanged: flow/scripts/eco.tcl is the slice's ECO
  too, and the slice is signed off.

Trials on r23's ECO result
==========================

Each trial ran the last stage (three passes, 4 threads) on the release
build's ECO database in a build folder of its own, then the finish and the
skew check. Setup and hold are the finish's own report (which read the
same as sign-off in r23), at the slow corner; the pass columns are the
slow setup WNS at each pass's extraction.

======================  ========  ========  ========  ========  ======  =======  ==========
trial                   pass 1    pass 2    pass 3    finish    hold    skew     cap. pins
======================  ========  ========  ========  ========  ======  =======  ==========
r23 release (swaps,     -0.389    -0.277    -0.219    -0.165    +0.021  0.892    1
0.1 ns stages)
0.13 ns stages, macro   -0.389    -0.285    -0.233    -0.160    +0.021  0.791    0
buffers 150 um
and no pin swaps        -0.389    -0.171    -0.193    -0.085    +0.021  0.792    0
and a 0.2 ns margin     -0.389    -0.158    -0.135    -0.034    +0.021  0.794    0
and a buffer beside     -0.389    -0.136    -0.253    stopped   --      --       --
each weak driver,
0.05 ns margin
same, 0.2 ns margin     -0.389    -0.165    stopped   --        --      --       --
======================  ========  ========  ========  ========  ======  =======  ==========

Skew is the check's clk_core figure (limit 0.8 ns); shift phase 0 read
0.762 to 0.763 ns and the crossing pairs -0.272 ns in the four finished
trials. The weak-driver trials put an sg13g2_buf_4 beside each 1x driver
with an edge over 0.5 ns on a failing path, as r23's first trial did. In
the first, the pass after the one that buffered the select gate _1616_
found another select gate of the same multiplexer, _1635_, with a 1.337 ns
edge, as r23's first trial had; the second started its second pass no
better than the trial without the buffers. Both were stopped, and the
change was not taken.

Placement trials
================

The finger-select multiplexer reads the eight fingers' position registers
(u_tracker/g_status[f].position, 144 flip-flops) and drives the datapath's
adder. In r23's final top the registers and the multiplexer stand at x =
2,440 to 2,840 um beside the configuration block, and the adder near x =
1,470 um; the select gate _1610_ drives 70 fF and its 8x buffer 218 fF
across that distance. At placement (ideal clocks, the flow's own report)
r23 read -0.10 ns on delta[17].

Four trials of the placement stage held the 144 registers on rows around a
chosen point before global placement (the floorplan's read-register
method) and reported at placement:

=====================  =================  ===========================
registers around       delta[17], ns      worst clk_core slack, ns
=====================  =================  ===========================
as placed (r23)        -0.099             -0.10
x = 1,450 um           -0.172             -0.17
x = 1,600 um           -0.176             -0.18
x = 1,750 um           +0.144             +0.14
x = 2,050 um           -0.203             -0.20
=====================  =================  ===========================

The figures do not follow the distance: in each the worst stage is the
last select gate into a long wire (0.9 to 1.5 ns edges), whichever bit the
placer left farthest. The change was not taken. A buffer beside each
size-1 driver on paths within 0.3 ns, tried on r23's placed database,
found one (_1616_, 0.62 ns edge) and moved the worst slack from -0.099 to
-0.095 ns; it was not taken either.

Run r24
=======

Commit 9b25234 in the working build, which held r23's stages (the same
files as the release build's up to the route). ``make top-eco`` ran the
ECO (06:54:46 to 07:18:56 UTC, 1,450 s, 12 threads), then ``make signoff
SIGNOFF_CORES=8`` the last stage, the finish, the GDS and sign-off of both
levels; part of the time the trials of run record r25 ran beside it.

ECO. Round 1 left -0.385 ns at its extraction (r23: -0.424 ns); round 2
padded 16 subtrees and put 23 useful-skew buffers (r23: 38) under the
bound of 5.893 ns, and 5 buffers were taken out again. Last stage (1,179
s): passes start at -0.358, -0.203 and -0.164 ns in its own view; 31
useful-skew buffers in pass 1, 1 in pass 2; 29, 4 and no hold buffers.

Finish report: setup -0.079 ns (one endpoint), hold +0.026 ns (slow) and
+0.021 ns (fast), no slew, capacitance or fanout pin over its limit.

Sign-off:

- Slice: SIGNOFF PASS, 29 checks; setup +0.247 ns, hold +0.082 ns, as in
  r23.
- Top: SIGNOFF FAIL, 27 checks pass. Failed: electrical, only on its
  pending row, since nothing fails under it: A_DOUT[29] passes. Open:
  slack, -0.07892 ns at the slow corner in func, capture and mbist on
  u_tracker/u_datapath/delta[17] from u_tracker/slot_finger[0] (one of
  17,831 endpoints); mutants, 25 of 30 (control 15 of 20), the same five
  survivors. Hold passes in every mode and corner (+0.0208 ns, fast
  corner). DRC 0 (3,694 s), LVS, routing, antenna, clocks (clock slew
  143.39 ps at the typical corner), IR (0.450% at 158.1 mW), gatesim 16 of
  16, coverage (99.27% lines, 98.06% branches), bench (13 of 13; the runs
  took 53 s) and goals pass.
- Project checks: CHECKS PASS. Skew: clk_core 0.800 ns (5.203 to 6.003 ns)
  and shift phase 0 0.795 ns against 0.8 ns, crossing pairs -0.271 ns;
  hold buffers 6.30% of the top's cell area; IR at 1.25 times shift power
  0.527% and 0.385%; scan, MBIST, size and floorplans pass.
- Flat timing: 3 of 8 sessions fail, setup -0.079 ns at the slow corner
  in func, capture and mbist (the same endpoint); hold passes in all
  eight (worst +0.021 ns); 4 endpoints unconstrained, as in the block
  view; 454 s.

``make signoff`` ended in MAKE SIGNOFF FAIL (srch_top, check-flat-timing)
after 7,167 s (07:18:56 to 09:18:23 UTC), the last ECO stage included.

Before and after
================

==============================  ==============  ==============
Top                             r23 sign-off    r24 sign-off
==============================  ==============  ==============
setup, slow                     -0.165 ns (2)   -0.079 ns (1)
hold, fast                      +0.021 ns       +0.021 ns
capacitance pins                1               0
clk_core skew (check)           0.892 ns        0.800 ns
shift phase 0 skew (check)      0.866 ns        0.795 ns
crossing pairs                  -0.269 ns       -0.271 ns
hold buffers                    6.29%           6.30%
clock slew, typical             143.07 ps       143.39 ps
IR, workload (VDD)              0.450%          0.450%
last ECO stage                  1,012 s         1,179 s
==============================  ==============  ==============

The skew check passes with no margin: clk_core's latest sink ends 0.045 ns
beyond the ECO's bound (the bound is the earliest sink plus 0.75 ns in the
ECO's view). Run record r25 takes the setup miss to its cause.

