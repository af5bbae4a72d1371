===========================================================
r16 to r18: the spine's east end, port buffers and the grid
===========================================================

Runs r16 to r18 take the top from its floorplan again, with the slice of run
r14 unchanged. Each was judged at the clock tree and the global route before
any detailed routing.

The east end in run r15
=======================

Cell area in 100 x 50 um bins, from r15's databases: the spine above the PN
table at the east end (x 3,000 to 3,400 um, y 1,376 to 1,666 um) held 70 to
86% of each bin after placement and 95 to 108% after the clock tree. The
tree stage added the report FIFO's clock tree (about 200 buffers there),
hold buffers (445 in that corner) and the shift select's fanout buffers. The
right-edge ports stood in 215 um of edge above the table. Of r15's clock
tree stage's 2,382 hold buffers, 1,456 drive scan data (SCD) pins and 394
data pins.

r16: the PN table at the spine's centre
=======================================

The table went to the south side west of slice 1's ports (x 2,055 to
2,472 um), and the right-edge ports took the spine's whole height.

- Clock tree: setup +0.066 ns, hold -0.002 ns (two-corner session), 2,849
  hold buffers (4.64% of cell area).
- Global route: 198 cells over capacity, 307 in all, between x 1,800 and
  2,200 um, where the spine's east-west nets pass between the table and
  the Hadamard buffer's east end. The table's old place was better, and the
  run was stopped.

r17: the table at the east end, clear of the edge
=================================================

The table stands 30 um east of slice 1's last port (x 2,885 to 3,302 um),
which leaves an 85 um strip at the east edge, and the ports take the
spine's whole height.

- Global route: 19 cells over capacity, 28 in all (r14: 39), at the table's
  north-east corner and at the Hadamard buffer's west end.
- The route stage's hold repair at 0.08 ns found 1,754 endpoints and grew
  the area by 0.3% of the core. Legalizing the new cells moved cells by
  320,000 um in all and up to 338 um, the wire length estimate grew by 9%,
  and setup went from +0.051 ns (the repair's own figure) to -5.472 ns at the
  stage's end. The margin is 0.05 ns again, and the ECO stage at the top
  repairs to 0.05 ns too.

Fixes in the same runs
======================

- Port buffers: the tree stage puts a buffer at every port (87 inputs and
  129 outputs; r15a had 95 ports that met logic without one).
- The tree stage holds no path through the shift select, as the route
  stage does, and lets the BIST enable free, so that the paths that only
  mbist times are repaired too (r15a missed hold there by 0.479 ns).
- The clock ECO runs in the route stage ahead of the global route, on
  placement parasitics, and again in the ECO stage. On r17: clk_core sinks
  5.079 to 5.870 ns, 14 subtrees padded with 19 buffers, 4 of the 19 cfg
  pads ahead of the mux and 2 more, for an expected -0.115 to +0.246 ns
  between the crossing pairs.

The grid over the slices
========================

Of r15a's 5.33% static drop on VSS, 3.24% came from the TopMetal2 collector
between the north-east tap and the east corner and 1.28% from the
TopMetal1 ring side at the die edge. The top's TopMetal1 straps existed only
over the spine: the strap offset took the slice grid's pdngen offset (13.6
um from the slice's core) for its first stripe's centre (18.88 um from the
slice's edge) and added half a pitch, which put every strap 1.18 to 1.30 um
from a slice stripe, under the TopMetal1 spacing of 1.64 um, and pdngen
dropped them over the whole slice without a message. The straps now fall a
quarter pitch from the first stripe, in the middle of the 35.6 um gaps, and
the TopMetal2 straps are 10 um wide. The grid stage fails when a slice is
crossed by less than ten straps' length a rail; on r18 each slice has 22 a
rail. With the offset of -0.02 um (a strap on a stripe) the stage stopped
with "TopMetal1 VDD crosses slice 0 with 0.0 straps' length, under 10".

Estimate, not sign-off: OpenROAD's analyze_power_grid on r15a's database
with the grid rebuilt, the six taps as sources and sign-off's per-instance
power of r15a (165.5 mW). The same method on the unchanged grid gave
sign-off's 5.33% and 2.78% exactly. The new grid: 0.45% on each rail.

r18
===

r17's floorplan with the grid fixed and the hold margins above.

- Clock tree: setup +0.064 ns, hold +0.038 ns, 2,186 hold buffers (3.61% of
  987,877 um2).
- Clock ECO in the route stage: clk_core sinks 4.408 to 5.127 ns, 6
  subtrees padded with 7 buffers, 2 of the 14 cfg pads ahead of the mux and
  2 more, for an expected -0.320 to +0.254 ns between the crossing pairs.
- Global route: 12 cells over capacity, 25 in all, every one at the PN
  table's north-east corner (x 3,290 to 3,391 um, y 1,346 to 1,375 um),
  where the nets of the ports beside the table turn up the strip.
- Repair: setup on 10 endpoints, hold on 756 endpoints with 293 hold
  buffers; legalization moved cells by 80,900 um in all and up to 130 um.
- End of stage, two-corner session: setup -0.317 ns (TNS -0.78) slow, hold
  +0.034 ns fast, no antenna violation left after 3 rounds.

Detailed route of r18
=====================

The flow's detailed route on 12 threads, 83 minutes in all. Violations by
round: 31,654, 13,787, 12,609, 490, 93, 55, 50, 50, 5, then 1 from the
eleventh round and 0 after 35 minutes. The antenna rounds found 29 nets
(38 diodes; the reroute took 32 minutes, 22 of them in one tile), then 3
nets (3 diodes) and 1 net (1 diode), each rerouted to 0 violations; one
net is left over the ratio after the third round. Wire: 4.395 m.

ECO and finish of r18
=====================

The flow's ECO stage on r18's routed top took 40 minutes.

- Extracted, before repair: setup -1.699 ns slow, hold -0.017 ns fast.
- Clock ECO: clk_core sinks 3.986 to 4.969 ns, 9 subtrees padded with 13
  buffers, no cfg pad moved, one more ahead of the mux, for an expected
  -0.364 to +0.234 ns between the crossing pairs.
- The reset walk enlarged 1,326 reset buffers to the 8x size. Repair:
  repair_design 32 buffers on 94 nets, 2 table pin and 37 load-split
  buffers, one clock pin buffer; setup repair on 118 endpoints (93 cells
  upsized, -0.609 ns left in the repair's own view); hold repair on 245
  endpoints with 222 buffers.
- 1,730 cells changed and 2,163 nets were rerouted: 13,872 violations in the
  first round, 0 after the eighth, no antenna violation.
- Extracted again: setup -6.772 ns slow, hold -0.131 ns fast. The second
  round (15 repair buffers, 121 hold buffers, 172 cells, 334 nets) rerouted
  from 8,466 violations to 0, and its antenna rounds from 11 nets to 0.
- Finish, extracted: setup -4.215 ns (TNS -75.4) slow, hold +0.049 ns slow
  and +0.048 ns fast.

The worst path is a recovery check of the PN table's BIST read register:
the reset buffer place10430 drives 1.362 pF at 4.3 ns of slew. The reset
walk's larger buffers could not all stay in place in the full spine, and
legalization moved place10430 by 153 um and place10435 by 212 um (from
(3,143.52, 1,421.28) to (3,143.52, 1,632.96)), away from their loads. r15a,
whose reset tree kept its placement sizes, passed recovery and removal in
every mode at every corner (capture +3.37 ns slow). The top's ECO now keeps
the reset tree's sizes (run r18b).

Sign-off of r18
===============

The flow's own top, finished and streamed, and the whole sign-off run in
all four modes at the slow, typical and fast corners (signoff 1.6d, 12
cores, with --record). Verdict SIGNOFF FAIL: 20 checks pass, among them
routing (no router violation), antenna, ir, power, gatesim, crossings,
grid, macros, levels and goals; mutants stays open at 25 of 30.

===========  =================================================================
Check        Misses
===========  =================================================================
slack        recovery -4.215 ns (24 endpoints) and setup -1.412 ns (46
             endpoints, the tracker's energy datapath) at the slow corner
electrical   slew 69 pins at the slow corner (worst the reset buffers above,
             5.47 ns), capacitance 6 pins (a wire buffer at 691.7 fF, the
             Hadamard buffer's A_DOUT[19] at 96.1 fF against 64), fanout 16
             on the report FIFO's output clock buffer
clocks       port skew 0.507 ns against 0.5 ns on one slice register; clock
             slew 181.7 ps against 150 ps at the typical corner on three
             lockup latch gates
structure    ten Hadamard buffer output nets with two drivers and ten
             buffers with no driver, made by the ECO's table pin buffers
constrained  the ten registers behind those nets are unconstrained
equiv, rtl   30 and 313 registers differ, behind the same nets
drc          4 M2.b at slice 0's port edge (866, 1,178 um); nothing else
lvs          9 shorts, each joining slice ports at a port edge
===========  =================================================================

Figures: 104,449 timed endpoints, 1,056,260 um2 of cells, 165.3 mW, 4.69 m
of wire, hold +0.048 ns; static IR 0.43% on VSS and 0.46% on VDD against
1.2%.

The DRC and LVS faults at the port edges: the slice's abstract leaves
Metal2 open for 2 um below the port edge, while the pins are 0.72 um deep.
The top's router runs short jogs 1.16 to 1.36 um inside the edge, under
neighbouring pins, where the slice's own wiring lands its Via2 pads, and
so shorts two ports or passes 0.175 um from a pad. A change to the
abstract that obstructs Metal2 up to the pins and between them, and
Metal4 whole, was written and checked only as far as its LEF (the top has
not been routed with it).

r18b: the ECO again
===================

The ECO stage again on r18's routed top, with the fixes above (reset tree
sizes kept, macro outputs split, lockup latch gates under 200 ps, setup
repaired in the second round), a development run beside the sign-off of
r18, 49 minutes.

- Repair: repair_design 32 buffers on 94 nets, 2 table pin and 35
  load-split buffers, 3 clock pin buffers; setup on 118 endpoints; hold on
  245 endpoints with 222 buffers. 404 cells changed, 834 nets rerouted from
  4,205 violations to 0.
- Extracted again: setup -0.501 ns slow, hold -0.019 ns fast. Second
  round: 5 buffers on 101 nets, setup on 67 endpoints, 53 hold buffers; 102
  cells, 212 nets rerouted to 0 violations; one antenna net left after
  three antenna rounds.
- Finish, extracted: setup -0.490 ns (TNS -1.99) slow, hold +0.058 ns slow
  and +0.043 ns fast.

Sign-off of r18b, checks run alone (slack, electrical, clocks, structure,
constrained, antenna; no sign-off): structure, constrained and clocks pass
(port skew and clock slew within their limits); slack misses only
setup at the slow corner, -0.490 ns on 8 endpoints (the tracker's energy
datapath) in func, capture and mbist, and every hold check passes;
electrical 16 slew, 4 capacitance and one fanout pin (the report FIFO's
output clock buffer at 16); antenna one net, tap_trst_n at its port buffer
(ratio 1,115 against 200). In a second run of equiv and rtl alone, both
pass on r18b.

r19 (stopped)
=============

r18 with the right-edge ports above the PN table only: the tree stage's
legalization failed on two report FIFO registers (DPL-0036), since the
corner then held the ports' logic again. The ports keep the spine's whole
height.

Project checks on r18
=====================

``make signoff-checks`` on run r18's final databases and netlists, run
beside the sign-off (the three parts of ``make signoff`` ran separately:
the slice's sign-off passed again, SIGNOFF PASS with 28 checks):

=================  ====  ====================================================
Check              Ver.  Figure
=================  ====  ====================================================
check-size         fail  30,919 top logic cells over the ceiling of 28,000
floorplans         pass  slice and top
check-xprop        pass  158,800 checks over 400 cycles
check-scan, -top   pass  16 chains of 1,392 to 1,394 flops, 5,588 edges a
                         phase
check-mbist        fail  19 of 20 SRAMs pass; the Hadamard buffer fails, whose
                         read data the ECO's table pin buffers cut (the
                         structure miss above)
check-holdbuf      pass  slice 4.02%, top 4.90%
check-skew-top     fail  clk_core 0.980 ns, shift phase 2 0.980 ns, crossing
                         pairs 0.512 ns (r18b: 0.806, 0.791 and 0.287 ns)
check-flat-timing  fail  func and mbist: setup -4.215 ns slow, hold +0.048 ns
                         fast; shift and capture sessions stopped with Error
                         2204 (get_property on NULL) after listing the
                         unconstrained Hadamard BIST registers
check-ir-shift     pass  top 0.432% on VDD and 0.373% on VSS at 1.25 times
                         shift power (159.9 mW), against a share of 1.2%
=================  ====  ====================================================

MBIST and flat timing were not run on r18b.
