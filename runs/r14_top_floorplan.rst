=======================================
r14: top spine macros moved; top routed
=======================================

Diagnosis of r13
================

The r13 clock-tree database was routed globally again with the tree's
non-default rules taken off and three rip-up rounds, so that the router
reported its overflow and drew its map (build folder ``diag``, not part of
the flow)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          287192        138701           48.30%             1 /  5 / 565
   Metal3          363070        192358           52.98%             9 /  1 / 1419
   Metal4          346491        126653           36.55%             1 /  4 / 707
   Metal5          446700        154518           34.59%             7 /  0 / 1201
   Total          1443453        612230           42.41%            18 / 10 / 3892

Of the 3,892 overflow, 2,819 lay in global-routing cells with no tracks at
all: inside the spine SRAMs and the north slices, where nets had been
pushed through blockages. The SRAM row (segment buffers and PN table) stood
at the spine's centre, 4 um below the north slices, and the Hadamard buffer
stood in front of the north-west slice's ports. Counting the nets whose pins
span a vertical cut of the placed spine gave 258 at x = 600 um, 717 at
x = 1,200 um and 830 at x = 2,200 um: the peak words of all four slices
cross the centre to the report at the east end, under the SRAM row, which
took 191 of the spine's 484 um there.

.. image:: img/srch_top_congestion_r13.png

Floorplan trials
================

Each trial was placed and routed globally for three rounds, without the
clock tree:

=====================================================  ========  =======================================
Spine macros                                           Overflow  Where
=====================================================  ========  =======================================
r13: row at the centre, 4 um below the north slices    3,892     under the row and in the gap (tree in)
row at the west end along the south slices, over       1,866     through the row to the ports behind it
their ports, Hadamard buffer north-west
row at the west end, halfway up the spine              4,426     through the row, between logic above
                                                                 and below it
buffers west and PN table east along the south         99        spread, none in a blocked cell
slices, Hadamard buffer north, east of the west
slices' ports
=====================================================  ========  =======================================

The last is the floorplan now (``flow/scripts/top_floorplan.tcl``): each
macro stands against a slice edge, so logic lies on one side of it only,
and clear of the slices' ports, which sit in the middle of each slice edge;
the floorplan stops if a macro stands in front of a port. The report and
AXI pins on the east edge sit above the PN table. Placement density went
from 0.75 to 0.68. The floorplan check passes (16 chains of 1,392 to 1,394
flops).

The map below is the global route of the final floorplan after the clock
tree (section below), drawn by the route stage before its repair.

.. image:: img/srch_top_congestion.png

Clock tree
==========

clk_cfg is now padded to the mid arrival of the clk_core registers that
exchange data with it (and of the slices, with the slice's own mid
insertion), not to all of clk_core's: 16 pads of 4x buffers brought it from
2.96 ns to 5.10 ns against the partners' 4.94 to 5.31 ns. The skew check
measures the crossing pairs the same way (see the checks document, section
2.5).

Gaps between the slices
=======================

The first global route of the new floorplan after the clock tree overflowed
579 (Metal2 355, Metal4 206), all of it in the south gap between slices 0
and 1, where the test pins climb to the spine: the tree had put clk_test's
buffers there, and the rails' vias up to the TopMetal1 strap over the gap
left 4 and 5 of about 30 tracks in two of its five global-routing columns.
The gaps beside the spine now carry no rows, as the plan has them (plain
channels). The same route crashed in the router when rebuffer chains were
taken out after it (``GlobalRouter::removeNet``, signal 11); they now come
out before it (141 cells). Six dont-touch anchor buffers had no supply net in
the database, since global_connect skips dont-touch cells (ODB-0383); the
route stage now joins them.

Scan chains
===========

The first scan shift simulation of the top ever run (on the placed netlist,
with the routed slice) lost one bit in chains 7, 14 and 15 (790, 784 and 786
wrong bits, the first one step early). Those chains led phase 0 flops into
phase 1 and phase 3 logic: the phases overlap by half, so a later phase takes
the new bit, with no latch or through a latch that is already open. The
stitcher now lends a group's surplus to the next phase only (1,608, 1,034
and 847 flops), with one lockup latch a chain in phases 1 to 3, and stops on
any other crossing. The scan check searched only a group's own first chain
for its clock probe, which the borrowed flops now lead; it searches all.

Slice ECO
=========

Sign-off of the slice after the first ECO change of this run found four
misses, each from the ECO itself:

- hold repair had put a delay cell on the reset tree's trunk, 1.36 ns in
  front of 50 registers, and the capture mode's reset bypass missed by
  0.42 ns;
- one fast-corner hold path stayed at -0.028 ns after repair to a 0.13 ns
  margin, because rerouting moved a clock wire;
- one register output read 315 fF, under the limit in the ECO's own
  extraction;
- one antenna ratio of 308 remained after a single repair round.

The ECO now keeps the reset tree's nets out of hold repair, walks the tree
again after each repair, extracts the rerouted database and repairs hold and
capacitance (20% margin) once more, and runs up to three antenna rounds. The
second round found the hold path at -0.016 ns and fixed it with one buffer.
The slice's sign-off then passed every check but the three pending rows,
which it reported as no longer failing (setup +0.247 ns, hold +0.082 ns, in
all four modes at every corner), and the slice's figures went into
runs/signoff.csv.

Top clock tree and global route
===============================

The tree was built again on the new placement and the reworked slice views.
Its stage reports, at placement parasitics, hold buffers of 2,382 cells
(3.89% of the cell area). Timed one corner a session, the placed tree gave
setup -0.83 ns at the slow corner on 34 endpoints, most in the tracker's
datapath behind a chain of twelve 1x rebuffer cells (1.6 ns), and hold at
or above zero at both corners.

The global route stage took out 141 chained rebuffer cells, resized 4,835
fanout buffers to 4x, placed 299 diodes and took the tree's double-spacing
rule off 496 nets. Its route overflowed 39 in 34 cells, all by the report
FIFO and the east pins above the PN table::

   Metal2          288239        151477           52.55%
   ...
   Total          1459380        631371           43.26%             4 /  2 / 39

Its repair, with the shift select free but declared no path, inserted 485
hold buffers on scan paths. The diodes' legalization then failed on one
report register (DPL-0036); the cells were legalized with a wider
displacement and the design routed again, leaving 94 antenna nets for the
detailed route. The stage's own two-corner report after repair: setup
-1.150 ns (slow), hold +0.053 ns (slow) and -0.235 ns (fast); one corner a
session at placement parasitics: setup -0.79 ns on 45 endpoints (30 of them
from the configuration shadows to the tracker's datapath, 2 mm apart), hold
-0.026 ns (slow) and -0.049 ns (fast) on 3 and 8 endpoints.

The project's checks on this database, at placement parasitics:

=====================================  ===========  =========
Figure                                 Measured     Limit
=====================================  ===========  =========
clk_core skew, slice registers in      0.919 ns     0.8 ns
clk_cfg skew                           0.115 ns     0.8 ns
clk_core to clk_cfg, crossing pairs    0.381 ns     0.3 ns
shift phases 0 to 3                    0.646 to     0.8 ns
                                       1.012 ns
clk_test                               0.168 ns     0.8 ns
Hold buffers                           4.63%        10%
=====================================  ===========  =========

The balancing pass's 0.62 ns window is not reached: the tracker's
base_position registers sit below it, and phase 3 spans the peak search and
the configuration's synchronizers.

Detailed route
==============

The top's detailed route ran on 12 threads from the global-route database.
Its violations fell from 35,492 after the first round to 15,726, 14,930,
1,253, 494 after the ninth, 236 after the tenth and 77 after the
fourteenth; it had not converged when this record was
written, so the top has no ECO, final database, GDS or sign-off run from
this run.

Pictures
========

The placed top of this run, drawn as a placement density map by
flow/scripts/placed_picture.tcl (``make pictures``): the four slices 2x2,
the north pair mirrored, around the east-west spine, with the segment
buffers at its west end, the PN table at its east end and the Hadamard
buffer along the north slices.

.. image:: img/srch_top_placed.png

The signed-off slice of this run as streamed, drawn by KLayout
(flow/scripts/gds_picture.py, ``make layout-pictures``): its four tables in
a bar across the middle, the logic of the north and south halves above and
below it.

.. image:: img/srch_slice_layout.png
