============================================
r11: slice back end from the final placement
============================================

The slice signed off in r10 came from a placement before the last channel
widening. The whole back end was run again from the current placement
(1,669.92 x 1,156.68 um), with two changes to the ECO stage: a driver over
its capacitance limit gets a buffer that takes its loads, and every buffer
between a register's reset pin and the reset driver takes the 8x size. The
first ECO of this run left the capture mode's reset bypass 0.384 ns over its
3.39 ns bound at 780 registers; placement had buffered the reset nets as
chains of 1x and 2x buffers, 0.35 ns a stage:

::

   ^ fanout9206/X (sg13g2_buf_2)     0.659    1.148
   ^ place5917/X (sg13g2_buf_2)      0.605    1.753
   ...
   ^ place5910/X (sg13g2_buf_1)      0.347    3.482
   -0.3844   slack (VIOLATED)

The second ECO resized 557 reset buffers and repaired hold with a 0.08 ns
margin. The routed views for the top were written from its final database,
one corner a session. The following table gives the whole sign-off run of
each.

=======================================  ===========  =============  ========
Figure                                   first ECO    second ECO     Limit
=======================================  ===========  =============  ========
Setup, func and mbist, slow              +0.032 ns    +0.032 ns      0
Recovery, capture, slow (reset bypass)   -0.384 ns    -0.169 ns      0
Registers over the reset bound           780          208            0
Hold, fast, every mode                   -0.033 ns    -0.049 ns      0
Driver pins over 300 fF                  0            1 (320 fF)     0
Clock skew                               --           0.499 ns       0.8 ns
Clock insertion, slow                    --           1.63 ns        --
Power (workload)                         32.4 mW      32.4 mW        --
Static IR                                --           0.18%          0.4%
DRC, LVS, gate-level runs                --           0, pass, 14    clean
Mutants, all and control                 --           26/30, 16/20   26, 14
=======================================  ===========  =============  ========

What stays open is the one hold path (a scan path into the MBIST read
register), the 208 reset-bypass registers in capture mode and one register
output at 320 fF, each in the list of open items. A third ECO round would
change the slice's views, and with them the top's clock tree, which was
already built on these views, so it was not run. The first ECO's figures
are from a run whose database was replaced; its other figures were not kept.
