==================================================
r34: closing ECO with buffers in free sites
==================================================

Run r34 continues run r33's build on commit db392e9. Only the top's
closing ECO changed (flow/scripts/eco_close.tcl), so the content stamps
redid that stage and kept every earlier one, the slice's among them. The
finish stage's inputs came out the same as the run's first pass of the
new stage, and were not redone: the closing ECO ran twice, once on the
working tree and once on the commit, and wrote the same database both
times. The top's sign-off and every project check on the final databases
then ran as ``make signoff`` runs them, with the slice's sign-off of run
r33 standing, since nothing of the slice changed.

Cause
=====

Run r33's top failed sign-off on one setup path and one SRAM output (run
record r33, Final top). The path runs from the AXI read address to
u_config/u_axi/axi_rdata[15] through five gates of drive 1 or 2 that each
drive 64 to 138 fF of wire, from the AXI ports at the spine's east end to
the configuration registers 500 um west of them. The last ECO round had
resized the worst of them, u_config/_1139_; legalization moved the larger
cell more than 30 um, since the rows at the spine's east end are full, and
the round's undo put the small one back. The Hadamard buffer's A_DOUT[17]
drove two loads 81 and 218 um away, 64.46 fF against its 64 fF.

Fix
===

The closing ECO now finds free sites itself: it indexes the rows' used
spans and, for each new cell, takes the nearest gap wide enough within
100 um, marking it used. Into such sites it puts:

- a buffer (8x over 100 fF, else 4x) for each weak gate on a path within
  0.05 ns of failing, with an edge of 0.4 ns or more and a wire reaching
  more than 100 um; it takes all the gate's loads and their diodes;
- a 4x buffer for each SRAM output within 10% of its Liberty
  max_capacitance; it takes the loads more than 20 um from the pin.

The stage's log lists each one:

.. code-block:: text

   weak drivers on paths within 0.05 ns, reaching over 100.0 um: 5
   SRAM outputs within 10% of their limit: 1
   sg13g2_buf_8 at (3341.76, 1443.96), 91.7 um from its mark: u_config/_1139_/Y (sg13g2_nor2_1) drives 138.0 fF over 568 um, 1.750 ns
   sg13g2_buf_4 at (2852.16, 1459.08), 3.8 um from its mark: u_config/_1207_/Y (sg13g2_nand3_1) drives 71.2 fF over 119 um, 1.112 ns
   sg13g2_buf_4 at (2743.68, 1432.62), 2.4 um from its mark: u_config/_1340_/Y (sg13g2_inv_1) drives 72.4 fF over 164 um, 0.458 ns
   sg13g2_buf_4 at (2771.04, 1292.76), 5.9 um from its mark: u_config/_1341_/Y (sg13g2_nor2b_1) drives 63.8 fF over 252 um, 0.839 ns
   sg13g2_buf_8 at (2808.96, 1515.78), 6.9 um from its mark: u_config/_1387_/Y (sg13g2_a21oi_1) drives 127.9 fF over 501 um, 1.641 ns
   sg13g2_buf_4 at (1387.68, 1580.04), 15.7 um from its mark: u_tracker/u_hadamard/u_buffer/g_64x64.u_macro/A_DOUT[17] at 64.46 fF of 64 fF, 2 loads beyond 20 um
   buffers added in free sites: 6
   eco moves, pass 1: 0 of 7 changed cells over their limit, the largest move 0.0 um

Legalization moved none of them. The first buffer stands 91.7 um from
_1139_, towards its loads, since the rows beside the driver have no gap.
Fourteen nets were rerouted, with no violation left after the router's
passes. The stage's own extraction reads:

.. code-block:: text

   eco_close, after
   slow setup wns   0.102 tns     0.000  hold wns   0.037 tns     0.000
   fast setup wns   1.765 tns     0.000  hold wns   0.020 tns     0.000
   worst SRAM output u_sequencer/u_pn_table/g_512x32.u_macro/A_DOUT[22]: 57.5 fF of 64 fF

against -0.256 ns and 64.46 fF on the same database before the stage.

Results
=======

The top's sign-off (``signoff run signoff/srch_top.toml -j 8``, as ``make
top-signoff`` runs it) ends in SIGNOFF OPEN: 29 groups pass, and mutants
stay open on their 'tool:' pending row alone (24 of 30, as in run r32).

==========================  ========================  ========================
Figure                      r33 final top             r34 final top
==========================  ========================  ========================
Sign-off                    FAIL (slack, electrical)  OPEN (mutants' 'tool:'
                                                      row alone)
Setup, slow corner          -0.228 ns                 +0.102 ns, PN table
                                                      A_DOUT[9] to pn_data[9]
Hold, fast corner           +0.021 ns                 +0.020 ns
Worst SRAM output load      64.46 fF of 64            57.48 fF of 64
Slew                        0 pins over               0 pins over
DRC, LVS                    0 markers, clean          0 markers, clean
IR drop (VDD, VSS)          0.465%, 0.427%            0.465%, 0.427%
Cell area                   1,003,116 um2             1,003,222 um2
Power (workload, typical)   158.73 mW                 158.73 mW
Flat timing check           FAIL, -0.228 ns           PASS, setup +0.102 ns,
                                                      hold +0.008 ns (728 s)
==========================  ========================  ========================

The project checks on the final databases ran as ``make signoff`` runs
them (the MBIST simulation beside the top's sign-off, the other checks in
one lane once its build had ended, flat timing after the sign-off):

=======================  ======================================================
Check                    r34 final top
=======================  ======================================================
flat timing              PASS, 8 runs, setup +0.102 ns (func slow), hold
                         +0.008 ns (func fast)
antenna, top stream      PASS, 40 markers of 200 to 202 on Metal2 to
                         TopMetal2, within 220 (2,243 s of KLayout time)
antenna, slice stream    PASS, 10 markers of 200.4 on one SRAM input
TopMetal, top stream     PASS, no marker, TM2.bR and its unshielded form
                         included
MBIST simulation         PASS, 20 SRAMs, 14 aborts, build 2,707 s, run 4,102 s
skew (top)               FAIL, shift clk_shift3 1.001 ns and clk_core against
                         clk_cfg +0.497 ns; release 1.2 read every
                         phase within 0.8 ns and -0.411 ns on the pairs
other checks             PASS: size, both floorplans, four-state run, scan at
                         both levels, hold buffers, IR in shift, proofs
=======================  ======================================================

The top's skew check misses on a shift phase that release 1.2 met, and
on the crossing pairs by more than release 1.2's miss; signoff/pending
listed neither figure (run record r36 takes this up). The layout pictures in runs/img were drawn from these
streams (``make layout-pictures``).
