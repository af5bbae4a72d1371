===============================================
r12: top clock tree on the routed slice's views
===============================================

The top's tree was built again with the builder's latency balancing on, now
that the slice views come from the routed slice. Each slice clock pin then
carries the slice's own insertion delay (1.40 to 1.90 ns at the slow corner)
and the input capacitance of its root buffer, not the 7 pF of an unbuffered
net. Four faults were found and fixed on the way.

1. The tracker's ring gates sat behind the datapath's gate. That branch was
   the deepest of clk_core (5.6 ns with no delay buffer in it), and the
   builder padded every other branch to it (clk_core registers 5.4 to
   6.5 ns). The ring's gates now take clk with the datapath enable in their
   own enable, which clocks the same edges (RTL commit 958a328).
2. The builder's balance left clk_core's registers spread over 1.1 ns and
   the slices' registers early. A pass of its own (clock_balance.tcl) times
   the built tree and pads early subtrees, as high up as they stay early,
   into a 0.68 ns window below the latest sink, each slice counted from its
   pin plus its min and max insertion.
3. Buffer removal at the floorplan deleted the kit buffers whose pins the
   mode SDCs name (shift select, BIST enable, shift phases), so the shift
   SDC created no phase clocks and case analysis fell on nothing. Kept as
   dont-touch, they left the scan enable unbuffered (380 ns of slew). Each
   now drives one new buffer.
4. The TopMetal straps stopped at the inner ring, so the outer rail's
   collector met its straps only at the ring corners (a shift-power drop of
   4.07% on VSS at the placed top). The straps now run to the die edge.

The following table gives the tree before and after, from the stage's own
reports (placement parasitics, one corner a session for the slack rows).

==========================================  ============  ============
Figure                                      before        after
==========================================  ============  ============
clk_core sinks, slow, slices included       4.77-6.48 ns  4.54-5.36 ns
Builder's delay buffers                     426           341
Padding buffers (balance pass)              --            26
clk_cfg mid arrival minus clk_core's        --            -0.034 ns
Setup, slow, after repair                   -2.42 ns      -1.07 ns
Hold, slow / fast, after repair             --            +0.06 / -0.008 ns
Hold buffers                                2,844         1,864 (3.10%)
==========================================  ============  ============

The remaining setup misses (184 endpoints at the slow corner) run from the
peak search to the report stage and inside the tracker's datapath. The worst
loses 3.5 ns to a chain of 1x buffers that placement built on the report
stage's select, eight loads a stage, and 0.7 ns to clock skew under the 5%
derates on about 4.5 ns of insertion. The routing stage resizes every such
fanout buffer with four loads or more to the 4x size before global routing.
The multi-corner session of the stage itself printed -1.6 ns of slow-corner
hold, which the one-corner session does not show; that figure comes from
the corners mixing and is not a miss.
