=====================================================
r21: read registers at the pins, a planned broadcast
=====================================================

Run r21 takes the top from its floorplan again, against the misses that
run r20's sign-off left: setup on the segment buffer read, slew and
capacitance on the broadcast, the lockup latch's clock slew and the skew of
the clock trees (DR-10). The RTL (958a328) and the slice of run r14 are
unchanged.

Causes
======

- Segment buffer read. r20's worst path left buffer 0's A_DOUT[3] 6.63 ns
  after its clock and reached its first register through a 1x wire buffer
  (59.5 fF, 0.37 ns). The placer had put the read registers of the four
  broadcast buses up to 300 um from the pins.
- Broadcast. Each bus runs from the read registers at the spine's west end
  to one slice's port cluster, 0.7 mm away for the west slices and 2.4 mm
  for the east ones. Placement left these nets to 2x gates and 1x wire
  buffers; sign-off found 2.533 ns of slew on gate _264_ and 306 fF on a
  wire buffer.
- Skew. r20's useful skew step delayed flip-flops by up to 0.5 ns without
  a bound from the domain's latest arrival (clk_core 1.249 ns). Without the
  step (r18b) clk_core still read 0.806 ns. The slice's registers spread
  over 0.525 ns of their own, and the balance windows (0.62 ns at the tree,
  0.58 ns in the ECO) were set against the slice view's insertion delay
  without the SDC's 1.05 late derate that the skew check applies, which
  left the ECO's window 0.1 ns short of the check's.
- Lockup latch. scan_lockup_14 read 200 ps at the slow corner and 153.4 ps
  at the typical one. On r20's final top the typical slew at a register
  clock pin was up to 0.83 times the slow one, so the ECO's 200 ps bound at
  the slow corner allowed up to 166 ps typical.

Fixes
=====

- flow/scripts/top_floorplan.tcl places the 160 read registers (four
  buses' word registers and the buffer BIST's read data, found from the
  A_DOUT nets) on the rows above their pins and locks them there. The
  floorplan stops if one lands more than 80 um from its pin; the farthest
  is 40.6 um. flow/scripts/top_pdn.tcl then marks the 32 A_DOUT nets
  dont-touch, so that repair puts no buffer on them.
- The same script plans the broadcast: every ``bc_`` and ``cf_`` net into a slice
  gets a chain of 8x buffers, one beside the read registers and then one
  every 600 um or less, locked on the rows (476 buffers).
- The skew windows count the slice's insertion with the late derate; the
  tree's window is 0.55 ns and the ECO's 0.5 ns. The ECO pads clk_core's
  early subtrees again in its second round, on the extracted first round.
  Its useful skew step now keeps every flip-flop at or before the latest
  sink of its own group tree, which is also the latest of its shift phase.
- At the tree, the report port's staging registers (the gated branch
  u_report/u_stage_gate) are padded towards the window's ceiling, by no
  more than the slack of the paths they launch less 0.3 ns.
- The ECO's bound for a clock pin's leaf buffer at the top is 150 ps /
  0.83 less a tenth, 160 ps at the slow corner.
- The east edge's pins start above the PN table, and the lower half of the
  pockets beside the spine's end macros gets no rows (see the trials).

Trials to the global route
==========================

Each trial ran from the floorplan to the global route, or stopped earlier.
The figures are the route stage's own, on global-route parasitics after
its repair.

==  ====================================================  ===========================================
#   Change                                                Result
==  ====================================================  ===========================================
a   read registers held FIRM through global placement     the place stage releases FIRM cells to the
                                                          legalizer: moved up to 1.16 mm
b   read nets dont-touch at the floorplan                 scan replacement stops (ODB-0373) when it
                                                          reconnects the registers' D pins
c   read registers LOCKED at the scan flop's width        repair upsized 9 to sdfrbpq_2: 9 overlaps
                                                          (DPL-0033)
d   slots as wide as sdfrbpq_2 and buf_16                 a slot search fault placed registers up to
                                                          3.2 mm away; fixed, with the 80 um check
e   as d, PN table at the east end (as r20)               108 congested cells (overflow 147) at the
                                                          pocket beside the PN table; setup -0.750 ns
f   e, no rows in the pockets; report staging padded      report FIFO registers found no site after
                                                          hold repair (DPL-0036), route stage stopped
g   f, placement density 0.60                             east end at 87% of its rows after the tree,
                                                          94% after routing; legalization moved cells
                                                          360,000 um in all; setup -1.788 ns
h   e, PN table west of slice 1's ports                   576 overflow between it and the Hadamard
                                                          buffer (358 cells)
i   e, lower half of each pocket without rows             400 overflow at the pocket's mouth (212
                                                          cells), 135 port buffers in the pocket;
                                                          setup -0.034 ns
j   i, east pins above the PN table                       no overflow; setup -0.445 ns, hold +0.025 ns
                                                          (slow) and +0.015 ns (fast)
==  ====================================================  ===========================================

Trial i was routed in detail for a few minutes on its own database and
stopped once trial j reached its global route without overflow. Trial j is
run r21.

Route
=====

- Clock tree: setup -0.683 ns before the stage's repair on placement
  parasitics, 1,975 hold buffers; the balance left clk_core's sinks within
  4.876 to 5.524 ns, and the report staging branch was padded 0.173 ns.
- Global route: no overflow (r20: 24). At the stage's end, on
  global-route parasitics: setup -0.445 ns, hold +0.025 ns (slow) and
  +0.015 ns (fast). On the same database, with placement parasitics, the
  skew check read clk_core 0.785 ns and the crossing pairs +0.340 ns; the
  worst setup endpoints were the report port's staging registers (-1.03 ns).
- Detailed route: no violation after 1,740 s on 12 threads (r20: 2,814 s),
  4.544 m of wire and 399,865 vias. Two antenna rounds put in 40 and 2
  diodes and left none.

ECO
===

The routed top, extracted, in the ECO's own view: setup -2.494 ns (the
report staging registers behind the slice 0 divider's ready flag, through
1x gates on 0.08 to 0.11 pF, and the AXI read data), hold -0.091 ns (slow)
and -0.048 ns (fast); clk_core's sinks spread from 4.609 to 5.636 ns.

Two tries were stopped after their first round:

=====================================  ==========  ==========
ECO try                                window 0.5  window 0.7
=====================================  ==========  ==========
clock pads, first round                85          25
setup in the first round's own view    -0.587 ns   -0.526 ns
hold buffers, first round              576         448
largest legalization move              333 um      338 um
setup, first round rerouted            -8.866 ns   -6.205 ns
=====================================  ==========  ==========

In both, legalization held every unchanged cell firm, so a resized or new
cell in the full spine found a site only up to 338 um away, and the paths
through it lost several nanoseconds once rerouted. The ECO now lets the
cells within 25 um of a changed cell move too, and reroutes those that
moved. The window of the ECO's clock padding is 0.7 ns; the route stage's
stays at 0.5 ns.

A third try let the cells within 25 um of a changed cell move. Its first
round changed 654 cells; legalization then moved 4,132 of the 30,245 cells
beside them (123,259 um in all, the largest move still 245 um), and 8,514
nets were rerouted. The router started over the whole top: its violations
went 77,486, 47,763, 46,384, 27,703, 24,370, 22,572 and 21,353 in seven
rounds, about five minutes each, and the try was stopped as not
converging. Run r21 has no ECO, final database or sign-off; run r20's
sign-off stays the top's latest.

A fourth try (flow/scripts/eco_top.tcl, ``eco_undo_far_moves``) held every
unchanged cell firm again, took the hold margin from 0.05 to 0.02 ns, and
undid each change whose cell legalization moved more than 30 um: a resized
cell took back its size and place, a new buffer was taken out and its loads
joined to its input net. It ran to its end in 1,393 s:

=========================================  =============  ===========
ECO try 4                                  first round    second round
=========================================  =============  ===========
cells added or resized                     400            368
moved over 30 um (largest)                 179 (326 um)   241 (329 um)
undone: restored, buffers taken out        44, 135        28, 213
nets rerouted                              682            509
=========================================  =============  ===========

After its first round, rerouted and extracted, setup read -1.681 ns and
hold -0.114 ns (slow) and -0.131 ns (fast). The second round's own pads
and the hold buffers it took out again left the ECO'd top, extracted in a
session of its own with the func constraints, at setup -1.585 ns and hold
-0.108 ns (slow) and -0.130 ns (fast). The undone changes lay in 50 um
bins of the spine that were 88 to 110% full. Run r21 stops here; run r22
takes the cause, the spine's fill, back to the clock tree.

Next
====

- The spine is full after the route: standard cells take 76 to 89% of its
  rows (76% at x 0 to 700 um, 80%, 87%, 68% and 89% at the east end). No
  ECO that inserts several hundred cells fits without moving cells by
  hundreds of microns or rerouting the whole top. The hold buffers that
  the ECO's clock pads and leaf buffers cause (448 to 726 a round, against
  195 in r20) are most of its cells: clock balance belongs before the
  route, where hold repair is cheap, with the routed arrivals predicted
  better than placement parasitics do (clk_core 0.785 ns at the global
  route, 1.027 ns once routed and extracted).
- The report port's staging registers miss by 2.5 ns on the routed top,
  through 1x gates on 0.08 to 0.11 pF at the crowded east end: the report
  selection (about 1,600 cells, specification, Section 7.1) is the logic
  to place or restructure.
- The repeaters reserve a 16x buffer's width each (476 of them); a narrower
  reservation returns some of the spine.
