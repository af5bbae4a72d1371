==================================================
r33: antenna diodes at block and SRAM edges, ring
==================================================

Run r33 builds both levels from an empty build/ folder with ``make signoff
SIGNOFF_CORES=8`` in the main working tree, started on commit 3f78971. The
top's floorplan and grid stages ran on commit 7937b0b, and every later
stage's inputs are those of commit fdb4e00. The content stamps would redo
nothing on that commit. The run adds antenna diodes where OpenROAD's
``check_antennas`` cannot see the gates, and moves the two TopMetal2 sides
of the top's collector ring 5 um apart.

Cause
=====

A strict form of the kit's antenna deck on release 1.2's streamed top
(commit 8b61a57) read cumulative ratios up to 833 against 200 on 14 nets,
all of them top wires on Metal3 into slice inputs, for example
g_slice[3].u_slice/bc_data[14]. The slice abstract carries no antenna
values, so the top's router and ``check_antennas`` saw no gate at the end
of these wires. The slice had one diode beside each input pin, and the
strict deck counts a diode only from the layer that joins it, so a gate
that the route joined below the diode's layer saw the top's metal
unprotected. SRAM inputs are the same case on a
smaller scale, since the macro's own wire takes up to 41% of the limit.

The kit's DRC runner with its recommended rules found TM2.bR at the two
collector sides. They were 8 um wide and 2 um apart along the die's whole
width, where the rule asks for 5.0 um beside a line wider than 5 um over a
run of more than 50 um. Sign-off's DRC does not run recommended rules.

Fix
===

``flow/scripts/diodes.tcl`` places an ``sg13g2_antennanp`` before the
global route beside each slice input pin and each gate that the input
drives, and beside each SRAM input, in the slice. At the top it places one
beside each slice input and each SRAM input, in addition to the existing
diodes at top ports and at gates driven by slices. The global-route logs
give the counts.

.. code-block:: text

   srch_slice: antenna diodes: 68 at ports, 68 at gates driven by ports, 1128 at SRAM inputs
   srch_top:   antenna diodes: 99 at ports, 200 at gates driven by slices, 272 at slice inputs, 610 at SRAM inputs

The collector sides are now 6.5 um wide and 5.0 um apart, which keeps the
ring's footprint (18 um from the core edge outwards). The taps move with
them: VDD spans 3.68 to 10.18 um in the south and 2832.38 to 2838.88 um in
the north, and VSS spans 15.18 to 21.68 um and 2820.88 to 2827.38 um.

Two project checks read the stream (checks document, Sections 2.9 and
2.10). The antenna check makes the strict deck at run time, and the
TopMetal check runs the kit's TopMetal tables with the recommended rules.
Both fail on their generated bad inputs (``make check-faults-final``).

Results
=======

The slice's sign-off passes. Its figures replace the slice's rows in runs/signoff.csv,
where the top's rows are still release 1.2's. The antenna checks below ran by hand on the
final slice stream and on a stream of the top's routed database
(routed.odb, written to DEF and streamed with the flow's own
``stream_gds.py``), before the top's ECO rounds.

===========================  =========================  ==========================
Figure                       Release 1.2 (r32)          r33
===========================  =========================  ==========================
Slice sign-off               PASS, setup +0.116 ns,     PASS, setup +0.327 ns,
                             hold +0.063 ns             hold +0.076 ns
Slice cell area              488,919 um2                495,255 um2
Slice IR drop                0.178%                     0.181%
Slice strict antenna ratio   not run                    200.4 at most, 10 markers
                                                        on one net (PASS)
Top strict antenna ratio     833 on 14 nets             202 at most, 40 markers
                                                        (routed database, PASS)
Top TM2.bR                   2 markers                  0 (routed database, PASS)
===========================  =========================  ==========================

The release 1.2 figures for the antenna ratio and TM2.bR come from checks
of that release's stream made outside this run, before the project had
checks of its own for them.

The slice's ten markers all lie on one net, the A_WEN input of
u_south/u_table_even's SRAM. Its Metal3 trunk of about 97 um joins the
diode only through a Metal4 jumper, so the strict deck reads 200.4 up to
Metal3 and keeps that sum on the layers above. The top's 40 markers read
200 to 202 on Metal2 to TopMetal2. Every marker stays within the 220 that
may stand, and each is listed in the check's summary. The top's strict run
took 1,778 s of KLayout time (29 min 38 s in all) and 3.5 GB, and the
slice's 647 s and 1.7 GB.

The top's detailed route read -1.042 ns of setup at the slow corner
(release 1.2: -0.634 ns) and the first ECO round's result -0.373 ns. The
last round ended at -0.256 ns on one endpoint, with hold at +0.037 ns slow
and -0.002 ns fast, and the closing ECO found no far buffer to move and
ended at -0.254 ns, hold +0.021 ns (its own extracted view). A read of the
final database at the slow corner gives that path:

.. code-block:: text

   Startpoint: axi_araddr[8] (input port clocked by clk_cfg)
   Endpoint: u_config/u_axi/axi_rdata[15]$_DFFE_PN0P_
     2    0.138    1.748    1.414   15.589 ^ u_config/_1139_/Y (sg13g2_nor2_1)
     8    0.070    1.111    1.477   17.066 v u_config/_1207_/Y (sg13g2_nand3_1)
     1    0.128    1.641    1.283   20.700 ^ u_config/_1387_/Y (sg13g2_a21oi_1)
                                    -0.254   slack (VIOLATED)

The last round resized u_config/_1139_, legalization moved it beyond its
limit in the full rows at the spine's east end, and the round's undo put
the NOR2 of drive 1 back, which then drives 138 fF over 568 um. The closing
ECO of this run moved only buffers, so it left the path. Run r34 mends it.

Final top
=========

The top's sign-off on the final databases fails (SIGNOFF FAIL: 27 groups
passed; failed slack and electrical; mutants open on its 'tool:' row):

- setup at the slow corner, -0.228 ns on the path above, in the modes
  func, capture and mbist, one endpoint;
- capacitance at the slow corner, 64.46 fF against 64 fF on the Hadamard
  buffer's A_DOUT[17], whose two loads lie 81 and 218 um away.

Every other group passes, among them DRC (0 markers), LVS, IR drop
(0.46% VDD, 0.43% VSS), hold (+0.021 ns at the fast corner) and the
bench. The project checks on the final databases give:

=======================  ======================================================
Check                    r33 final top
=======================  ======================================================
flat timing              FAIL, setup -0.228 ns in func, capture and mbist slow
                         (the same path); hold +0.008 ns
skew (top)               FAIL, shift clk_shift3 1.001 ns and clk_core against
                         clk_cfg +0.497 ns; release 1.2 read every
                         phase within 0.8 ns and -0.411 ns on the pairs
MBIST simulation         PASS, 20 SRAMs, 14 aborts
other checks             PASS: size, both floorplans, four-state run, scan at
                         both levels, hold buffers, IR in shift, proofs
antenna (strict deck)    PASS, 40 markers of 200 to 202 (run by hand)
TopMetal                 PASS, no marker (run by hand, 142 s)
=======================  ======================================================

The run's ``make signoff`` had started on commit 3f78971, before the
antenna and TopMetal checks joined it, so those two ran by hand on
build/srch_top/final.gds with the scripts of commit fdb4e00
(flow/scripts/check_antenna.py and check_topmetal.py, as
``make check-antenna-top`` and ``make check-topmetal-top`` call them).
