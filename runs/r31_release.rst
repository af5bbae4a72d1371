=====================================
r31: release 1.2, a new top layout
=====================================

Run r31 builds release 1.2: the RTL with every fix of the design review's
Section 4, the bench cases that show them, and constraints that time the
BIST enable, laid out anew from synthesis at both levels, to be signed off
in all four modes. The functional ECO of runs r28 to r30 is not used. Its
make file, patches, design file and sign-off configuration stay in the
tree outside the build and run at commit 79e6039.

Changes since release 1.1
=========================

- RTL: the ECO's fix of RR-1 and RR-2 is part of the sources, with its
  A_BIST_EN rule monitors, and RR-3 to RR-8 and RR-10 are fixed in the
  RTL (design review, Section 4). The sequencer discards a halted sweep's results until the
  next segment is taken and flushes the peak units only then, takes no
  decision after a resync between a take and its decision, and keeps the
  dwell number through a core reset; STATUS is read from copies cleared by
  status_clear; the finger datapath forms the restart entry in the service
  cycle. No file of the slice changes.
- Bench: the boundary run ends with the realign cases of RR-3 to RR-5 and
  the STATUS reads of RR-8, and a ninth run, restarts, holds the cases of
  RR-6 and RR-7. The design's assertions are off until the resets are
  first asserted.
- Constraints: no mode holds the BIST enable by case analysis at either
  level, and the slice's bi_enable is budgeted like its other inputs
  (timing constraints, Section 3).
- Flow: ``make signoff`` builds and signs off the slice and the top and
  runs every project check on the top, the survivors' proofs among them.

New cases before the fixes
==========================

Each new case was first run in a hand build of the bench at 12 lanes on
commit 39862b9, which holds release 1.1's RTL with the ECO's fix and none
of the later ones. The boundary run failed with these lines:

.. code-block:: text

   ERROR 6422365 ns slot 0: STATUS read accepted 1 clk_core edges after rst_core_n fell: 00000000 00, expected 00000003 OKAY or 0 SLVERR
   ERROR 6439592 ns slot 0: STATUS read accepted 4 clk_core edges after rst_core_n fell: 00000000 00, expected 00000003 OKAY or 0 SLVERR
   ERROR 7717905 ns slot 0: OVERRUN 1 (00) after a realign 2 cycles after segment 0's last kept sample, expected 0
   ERROR 8114641 ns slot 0: realign 2 cycles after segment 0's last kept sample: 512 search reports of the abandoned dwell left 40 to 48804 cycles after it
   ERROR 9427265 ns slot 0: realign 1201 cycles into segment 0's sweep: 8 search reports of the abandoned dwell left 40 to 48804 cycles after it
   ERROR 9845730 ns slot 0: realign 8 cycles after the latest end of segment 0's sweep: 507 search reports and 0 drops of the dwell, expected 512

The STATUS reads at 2 and 3 edges failed like those at 1 and 4, and the
realigns 2,459 and 3,747 cycles into the sweep passed on that RTL. The
restarts run failed with these lines:

.. code-block:: text

   ERROR 1154559 ns slot 11348: finger 7: report 0 of candidate 16 missing before its restart
   ERROR 2711663 ns slot 22306: finger 5 sent no report
   BENCH FAIL: 2 errors

The restarts case places the load and the first sample after the stop in
cycle 0 of a tracker slot. That placement was found by running all twelve
slot phases of each case on that RTL: two of twelve failed for the move,
one of twelve for the refill, and the bench keeps one failing phase of
each. On the fixed RTL (commit a91259d) all nine runs pass in a hand build
at 12 lanes.

Build
=====

The build ran in a clean clone with an empty build/ folder, on this
machine's 15 cores and with the flow's pinned thread counts. The slice's
stages ran first, on commit ffb7b40 (the constraints of RR-9 and no RTL
change of the slice), while the RTL fixes and the bench cases were written
beside them, so the machine was loaded well beyond the build's own threads.
``make signoff SIGNOFF_CORES=8`` then started on commit a91259d in the same
folder, where the slice's stages were found up to date by their content
stamps and only the top was built. Times from its own log (UTC, 28
December):

=============================================  ==========  ===========
Step                                           end         wall time
=============================================  ==========  ===========
slice: synthesis to GDS and timing views       17:54:06    1 h 35 min
                                                           (5,693 s)
``make signoff`` start, top synthesis          18:24:48    --
top: synthesis to global route                 18:53:52    29 min
top: detailed route and antenna rounds         20:22:27    1 h 29 min
                                                           (5,317 s)
slice sign-off, second run (below)             20:04:02    58 min
                                                           (3,496 s)
=============================================  ==========  ===========

The top's stage times, in seconds: synthesis 66, placement 401, clock tree
646, global route 563, detailed route 5,317 (1,290 s in release 1.1). The
first ECO stage was still running at 21:10, 48 minutes after it started,
and the rest of ``make signoff`` had not run when this record was written.
Its verdict will name srch_slice, since the slice's first sign-off failed
(below).

The slice's stage times (runtime.txt), in seconds: synthesis 46, placement
176, clock tree 125, global route 149, detailed route 2,501, ECO 2,519,
finish 74. Against release 1.1's 1,184 s and 856 s, the detailed route and
the ECO took two to three times as long beside the other work.

Slice sign-off
==============

The slice's first sign-off in ``make signoff`` failed on gate-level
simulation alone, 0 of 14 items. In every run whose flops start at one, the
A_BIST_EN rule monitor in the RTL sequencer fired at 13 ns, before the
bench first asserts the resets:

.. code-block:: text

   [13000] %Error: srch_sequencer.sv:555: Assertion failed in srch_tb.dut.u_sequencer: PN table: access beside A_BIST_EN change

The slice's gate-level runs are the only ones with the monitor live, since
they simulate the slice's netlist inside the top's RTL; the top's runs
simulate its netlist, from which synthesis drops the monitor. No rule
holds on the state that flops take at power-up, so the bench now turns the
design's assertions off until the resets are first asserted (commit
d743fe6). That run was stopped, and ``make slice-signoff`` ran again on the
same build with that commit:

- SIGNOFF PASS, 29 checks (3,496 s). Setup +0.116 ns at the slow corner
  and hold +0.063 ns at the fast one, in all four modes; gate-level
  simulation 14 of 14; mutants 26 of 30 (control 17 of 20); coverage
  99.40% lines and 97.41% branches; IR 0.178% (VDD) and 0.151% (VSS) at
  32.4 mW; DRC 0 (3,479 s); LVS; cell area 488,919 um2.
- The bench's runs took 92 s beside the top's build and the CI run, where
  run r30 read 36.5 s on a quiet machine.

Against release 1.1's slice (+0.247 ns), setup is 0.131 ns lower. The
slice's RTL is unchanged, and its layout differs only by the constraints
of RR-9, under which bi_enable is timed like the slice's other inputs. The
worst path is now a table engine's compare (u_south/u_mbist/expect_one[1]
to fail[1]), the same in all four modes, where the case analysis had held
the engines idle outside mbist.

Top
===

The top's timing after detailed route, in the first ECO stage's own view,
was setup -0.743 ns (TNS -16.0 ns) and hold -0.215 ns at the slow corner,
and hold -0.160 ns at the fast one. The stage's setup repair reached
+0.058 ns and its hold repair +0.020 ns (134 hold buffers) before its
reroute. These are the stage's estimates, not sign-off figures. The top's
sign-off in all four modes with the BIST enable timed, the project's checks
and flat timing are still to run on this build, and release 1.2's top is
not signed off.

What followed
=============

This build was lost with the machine before the rest of ``make signoff``
ran on it. Run r32 built release 1.2 again from an empty build/ folder,
and its record gives the top's layout, sign-off and checks.
