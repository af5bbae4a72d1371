========================================
r01: lane count from the first synthesis
========================================

The slice was synthesized with the flow's settings (hierarchical, ABC_AREA,
buffers removed) at three lane counts, to set LANES to the value whose slice
comes nearest the 17,000-cell estimate. The following table gives the cell
counts of the synthesized netlists, with buffers and ties counted apart.

=====  ===========  ==========================
LANES  All cells    Without buffers and ties
=====  ===========  ==========================
12     24,837       23,704
16     29,388       28,068
20     33,284       31,747
=====  ===========  ==========================

No lane count reaches the estimate, and 12 comes nearest, so LANES is 12. A
segment then takes 86 passes of 544 cycles, 46,784 cycles of the 49,152. A
lane costs about 1,100 cells and each accumulate unit with its squarer about
3,600. A plain Yosys mapping without the flow's delay script gave 17,972 cells
at 12 lanes, which shows how much of the excess comes from mapping for the
8.477 ns period.
