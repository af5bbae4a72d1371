=====================================
r27: release 1.1, from an empty build
=====================================

Run r27 is the release build of commit de269c3, whose flow is that of
commit 9be49a4 (run r26): from a clean clone with an empty build/ folder,
``make signoff SIGNOFF_CORES=8`` built both levels from the RTL (frozen at
958a328) to GDS and signed them off in one piece; then ``signoff run
--release`` ran at both levels and ``make handoff`` wrote the hand-off
views.

Changes since release 1.0
=========================

The flow differs from release 1.0's (commit b37c2d6, run r23) only in the
top's two ECO stages (flow/scripts/eco_top.tcl, flow/scripts/eco_last.tcl),
changed from the causes that run records r24 to r26 name: useful-skew
stages counted at 0.13 ns and bounded at clk_core's earliest sink plus
0.70 ns, buffers on a macro's input and output pins allowed to move 150
um, setup repair in the last stage without pin swaps and at a 0.2 ns
margin, and a size-1 gate's single far buffer load moved beside it. The
RTL, the bench, the constraints and every stage up to the top's detailed
route are release 1.0's.

Release build
=============

The build ran on this machine's 15 cores, with nothing beside it but a
17 s profile of the bench during synthesis, and with the flow's pinned
thread counts (4 for most stages, 12 for the top's detailed route and ECO
stages, 8 for sign-off's checks). Times from its own log (UTC, 26
December):

=============================================  ==========  ===========
Step                                           end         wall time
=============================================  ==========  ===========
start, empty build/                            13:36:27    --
slice: synthesis to GDS and timing views       14:16:36    40 min
top: synthesis to GDS                          15:49:05    1 h 32 min
sign-off of both levels, project checks and    17:20:48    1 h 32 min
flat timing
``make signoff`` in all                        17:20:48    3 h 44 min
                                                           (13,461 s)
``signoff run --release``, slice (4 cores)     17:49:12    28 min
``make handoff``                               17:52:20    188 s
``signoff run --release``, top (8 cores,       18:07:28    46 min
beside the slice's)
=============================================  ==========  ===========

The stages' own times (runtime.txt), in seconds: slice synthesis 24,
placement 90, clock tree 68, global route 70, detailed route 1,184, ECO
856, finish 41; top synthesis 33, placement 152, clock tree 259, global
route 195, detailed route 1,290, ECO 1,392, last ECO stage 2,101, finish
89. Against release 1.0, the top's two ECO stages took 1,167 s more
(2,326 s then), for the last stage's new steps and its passes.

Repeatability
=============

The three databases compared repeat the working builds'. The slice's
final database is byte for byte that of release 1.0 and run r26, the
top's routed database is byte for byte release 1.0's, and the top's final
database is byte for byte run r26's, which was built from the same
routed database by the same commit's ECO stages. The logs of the ECO and
the last ECO stage differ from r26's only in their times. Every sign-off
and check figure below is therefore r26's, except the bench's run time
and the check times.

Sign-off
========

``make signoff`` ends in MAKE SIGNOFF PASS. The make target passes because
each level's sign-off exits without error when every item that fails
stands in signoff/pending; the top's verdict is SIGNOFF OPEN, so the top
is not signed off.

- Slice: SIGNOFF PASS, 29 checks. Setup +0.247 ns, hold +0.082 ns, IR
  0.179% (VDD) and 0.155% (VSS) at 32.4 mW, mutants 26 of 30 (control 16
  of 20), DRC 0 (1,107 s), LVS. The bench's runs took 46 s.
- Top: SIGNOFF OPEN, 29 checks pass; open: mutants alone, 25 of 30
  (control 15 of 20, 3,098 s), the same five survivors (6, 8, 9, 16 and
  19), each proved to change no output (its 'tool:' row). Setup +0.135 ns
  at the slow corner in func, capture and mbist (u_tracker/slot_finger[0]
  to u_tracker/u_datapath/delta[17]), hold +0.021 ns at the fast corner,
  no slew, capacitance or fanout pin over its limit, DRC 0 (3,266 s), LVS,
  routing, antenna, clocks, IR (0.450% on VDD and 0.397% on VSS at 158.1
  mW), gatesim 16 of 16, coverage (99.27% lines, 98.06% branches) and goals
  pass. The bench passes 13 of 13 items; its runs took 50 s.

The project's checks on the final netlists and databases (CHECKS PASS):

==================  =========================================================
check               result
==================  =========================================================
check-scan-top      pass, 16 chains of 1,392 to 1,394 flops, 5,588 edges a
                    phase; the slice's 4 chains of 857 to 858 flops pass
check-mbist         pass, 20 SRAMs, BIST entry after 1,345 cycles, March C-
                    in 5,120 cycles
check-holdbuf       slice 4.02%, top 6.29% of the cell area (limit 10%)
check-ir-shift      pass at 1.25 times shift power: top 0.527% on VDD and
                    0.385% on VSS at 152.76 mW; slice 0.089% and 0.102% at
                    27.30 mW
check-skew          slice clk_core 0.525 ns; top clk_core 0.749 ns (5.207
                    to 5.956 ns), crossing pairs -0.260 ns (limit 0.30 ns);
                    every domain and phase within 0.8 ns
check-flat-timing   pass in all 8 sessions, worst setup +0.135 ns (func,
                    slow), worst hold +0.021 ns (func, fast); 414 s
size, floorplans    pass
xprop               pass, 158,800 checks over 400 cycles
==================  =========================================================

Release bars
============

``signoff run --release`` after ``make signoff``, each level in a folder of
its own (build/signoff_release), the two side by side:

- Slice: SIGNOFF PASS, 30 checks (1,679 s).
- Top: SIGNOFF FAIL, 30 checks pass; failed: mutants alone, 25 of 30
  (2,767 s), the same five survivors. A release run prints the item's
  pending row with it but does not accept the row, so the item that is
  open in ``make signoff`` fails there. The bench's runs took 57 s in this run, beside the
  slice's sign-off.

``make handoff`` then wrote the 28 views of both levels (HANDOFF PASS) in
188 s. Its manifest names commit de269c3 with a clean tree, since
sign-off's --record wrote the same figures to runs/signoff.csv as the
commit already holds. ``make handoff-tables`` and ``make layout-pictures``
ran on the same build afterwards for the integration notes and the
README's picture.

Before and after
================

==============================  ==============  ==============  ==============
Top                             r23 release     r26 sign-off    r27 release
==============================  ==============  ==============  ==============
setup, slow                     -0.165 ns (2)   +0.135 ns       +0.135 ns
hold, fast                      +0.021 ns       +0.021 ns       +0.021 ns
slew and capacitance pins       1               0               0
clk_core skew (check)           0.892 ns        0.749 ns        0.749 ns
crossing pairs                  -0.269 ns       -0.260 ns       -0.260 ns
flat timing                     3 of 8 fail     pass            pass
hold buffers                    6.29%           6.29%           6.29%
mutants                         25 of 30        25 of 30        25 of 30
checks passed, make signoff     27              29              29
``make signoff`` wall time      11,897 s        10,537 s        13,461 s
==============================  ==============  ==============  ==============

Run r26's time is that of a working build that kept the stages up to the
top's detailed route.


What is left
============

- Mutants at the top, 25 of 30 against 26, in every sign-off since run
  r18. The five survivors are proved to change no output in the
  environment that the top gives their modules (signoff/pending), and the
  check replaces a mutant only on a proof from free inputs, so no test at
  the top's ports can kill them. The design and the draw are not changed
  for them.
- The bench's run time, 50 s at the top and 46 s at the slice in this
  run, against the 40 s that the sign-off command asks for. A profile of
  the boundary run (17.1 s; perf at 499 Hz on run r26's bench binary)
  puts 56% of the time in the design's active-region evaluation, 24% in
  its non-blocking region and 12% in computing triggers. The bench's own
  timed processes take under 3%. The runs simulate about 26 ms of clk_core
  (about 3 million cycles), and the three longest, boundary, coherent
  and workload, each need several 49,152-cycle segments by their purpose.
- RR-1 and RR-2 in the RTL (design review, Section 4), open while the RTL
  is frozen.
