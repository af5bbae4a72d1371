==========================================
r09: first clock tree of the top (stopped)
==========================================

The top's clock-tree stage was run once from the placed top and stopped after
385 s, during setup repair, because clk_core's spread made repair chase the
tree. No database was saved. The figures below come from a copy taken before
repair, at the slow corner.

==========================================  ==============  ==========
Figure                                      Measured        Limit
==========================================  ==============  ==========
clk_core skew, top registers                4.20 ns         0.8 ns
clk_core skew, slice registers included     5.50 ns         0.8 ns
clk_cfg skew                                0.57 ns         0.8 ns
clk_core to clk_cfg, mid-range arrivals     0.009 ns        0.3 ns
clk_core to clk_cfg, worst register pair    2.40 ns         0.3 ns
Setup WNS before repair, slow               -2.559 ns       0
Hold WNS before repair, fast                -1.593 ns       0
==========================================  ==============  ==========

Two tool behaviours set the result. Given the group-clock mux outputs as its
roots, the tree builder left the nets behind the clock gates unbuffered (up
to 15.9 ns of latency), so the roots are taken from the SDC clocks instead.
With its own latency balancing on, it added 1,388 delay buffers and pushed
clk_core to 11 to 21 ns, because the slice views give each slice clock pin
7 pF on a leaf net shared with clock gates. With balancing off, the gated
branches are left unbalanced, which is the spread in the table. The slice
pins now sit on their own buffers, and clk_cfg's root is padded to clk_core's
mid-range arrival.

The next run must balance the gated branches (by padding, or with the slice
pins held out of the balancing) and read slice views that carry the slice's
own tree, since the current views are written from the placed slice with zero
clock insertion. The shift-mode skew check stopped on its SDC (STA-0374,
empty pin list at line 8) and has no figure.
