========================================
r06: south half held at the channel exit
========================================

At 12 lanes the slice's global route overflowed in 890 cells, 13 of them in
the centre channel. The congestion map and the cell positions showed four of
the six south lanes placed north of the table bar: the placer had pulled the
south repeater and pass-context registers towards the port registers, and
115 nets crossed the bar.

The 58 south repeater and pass-context registers are now held at the
channel's south exit during global placement, and the channel setting is 39.5
um, which stays under the 40 um limit after snapping. All south lanes then sit
south of the bar. A placement region for the whole south half was tried first
and dropped (wire length +19%, slack -2.7 ns). The following table gives the
figures before and after.

=========================  ==========  =========
Figure                     Before      After
=========================  ==========  =========
Nets across the bar        115         96
Overflowing cells          890         0
In the centre channel      13          0
Placed WNS                 -1.82 ns    +0.34 ns
WNS at global route        -2.15 ns    -0.16 ns
=========================  ==========  =========

The slack also reflects the reset register at the slice port (r04). The bar
still carries 96 nets against the plan's 60, and the channel is close to full
on its vertical layers, which leaves little margin for detailed routing.
