=====================================================
r22: room in the spine for the clock tree and the ECO
=====================================================

Run r22 takes the top from its floorplan again, after run r21's ECO found
no room in the spine (run record r21). The RTL (958a328) and the
slice of run r14 are unchanged.

Cause
=====

The top's rows hold 1,333,072 um2. Standard cells in run r21's databases,
by stage, and the 50 um bins of the rows that were over 95% full, from
flow/scripts/row_fill.py (which tells clock tree cells, hold buffers,
flip-flops, repair buffers and other logic by name):

=============  ==========  ==========  ==========  =========  =============
r21 database   cell um2    clock um2   hold um2    fill       bins over 95%
=============  ==========  ==========  ==========  =========  =============
placed         807,695     --          --          61%        5 of 640
clock tree     997,924     140,298     32,249      75%        90
global route   1,047,491   140,576     44,415      79%        141
=============  ==========  ==========  ==========  =========  =============

- The clock tree was most of what the tree stage added. The builder takes
  its root buffer for every level of each gated net's tree and for its
  leaves ("Sink buffer is sg13g2_buf_16" in the stage's log): all 3,073 of
  its buffers were 16x, 12 um wide.
- The placer raised its target density from 0.68 to 0.7065 for timing, so
  the flip-flop-dense regions (peak contexts, tracker, report FIFO) were
  packed to that before the tree, and the leaf buffers and hold buffers,
  which stand beside the flip-flops, filled them.
- The 476 broadcast repeaters each held a 16x buffer's width on their row,
  and all of them stayed 8x buffers.

Fixes
=====

- flow/scripts/top_cts.tcl builds the tree from 4x and 8x buffers with an
  8x root, tree and leaf buffer. On r21's placement, in a trial of the stage
  alone, the tree took 72,700 um2 (3,083 8x buffers) against 139,400, with
  the same insertion delay (5.48 ns to the latest clk_core sink before the
  balance). Giving only the leaf buffer left 1,676 16x buffers.
- flow/scripts/top_floorplan.tcl holds each repeater's own width.
- PLACE_DENSITY is 0.63 (flow/srch_top_layout.mk); the placer raised it to
  0.685 for timing.

Judged at the global route
==========================

Each trial was taken from the same floorplan through placement, the tree
and the global route, in a build folder of its own:

==================================  ==========  ==========  ==========
At the global route                 r21         r22, 0.68   r22, 0.63
==================================  ==========  ==========  ==========
cell um2                            1,047,491   995,044     992,820
clock tree um2                      140,576     72,538      77,108
hold buffers after the tree         1,975       2,566       2,645
bins over 95% after the tree        90          54          28
bins over 95% at the global route   141         100         59
overflow                            0           0           0
wire                                --          5.217 m     5.121 m
setup after the tree, ns            -0.683      -0.017      +0.102
setup at the global route, ns       -0.445      +0.070      +0.065
hold (slow, fast), ns               +0.025,     -0.040,     -0.001,
                                    +0.015      -0.023      -0.001
==================================  ==========  ==========  ==========

The 0.68 trial was routed in detail for 12 minutes and stopped once the
0.63 trial reached its global route; the 0.63 trial is run r22.

The skew check on r22's global route, with placement parasitics and the
routed slice's views: clk_core 0.743 ns (5.098 to 5.841 ns), shift phases
0.589 to 0.726 ns, clk_cfg 0.139 ns, and 497 crossing paths at -0.288 ns
against 0.3 ns (r21: 0.785 and 0.340 ns).

Route
=====

Detailed route on 12 threads: 1,168 s (r21: 1,740 s). Its violations went
30,476, 13,445, 12,130, 353, 12, 2, 2 and 0 in eight rounds; one antenna
round put in 31 diodes, and the router's second pass went 916, 101, 58, 8
and 0. 4.147 m of wire (r21: 4.544 m) and 386,392 vias; antennas clean.

ECO
===

The routed top, extracted, in the ECO's own view: setup -1.107 ns, hold
-0.180 ns (slow) and -0.037 ns (fast); clk_core's sinks from 4.877 to
5.786 ns (r21: -2.494 ns, and 4.609 to 5.636 ns).

The first try undid every change that legalization moved over 30 um. Its
first round padded 15 clk_core subtrees and one crossing pad, repaired
setup to +0.050 ns in its own view with 42 resized cells, and put in 46
hold buffers; of the 280 cells added or resized, 47 moved over 30 um (the
largest 98.1 um; r21's fourth try: 179 of 400, up to 326 um). Among the 45
buffers it took out were 24 leaf buffers of clock pins over the slew bound,
15 hold buffers and the crossing pad, whose work does not need them at
their pin. The try was stopped there; the ECO now lets clock pads, leaf
buffers and hold buffers move up to 100 um, other changes 30 um.

The second try (1,334 s) ran both rounds with those limits:

=========================================  ===========  ============
ECO, second try                            first round  second round
=========================================  ===========  ============
clock pads                                 15, and one  15
                                           crossing
                                           pad
useful-skew buffers                        --           38
setup in the round's own view, ns          +0.050       +0.031
hold buffers                               46           56
cells added or resized                     280          121
changes undone (over their limit)          5            14
nets rerouted                              483          197
=========================================  ===========  ============

After its first round, rerouted and extracted: setup -0.424 ns, hold
+0.025 ns (slow) and -0.033 ns (fast). The second round's undone changes
were 8 of its useful-skew buffers (legalized 30 to 104 um from the clock
pins of the tracker's pn_i and pn_q registers), two wire buffers, two long
net repeaters, a load-split buffer and a hold buffer. Finished from the
ECO's result, the top read setup -0.289 ns (the same pn_i and pn_q
registers, behind the PN table's read) and hold -0.029 ns (slow) and
-0.085 ns (fast, a scan input of the tracker's ring).

Last ECO stage
==============

flow/scripts/eco_last.tcl repairs what the ECO's own rerouting left, from
its result, in up to two passes, with useful-skew buffers allowed 100 um
as well. 685 s:

=========================================  ===========  ============
eco_last                                   pass 1       pass 2
=========================================  ===========  ============
setup at the pass's start, ns              -0.289       -0.152
hold at the pass's start (slow, fast), ns  -0.029,      -0.011,
                                           -0.085       -0.084
useful-skew buffers                        26           3
hold buffers                               27           2
cells added or resized                     58           8
changes undone                             4            4
nets rerouted                              97           12
=========================================  ===========  ============

Both passes undid the same hold buffer, which found no site within 104 um
of the tracker ring's scan input g_stage[3].state[124]/SCD, and a
load-split buffer and two wire buffers beside segment buffer 1. The
finish's own report (fill, extraction, both corners, func constraints):
setup -0.010 ns on one endpoint, hold -0.012 ns (slow) and -0.084 ns
(fast) on one endpoint each, two capacitance pins of the PN table's read
data at 0.07 pF against its 0.06 pF Liberty limit, and no slew pin.

Sign-off
========

``make signoff SIGNOFF_CORES=8`` on these databases (commit 4bb92a8; the
slice of run r14, current), from 22:07 to 23:35 UTC (1 h 28 min); every
stage was current, so it rebuilt nothing. It ends in MAKE SIGNOFF FAIL:
srch_top, checks (check-skew-top) and check-flat-timing.

- Slice: SIGNOFF PASS, 29 checks (setup +0.247 ns, hold +0.082 ns).
- Top: SIGNOFF FAIL. 26 checks pass, among them DRC (3,084 s), LVS, routing,
  antenna, IR (0.450% on VDD and 0.397% on VSS at 158.2 mW), gatesim 16 of
  16, crossings, macros and goals. Clock slew now passes at 143.5 ps (r20:
  153.4 ps), so the clocks check failed only on its stale pending row,
  which is removed. Open:

  ===========  ==============================================================
  check        figure
  ===========  ==============================================================
  slack        setup -0.010 ns on one endpoint in func, capture and mbist:
               the report FIFO's entry 3 clock gate enable, from rpt_valid.
               Hold -0.084 ns (fast), -0.051 ns (typical), -0.012 ns (slow)
               on one endpoint in every mode: the tracker ring's scan input
               g_stage[3].state[124]/SCD, from a_kind[0]
  electrical   two capacitance pins of the PN table's read data, A_DOUT[26]
               at 67.47 fF and A_DOUT[29] at 65.74 fF against 64 fF
  mutants      25 of 30 (the same five survivors, each with its proof)
  ===========  ==============================================================

The project's checks on the final netlists and databases:

==================  =========================================================
check               result
==================  =========================================================
check-scan-top      pass, 16 chains of 1,392 to 1,394 flops, 5,588 edges a
                    phase
check-mbist         pass, 20 SRAMs, March C- in 5,120 cycles
check-holdbuf       slice 4.02%, top 6.28% of the cell area (limit 10%)
check-ir-shift      pass at 1.25 times shift power: top 0.527% on VDD and
                    0.385% on VSS at 152.76 mW (limit 1.5% for the level, its
                    share 1.2%); slice 0.089% and 0.102% at 27.30 mW
check-skew-top      fail: clk_core 0.908 ns (5.189 to 6.096 ns), shift phase 0
                    0.881 ns; phases 1 to 3 0.599 to 0.692 ns, clk_cfg 0.198
                    ns and the 494 crossing pairs -0.269 ns pass
check-flat-timing   fail in all eight sessions, on the same two endpoints as
                    the top's sign-off: setup -0.010 ns (func, capture, mbist,
                    slow), hold -0.084 ns (fast) and -0.012 ns (slow) in
                    every mode; 4 endpoints unconstrained, as in the block
                    view; 364 s
size, floorplans    pass
xprop, scan         pass
==================  =========================================================

Before and after
================

==============================  ==============  ==============
Top                             r20 sign-off    r22 sign-off
==============================  ==============  ==============
setup, slow                     -0.143 ns (11)  -0.010 ns (1)
hold, fast                      +0.031 ns       -0.084 ns (1)
slew pins                       1               0
capacitance pins                1               2
clock slew, typical             153.4 ps        143.5 ps
clk_core skew (check)           1.249 ns        0.908 ns
crossing pairs                  0.338 ns        -0.269 ns
hold buffers                    4.72%           6.28%
IR, workload (VDD)              0.455%          0.450%
wire                            4.391 m         4.157 m
detailed route                  2,814 s         1,168 s
==============================  ==============  ==============

Next
====

- Hold and capacitance: a trial of the last ECO stage on the same ECO
  result, with hold buffers and load-split buffers allowed 150 um, left
  hold at +0.022 ns (slow) and +0.021 ns (fast) and one capacitance pin,
  with setup at -0.010 ns on the same clock gate enable; it is not in the
  flow, which would need its sign-off again.
- Skew: bound the useful skew step by clk_core's window (the domain's
  latest arrival less the 0.7 ns aim), not by the group's latest sink.
- Setup on the report FIFO's clock gate enables: the last stage repairs
  them to +0.080 ns and rerouting takes 0.09 ns; a larger setup margin on
  clock gate enables, or the enable's register beside the gate.
