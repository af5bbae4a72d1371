======================================================
r25: the finger-select gates' buffers beside the gates
======================================================

Run r25 takes the setup miss that run r24 left (-0.079 ns on the tracker's
delta[17]) to its cause and signs the top off again.

Cause
=====

Sign-off of r24 reads the path from u_tracker/slot_finger[0] to
u_tracker/u_datapath/delta[17] at -0.07892 ns. Its largest stages are the
finger-select multiplexer's last gate, u_tracker/_1616_ (sg13g2_a22oi_1,
60 fF, 0.81 ns edge, 0.753 ns), and the 8x buffer that is its only load,
u_tracker/u_datapath/place10247, 218 um away in the datapath (216 fF,
0.436 ns). sg13g2_a22oi has no larger size, the repair swaps no pins in
the last stage (run record r24), and its rebuffering failed 560 times in
r24's last stage (RSZ-0075, makeBufferedNet failed), on place10247 and the
datapath's gates among others, and was not tried on the select gates: a
fourth pass of the last stage on r24's result changed no cell, and the
finish read -0.079 ns again. The
other select gates are built the same way: _1610_ drives its buffer
place9945 244 um away, _1635_ drives place9942 333 um away.

Change (commit faca675)
=======================

In each pass of the last ECO stage, after the useful skew step and before
setup repair, a size-1 cell on a path within the stage's setup margin
(0.2 ns) whose output edge is over 0.5 ns and whose one load is a buffer
more than 20 um away gets that buffer moved beside it
(``eco_pull_single_loads``, flow/scripts/eco_last.tcl). The buffer then
drives the long wire, which its size can; the moved buffer is rerouted and
held to the 30 um move limit like any changed cell.

Trials on r24's result
======================

One more pass of the last stage (6 threads) on r24's last-stage database,
in a build folder of its own, then the finish and the skew check:

===========================  ============  ==========  =========  =======
pass                         pass start    finish      hold       skew
===========================  ============  ==========  =========  =======
r24 (three passes)           --            -0.079      +0.021     0.800
fourth pass                  -0.179        -0.079      +0.021     0.800
fourth pass, _1616_'s        -0.179        -0.074      +0.021     0.800
buffer moved
fourth pass, the buffers     -0.179        +0.038      +0.021     0.800
of _1616_ and _1610_ moved
===========================  ============  ==========  =========  =======

Pass start is the stage's own view (scan, shift and BIST free, both
corners), which reads delta[17] 0.1 ns worse than the finish's func view.
The second trial looked at the worst path of each endpoint only; the third
reads up to 40 paths an endpoint within the margin, as the flow does.

Run r25
=======

``make signoff SIGNOFF_CORES=8`` on commit 2792756 (the pending rows of
commit 75b0f55) in a clone with a build folder of its own, a copy of run
r24's: every stage up to the top's ECO was kept, since its inputs are the
same, and the last ECO stage, the finish, the GDS and sign-off ran
(08:42:12 UTC on). A first try on commit faca675 stopped two minutes into
the last stage: the new step read a pin's slew while it held the timing
paths, which frees them, and met a NULL instance. Commit 2792756 reads the
paths' pins first and skips ports; the step was tried on r24's final top
before the run (it found the buffers of _1616_ and _1610_, 86 output pins
read).

Last stage (1,407 s, two passes): pass 1 started at -0.358 ns in the
stage's view, put 31 useful-skew buffers and 29 hold buffers, and moved
three buffers beside their select gates (place9945 244 um to _1610_,
place10247 218 um to _1616_, place9942 333 um to _1635_); pass 2 started
at -0.117 ns, put one useful-skew buffer (delta[15]) and moved one buffer
(place10050, 401 um to _1592_, a 1.39 ns edge); pass 3's extraction read
+0.107 ns and hold +0.025 ns, so the stage ended there. Each pass took
out again a wire buffer and a pin buffer that it had put at segment buffer
1's pins, which legalization had moved over the 30 um limit (the largest
moves of the two passes were 104.2 and 51.6 um).

Finish report: setup +0.207 ns, hold +0.025 ns (slow) and +0.020 ns
(fast); one slew pin, segment buffer 1's A_DIN[10] at 0.6028 ns against
0.5952 ns.

Sign-off
========

``make signoff`` ended in MAKE SIGNOFF FAIL (checks) after 7,324 s (08:42:12
to 10:44:16 UTC), the last ECO stage included; the trial below ran beside
it.

- Slice: SIGNOFF PASS, 29 checks; setup +0.247 ns, hold +0.082 ns.
- Top: SIGNOFF OPEN, 28 checks pass. Slack passes in all four modes at
  every corner: setup +0.20718 ns (func, capture and mbist at the slow
  corner, the same delta[17] path), +1.612 ns in shift; hold +0.0201 ns
  (fast corner). Open: electrical, one slew pin in every mode at the slow
  corner, segment buffer 1's A_DIN[10] at 0.6028 ns against 0.5952 ns (its
  pending row); mutants, 25 of 30 (control 15 of 20), the same five
  survivors. DRC 0 (3,893 s), LVS, routing, antenna, clocks (clock slew
  141.76 ps at the typical corner), IR (0.450% on VDD and 0.397% on VSS at
  158.1 mW), gatesim 16 of 16, coverage (99.27% lines, 98.06% branches),
  bench (13 of 13; the runs took 50 s, on a loaded machine) and goals
  pass. The closest capacitance pin is the Hadamard buffer's A_DOUT[10],
  63.17 fF against 64 fF.
- Project checks: CHECKS FAIL on check-skew-top alone. Skew: clk_core 0.808
  ns (5.203 to 6.011 ns, latest u_tracker/u_datapath/pn_q[7]) and shift
  phase 0 0.804 ns against 0.8 ns; phases 1 to 3 (0.703, 0.567, 0.611 ns),
  clk_cfg (0.196 ns) and the crossing pairs (-0.271 ns) pass. Hold buffers
  6.29% of the top's cell area (3,843 cells) and 4.02% of the slice's; IR
  at 1.25 times shift power 0.527% and 0.385%; scan (16 chains of 1,392 to
  1,394 flops), MBIST (20 SRAMs), xprop, size and floorplans pass.
- Flat timing: all 8 sessions pass, setup +0.207 ns, hold +0.020 ns; 4
  endpoints unconstrained, as in the block view; 442 s.

Before and after
================

==============================  ==============  ==============  ==============
Top                             r23 sign-off    r24 sign-off    r25 sign-off
==============================  ==============  ==============  ==============
setup, slow                     -0.165 ns (2)   -0.079 ns (1)   +0.207 ns
hold, fast                      +0.021 ns       +0.021 ns       +0.020 ns
slew and capacitance pins       1               0               1
clk_core skew (check)           0.892 ns        0.800 ns        0.808 ns
shift phase 0 skew (check)      0.866 ns        0.795 ns        0.804 ns
flat timing                     3 of 8 fail     3 of 8 fail     pass
hold buffers                    6.29%           6.30%           6.29%
clock slew, typical             143.07 ps       143.39 ps       141.76 ps
checks passed in sign-off       27              27              28
==============================  ==============  ==============  ==============

Causes of what is left
======================

- Skew (clk_core 0.808 ns): the last stage's useful skew step plans each
  chain up to clk_core's earliest sink plus 0.75 ns in its own view
  (5.958 ns); the check reads pn_q[7]'s clock at 6.011 ns, 0.053 ns later
  (0.045 ns in r24, whose check passed at 0.800 ns). The bound was set 0.05
  ns inside the limit for that difference, which is too little.
- Slew on segment buffer 1's A_DIN[10] (0.6028 ns against 0.5952 ns): the
  pin's driver is a 1x wire buffer 284 um away on 67 fF of wire. Each pass
  puts a buffer at the pin, legalization moves it over the 30 um limit,
  and the stage takes it out again; in r24 the pin read just under its
  limit.
- Mutants: the five survivors that run record r23 names, each proved to
  change no output.

Trial for both, and commit 9be49a4
==================================

A copy of the last stage (6 threads) on the same ECO result, whose new
buffers that drive a macro's input pin may move 150 um like those on a
macro's output, then the finish and the skew check: no buffer was taken
out in any pass, the finish read setup +0.210 ns, hold +0.026 ns (slow)
and +0.021 ns (fast) and no pin over its limit, and the skew check read
clk_core 0.804 ns (FAIL, pn_q[7] at 6.007 ns) and shift phase 0 0.794 ns.
Commit 9be49a4 takes that limit into the flow and bounds the useful skew
step at the earliest sink plus 0.70 ns (0.8 ns less 0.1 ns, twice the
difference measured in r24 and r25), in the ECO's second round and the
last stage. It needs the top's ECO, last stage, finish and sign-off again
(about 2 h 10 min), which did not fit before this record had to land; a
run of it was started in a build folder of its own, and its figures are
not in this record.

Next
====

- Sign off commit 9be49a4 (skew bound 0.70 ns, buffers at macro inputs).
- Then the release build from an empty build/ on the commit that passes.
- Mutants, bench time, RR-1 and RR-2 as the README lists them.
