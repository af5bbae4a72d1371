=================================================
r26: the skew bound at 0.70 ns, buffers at inputs
=================================================

Run r26 signs off commit 9be49a4, which answers the two misses that run
r25 left besides the mutant bar (run record r25, "Causes of what is
left"):

- the useful skew step is bounded at clk_core's earliest sink plus
  0.70 ns in the ECO's view, in place of 0.75 ns (the skew check read the
  latest sink 0.045 and 0.053 ns beyond the 0.75 ns bound in r24 and r25);
- a new buffer that drives a macro's input pin may move 150 um before it
  is taken out, like one on a macro's output pin (segment buffer 1's
  A_DIN[10] buffer was taken out in every pass, and the pin read 0.6028 ns
  against 0.5952 ns in r25).

Run
===

``make signoff SIGNOFF_CORES=8`` on commit 9be49a4, with the pending rows
that this record's commit carries (r25's slew and skew rows removed before
the top's sign-off began), in a clone with a build folder of its own, a
copy of run r25's (started 09:53 UTC). The bound is read by the ECO's second round,
so the ECO ran again from r24's routed top; the stages before it were kept,
since their inputs are the same. Run r25's sign-off and the clean-clone
check of the records ran beside it for most of its time.

ECO (1,780 s). Round 1 left -0.411 ns at its extraction. Round 2 padded 16
subtrees and put 24 useful-skew buffers under the new bound of 5.833 ns
(r24: 23 under 5.893 ns); 2 buffers were taken out again.

Last stage (2,366 s, two passes). Pass 1 started at -0.404 ns in the
stage's view under the bound of 5.910 ns, put 25 useful-skew buffers (r25:
31) and 26 hold buffers, and moved three select gates' buffers beside
them, as in r25. Pass 2 started at -0.214 ns and moved three more
(place10050 401 um to _1592_, place9946 271 um to _1598_, place10047
184 um to _1629_). No buffer was taken out in either pass. Pass 3's
extraction read +0.035 ns and hold +0.035 ns, so the stage ended there.

Finish report: setup +0.135 ns, hold +0.035 ns (slow) and +0.021 ns
(fast), no slew, capacitance or fanout pin over its limit.

Sign-off
========

``make signoff`` ended in MAKE SIGNOFF PASS after 10,537 s (09:53:12 to
12:48:49 UTC), the top's ECO and last stage included. The make target
passes because each level's sign-off exits without error when every item
that fails stands in signoff/pending; the top's verdict is SIGNOFF OPEN,
so the top is not signed off.

- Slice: SIGNOFF PASS, 29 checks; setup +0.247 ns, hold +0.082 ns.
- Top: SIGNOFF OPEN, 29 checks pass; open: mutants alone, 25 of 30
  (control 15 of 20), the same five survivors, each proved to change no
  output (its 'tool:' row). Slack passes in all four modes at every
  corner: setup +0.13523 ns (func, capture and mbist at the slow corner,
  delta[17] from slot_finger[0]), +1.605 ns in shift; hold +0.0208 ns
  (fast corner). Electrical passes with no pin over its limit (closest:
  segment buffer 1's A_DIN[3] at 0.5779 ns against 0.5952 ns, the Hadamard
  buffer's A_DOUT[10] at 63.4 fF against 64 fF). DRC 0 (3,651 s), LVS,
  routing, antenna, clocks (clock slew 141.59 ps at the typical corner),
  IR (0.450% on VDD and 0.397% on VSS at 158.1 mW), gatesim 16 of 16,
  coverage (99.27% lines, 98.06% branches), bench (13 of 13; the runs took
  63 s on a loaded machine) and goals pass.
- Project checks: CHECKS PASS. Skew: clk_core 0.749 ns (5.207 to 5.956 ns),
  shift phases 0 to 3 0.748, 0.703, 0.579 and 0.611 ns, clk_cfg 0.196 ns,
  crossing pairs -0.260 ns. Hold buffers 6.29% of the top's cell area
  (3,841 cells) and 4.02% of the slice's; IR at 1.25 times shift power
  0.527% and 0.385%; scan (16 chains of 1,392 to 1,394 flops), MBIST (20
  SRAMs), xprop, size and floorplans pass.
- Flat timing: all 8 sessions pass, setup +0.135 ns, hold +0.021 ns; 4
  endpoints unconstrained, as in the block view; 467 s.

Before and after
================

==============================  ==============  ==============  ==============
Top                             r23 sign-off    r25 sign-off    r26 sign-off
==============================  ==============  ==============  ==============
setup, slow                     -0.165 ns (2)   +0.207 ns       +0.135 ns
hold, fast                      +0.021 ns       +0.020 ns       +0.021 ns
slew and capacitance pins       1               1               0
clk_core skew (check)           0.892 ns        0.808 ns        0.749 ns
shift phase 0 skew (check)      0.866 ns        0.804 ns        0.748 ns
crossing pairs                  -0.269 ns       -0.271 ns       -0.260 ns
flat timing                     3 of 8 fail     pass            pass       
hold buffers                    6.29%           6.29%           6.29%
checks passed in sign-off       27              28              29
==============================  ==============  ==============  ==============

The tighter bound cost setup margin where r25 had spent it: 25
useful-skew buffers in the last stage (r25: 31), and delta[17] at +0.135
ns (r25: +0.207 ns).

What is left
============

- Mutants at the top, 25 of 30 against 26: the five survivors are proved
  to change no output in the top's environment (signoff/pending), and no
  test can kill them; the design and the draw are not changed for them.
- The bench's run time (63 s on a loaded machine, 48.9 s in release 1.0's
  sign-off, against 40 s).
- RR-1 and RR-2 in the RTL (design review, Section 4).
- A release build from an empty build/ on this commit, which is the
  issue's end condition, has not been run.
