===================================================
r32: release 1.2 built in one piece, a closing ECO
===================================================

Run r32 builds release 1.2 from an empty build/ folder: ``make signoff
SIGNOFF_CORES=8`` in a clean clone of commit a85655d, on this machine's 15
cores with the flow's pinned thread counts. The RTL, constraints and flow
are run r31's, whose build was lost before its top was streamed. The
first top sign-off failed on a short and a setup miss that the last ECO
round had left (below). A closing ECO stage was added for them (commit
a9a2d01), and ``make signoff`` ran again in the same folder on that
commit, where the content stamps kept every stage up to the last round.
That commit also holds the boundary run's new cases for RR-10 and RR-12,
so the second run's bench and gate-level runs include them.

New bench cases
===============

The boundary run gained three cases before the second run. Two request
MBIST inside a running sweep and hold it for a whole test; the third
requests it 60 cycles into pass 3 and aborts it by BYPASS 200 cycles
later, before the pass boundary. In each, no report of the abandoned dwell
may leave 40 cycles after the request, and the next whole segment must
start the next dwell number (RR-10). A fourth case realigns 28 cycles
before the latest end of a sweep that specification, Section 3 allows,
and checks the next dwell whole and in order (RR-12). In hand builds of
the bench at 12 and 20 lanes on commit 39862b9's RTL, the aborted case
failed with these lines at 12 lanes (offset 4 and 480 reports at 20):

.. code-block:: text

   ERROR 11125722 ns slot 0: search report of offset 3 from dwell 5, which an MBIST stop abandoned
   ERROR 11927953 ns slot 0: MBIST 60 cycles into pass 3, aborted 200 cycles later: 488 search reports from 40 cycles after the request to segment 2's end

There the stop ended while the sweep was still in pass 3, and the sweep
ran on to its end. The two whole-test cases and the RR-12 case passed on
that RTL as well, so they do not show the old failures. On commit a85655d's
RTL the whole boundary run passes at 12 and 20 lanes. The cases add 0.82 ms
of simulated time to the run (12.34 to 13.16 ms at 12 lanes).

Build
=====

Times from the two runs' logs (UTC, 28 and 29 December). Hand builds of
the bench ran beside the first run for its first 80 minutes, and the CI
run of commit e32a9fb beside the second run's start.

=============================================  ==========  ===========
Step                                           end         wall time
=============================================  ==========  ===========
first run start, slice synthesis               23:41:55    --
slice: synthesis to GDS and timing views       00:25       43 min
slice sign-off                                 00:57       32 min
top: synthesis to detailed route               01:17       52 min
top: ECO and last ECO round                    02:05       48 min
top: finish and GDS, sign-off start            02:06       --
first run stopped in the top's sign-off        02:44       --
second run start, closing ECO                  02:54       --
top: closing ECO, finish and GDS               03:07       13 min
slice sign-off, second run                     03:21       27 min
top sign-off                                   04:45       84 min
flat timing                                    04:53       8 min
=============================================  ==========  ===========

The stage times (runtime.txt), in seconds. Slice: synthesis 21,
placement 90, clock tree 72, global route 69, detailed route 1,209, ECO
1,074, finish 37. Top: synthesis 32, placement 157, clock tree 244, global
route 232, detailed route 1,958, ECO 2,221, last round 1,095, finish 79.
With only hand builds of the bench beside it, the slice's detailed route and ECO took
about half of run r31's times (2,501 s and 2,519 s).

Slice sign-off
==============

SIGNOFF PASS, 29 checks, in the first run, with the figures of run r31:
setup +0.116 ns at the slow corner and hold +0.063 ns at the fast one in
all four modes, mutants 26 of 30 (control 17 of 20), coverage 99.40% lines
and 97.41% branches, IR 0.178% (VDD) at 32.4 mW, DRC 0, LVS clean, cell
area 488,919 um2. The bench's runs took 41.4 s (rtl_simulation_s) beside
the top's detailed route. The second run's slice sign-off,
on commit a9a2d01 with the new bench cases, gave SIGNOFF PASS again with
the same figures.

First top sign-off
==================

The ECO's view after detailed route read setup -0.634 ns (TNS -15.8 ns)
and hold -0.169 ns at the slow corner and hold -0.109 ns at the fast one.
The last round started from -1.183 ns, since the ECO's second round had
added 193 hold buffers, and its three passes ended at -0.114 ns in the
finish's view. The top's sign-off then failed on these lines, and was
stopped in its DRC runs:

.. code-block:: text

   FAIL  grid         5 of 7 items passed, 130 s
           fail connected/VSS: 20 pins and shapes are cut off: u_tracker/u_datapath/_4280_/VSS, u_test/u_mbist/mbist_stop$_DFFE_PN0P_/VSS, ...
   FAIL  slack        75 of 78 items passed, 361 s
           fail setup/func/slow_1p08V_125C: -0.11423 ns (at least 0), u_tracker/g_status[4].position[1]$_SDFF_PP0_/Q to u_tracker/pn_addr[7]$_DFFE_PN0P_/D; 3 of 17878 endpoints miss, by 0.1948 ns in all
   FAIL  routing      5 of 6 items passed, 1241 s
           fail shorts: 1 shorts: VDD to VSS on Metal1 at 481.680 1538.460 um
   FAIL  lvs          12 of 13 items passed, 1456 s
   ERROR ir           0 of 2 items passed, 1676 s

The two cells cut off from the grid are the two that the last round
undid after legalization had moved them too far (``eco undo:
u_test/u_mbist/mbist_stop$_DFFE_PN0P_ back to sg13g2_sdfrbpq_1 at its
place``). The undo restores a cell's master and place but not its
orientation, so each sat in its old row with the orientation of the row
it had been moved to, and its rails were flipped. The setup miss was the
same in func, capture and mbist: the finger-select gate u_tracker/_1642_
(sg13g2_a21oi_2) drove 124 fF of wire to its one load, a 16x buffer 409 um
away, with a 0.82 ns edge. The last round's single-load pull takes only
1x drivers, and its resizing of the path's register was undone with the
far moves. Every other check up to IR passed, among them bench (14 of
14), equivalence, crossings, electrical and the 50 clock items.

Closing ECO
===========

The new stage (flow/scripts/eco_close.tcl) runs on the last round's
database. It gives each cell the orientation of its row, moves a buffer
beside its driver where a path within 0.05 ns has an edge of 0.4 ns or
more into a single buffer load over 20 um away, and legalizes and reroutes
the changed cells with the ECO rounds' procedures. Nothing is added or
resized. It fails if any cell is still against its row afterwards. On the
first run's database it flipped the two cells, moved place10024 (409 um)
and place9711 (187 um), and rerouted 13 nets with no router violation.
Its own extracted view, before and after:

===========================  ==========  ==========
Figure                       before      after
===========================  ==========  ==========
setup, slow corner (func)    -0.114 ns   +0.073 ns
setup TNS, slow corner       -0.195 ns   0
hold, slow corner            +0.034 ns   +0.034 ns
hold, fast corner            +0.023 ns   +0.023 ns
cells against their row      2           0
===========================  ==========  ==========

The undo in flow/scripts/eco_top.tcl still drops the orientation. It is
not changed, since it is an input of the stages before the closing ECO,
and this stage mends what it leaves.

Top sign-off
============

The second run's top sign-off ended in SIGNOFF OPEN, 29 checks passed and
the mutant bar open on its 'tool:' row:

.. code-block:: text

   PASS  slack        78 of 78 items passed, 478 s
   PASS  gatesim      18 of 18 items passed, 4545 s
   OPEN  mutants      1 of 2 items passed, 4861 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
   SIGNOFF OPEN srch_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The following table gives its figures beside release 1.1's top (run r27)
and the first sign-off of this run.

=========================  ============  =============  ============
Figure                     release 1.1   r32, first     r32, second
=========================  ============  =============  ============
setup, slow corner         +0.135 ns     -0.114 ns      +0.073 ns
hold, fast corner          +0.021 ns     +0.023 ns      +0.023 ns
BIST enable                held          timed          timed
grid, routing, LVS, IR     pass          fail (short)   pass
DRC                        0             not run        0
cell area                  999,522 um2   --             996,038 um2
logic cells                30,919        --             31,007
power (workload)           --            --             158.4 mW
IR, VDD and VSS            --            --             0.418% and 0.380%
coverage, lines/branches   --            --             99.39%, 98.24%
mutants, all               25 of 30      --             24 of 30
=========================  ============  =============  ============

The setup figure is the same in func, capture and mbist, on the path
through the moved buffer place10024; shift reads +1.400 ns. Hold is
+0.023 ns at the fast corner in every mode. The bench's 14 runs took 77 s
beside the lane checks and the MBIST build, and the gate-level runs, the
new boundary cases among them, passed on the final netlist. The mutants
are the six survivors that the pending row gives, each with its proof.

Project checks
==============

``make signoff`` ran the project's checks on the final databases and
netlists in its two lanes beside the top's sign-off, and flat timing after
it. The hold-buffer, skew, shift IR and proof checks were also started by
make targets beside the lane, on the same databases, so that they would end
before this record. At the time of writing these had ended:

.. code-block:: text

   SIZE PASS  every level within its ceiling
   XPROP PASS  158800 checks over 400 cycles
   SCAN PASS  srch_slice: 4 chains of 857 to 858 flops
   SCAN PASS  srch_top: 16 chains of 1391 to 1393 flops
   HOLDBUF PASS  hold buffers take 4.10 % of the cell area
   HOLDBUF PASS  hold buffers take 6.34 % of the cell area
   SKEW PASS  srch_slice: every domain and phase within 0.8 ns
   func   clk_core/clk_cfg 494 crossing paths, worst skew -0.411 ns (u_tracker/g_status[4].position[2]$_SDFF_PP0_/Q to u_config/u_axi/axi_rdata[2]$_DFFE_PN0P_/D), limit 0.30
   SKEW FAIL  clk_core against clk_cfg: -0.411 ns on u_tracker/g_status[4].position[2]$_SDFF_PP0_/Q to u_config/u_axi/axi_rdata[2]$_DFFE_PN0P_/D
   IR PASS  srch_slice and srch_top: every rail within its share at 1.25 times shift power
   MBIST PASS  20 SRAMs done without a fail bit after 14 aborted tests, A_BIST_EN rule kept, BIST entry after 1465 cycles, March C- in 5122 cycles, build 2462 s, run 4109 s
   FLAT PASS  8 runs; worst setup 0.073 ns (func slow), worst hold 0.023 ns (func fast); 503 s

Both floorplan checks passed with 0 failed items. Every clock domain of the
top is within 0.8 ns (clk_core 0.789 ns), but the clk_core to clk_cfg
crossing pairs miss their 0.3 ns bound. The ECO rounds' useful-skew and
balance buffers bring the tracker's gated status registers to about
5.47 ns, while clk_cfg's sinks sit at 4.96 to 5.14 ns. Release 1.1's top
read -0.260 ns there. The closing ECO moved no clock buffer. Sign-off's setup and hold pass on these
paths. The miss stands in signoff/pending and is not fixed in this run.
The shift IR check read 0.577% (VDD) and 0.497% (VSS) at the top at
151.77 mW against 1.5%, and the survivors' eight proofs passed with every
bad task failing (PROOFS PASS).

What failed or was not checked
==============================

- The top's mutant bar: 24 of 30 against 26, the six survivors that
  signoff/pending lists, each proved to change no output ('tool:' row).
- The bench's run time: the top's runs took 77 s and the slice's 41 s in
  sign-off beside other work, against 40 s.
- The top's skew check on the clk_core to clk_cfg crossing pairs, -0.411 ns
  against 0.3 ns.
- The undo in flow/scripts/eco_top.tcl still drops a cell's orientation;
  the closing ECO mends its result, and each cell is checked against its
  row there.
- RR-12's case does not fail on the RTL before the fix.
