=====================================================
r30: release 1.2 build, second attempt, out of memory
=====================================================

Run r30 was the second build of release 1.2: commit 91817f3 (the flow of
commit 93fbc4c with records added) from a clean clone with an empty build/
folder on a newly set up machine of the same kind, ``make signoff
SIGNOFF_CORES=8`` started at 16:19:53 UTC on 27 December, with nothing
started beside it but the slice's release run. It is not a release. At
19:22:46 the kernel stopped the ECO top's sign-off for want of memory, 22
minutes into its run, so ``make signoff`` could not end in one piece with
every sign-off. The ECO top's sign-off was then run again by hand on the
same build at 19:49, two minutes before release 1.1's top's sign-off
ended, beside make's remaining checks, and flat timing again on its
outputs. Their figures and those of every other part of the build are
given below, since they show the design that release 1.2 will ship.

Build
=====

Times from the build's files and logs (UTC, 27 December):

=============================================  ==========  ===========
Step                                           end         wall time
=============================================  ==========  ===========
start, empty build/                            16:19:53    --
slice: synthesis to GDS and timing views       17:00:40    41 min
slice: ``make``'s sign-off, beside the top     17:19:39    19 min
``signoff run --release``, slice (4 cores)     17:50:59    1,857 s
top: synthesis to GDS                          18:31:19    1 h 31 min
ECO: synthesis of the patched copy to GDS      19:00:36    29 min
ECO top's sign-off, stopped by the kernel      19:22:46    22 min
flat timing, on the stopped run's outputs      19:28:58    370 s
release 1.1's top's sign-off                   19:51:29    1 h 20 min
ECO top's checks but MBIST and flat timing     20:08:56    68 min
MBIST simulation (build 2,141 s, run 2,946 s)  20:25:21    1 h 25 min
``make signoff`` in all (FAIL: srch_top_eco)   20:25:23    4 h 5 min
ECO top's sign-off again, by hand              21:06:10    4,618 s
=============================================  ==========  ===========

The stages' own times (runtime.txt), in seconds: slice synthesis 25,
placement 89, clock tree 59, global route 67, detailed route 1,184, ECO
919, finish 40; top synthesis 28, placement 137, clock tree 234, global
route 167, detailed route 1,382, ECO 1,537, last ECO stage 1,843, finish
78; ECO synthesis 25, eco_functional 907, eco_functional_last 711, finish
80.

The memory
==========

The machine has 47 GB and no swap. At 19:22:46 the kernel's list of
processes held 50.2 GB of resident memory:

- the ECO top's sign-off, 22 minutes in, 12.3 GB in its own process and
  2.8 GB in an OpenROAD timing run;
- release 1.1's top's sign-off, 52 minutes in, 7.2 GB in its own process
  and 4.3 GB in two KLayout DRC runs;
- the MBIST simulation's build at six jobs (5.2 GB in Verilator) and the
  top scan check's build (4.3 GB in Verilator), with five compiler
  processes between them of 1.3 to 4.3 GB (13.9 GB).

The kernel stopped the largest, the ECO top's sign-off. The order of
``make signoff`` of commit 93fbc4c starts both builds and the ECO top's
sign-off at once, beside release 1.1's top's sign-off, and run record r29
had read only 36 GB, at a moment when the builds' largest compiler
processes had not yet run. Run r29's out-of-memory came from a release run
started by hand beside them; this run shows that the order itself does not
fit.

The order is changed in flow/signoff.mk from these figures. The MBIST
simulation's build, at four jobs in place of six, starts beside release
1.1's top's sign-off alone (about 11.5 GB, and at most 22 GB for the
build); the ECO top's
sign-off starts once that build has ended, which the simulation's opening
of its log marks; and the other project checks, whose scan build is the
other large one, start once release 1.1's top's sign-off has ended. The
largest sum of peaks is then about 40 GB, with the ECO top's sign-off, the
scan check's build and the MBIST simulation (0.1 GB). In this run release
1.1's top's sign-off ended 51 minutes after the ECO's GDS and the MBIST
build took 36 minutes, so the new order is expected to end about 20 to 25
minutes later than the old one would have. A stand-in of the recipe with
each step replaced by a timed echo ran the steps in that order, and its
verdict named a failing ECO sign-off or MBIST check. The new order has not
yet run on the design in full. Its second phase was measured on this build
afterwards: a sign-off of the ECO top (its own folder, stopped after 42
minutes) with the top scan check's build at four jobs started five minutes
into it held at most 26.7 GB in use (21:42:57; the sign-off's process 10.3
GB, Verilator 4.0 GB, four compiler processes 12.4 GB). One compiler
process of that build reached 5.7 GB, more than the 4.3 GB that
flow/signoff.mk's comment gives, so a build at four jobs may take up to
about 27 GB.

What the run showed
===================

- The databases repeat release 1.1's and run r28's by their figures: the
  slice's sign-off reads run r27's figures to the last digit (cell area
  488,632 um2, setup +0.247057 ns, hold +0.082357 ns), release 1.1's top
  its figures (cell area 999,522 um2, setup +0.135 ns, hold +0.021 ns, IR
  0.450% and 0.397% at 158.1 mW), and the ECO's change set has run r28's
  56 endpoints, 272 cells and 89 inputs. The databases of runs r27 and r28
  were not kept on the new machine, so they were not compared byte for
  byte; the SHA-256 sums of this run's final databases and netlists are
  given below for the next build to compare. The GDS files are left out,
  since a stream carries the time it was written.
- Slice: SIGNOFF PASS in ``make signoff`` (29 checks) and in ``signoff run
  --release`` (30 checks, 1,857 s): setup +0.247 ns, hold +0.082 ns,
  mutants 26 of 30 (control 16 of 20), coverage 99.40% of lines and 97.41%
  of branches, IR 0.179% (VDD) and 0.155% (VSS) at 32.4 mW, DRC 0. The
  bench's runs took 36.6 s and 36.5 s, under the 40 s that the sign-off
  command asks for (46 s in run r27, on the machine before).
- Release 1.1's top: SIGNOFF OPEN, 29 checks pass, open: mutants alone, 25
  of 30 (control 15 of 20, 4,801 s), the same five survivors (6, 8, 9, 16
  and 19). Setup +0.135 ns, hold +0.021 ns, coverage 99.27% and 98.06%,
  clock slew 141.58 ps, DRC 0. The bench's runs took 47 s.
- ECO top, the sign-off run again by hand: SIGNOFF OPEN, 30 checks pass,
  open: mutants alone, 24 of 30 (control 15 of 20, 4,596 s), the same six
  survivors as in run r28, each with its proof. Setup +0.134 ns at the slow
  corner and hold +0.021 ns at the fast one in all four modes, no slew,
  capacitance or fanout pin over its limit (closest: segment buffer 1's
  A_DIN[10] at 0.5797 ns against 0.5952 ns, a gate of slice 0's peak unit at 299.7 fF
  against 300 fF), clock slew 141.59 ps, DRC 0 (4,083 s), LVS, routing,
  antenna, IR 0.450% (VDD) and 0.397% (VSS) at 158.1 mW, equivalence with
  the patched RTL, gatesim, coverage 99.17% of lines and 97.96% of
  branches, the frozen table and the goals: 357 cells added, 176 removed,
  0 moved or resized, 940 nets rerouted. All are run r28's figures. The
  bench's runs took 48 s.
- ECO top's project checks, from ``make signoff``'s two lanes: ECO CHECKS
  PASS in the second lane (size with 31,054 logic cells at the ECO top,
  both floorplans, xprop with 158,800 checks, scan shift through the 16 top
  chains of 1,392 to 1,394 flops and the slice's 4, hold buffers 4.02% and
  6.29%, skew with clk_core 0.711 ns, shift phases 0.576 to 0.703 ns and
  crossing pairs -0.233 ns, IR at 1.25 times shift power 0.526% and 0.384%
  at 152.26 mW, the eight proofs), and MBIST PASS in the first: all 14
  aborts where planned, the A_BIST_EN rule kept at all 20 macros, all 20
  done with no fail bit, BIST entry after 1,465 cycles and March C- in
  5,122.
- Flat timing of the ECO top with its four slices passed all eight
  sessions in ``make signoff``, on the outputs that the stopped sign-off
  had written (setup +0.134 ns, hold +0.021 ns, 370 s), and again on the
  outputs of the sign-off run by hand (setup +0.134 ns, func at the slow
  corner; hold +0.021 ns, func at the fast corner; 565 s).
- ``make handoff`` then wrote the 28 views of the slice and the ECO top
  (HANDOFF PASS, 256 s), ``make handoff-tables`` the integration tables
  (140 s), from which the integration notes are now written, and ``make
  layout-pictures`` the pictures (38 s). The slice's and release 1.1's
  top's pictures came out byte for byte those of run r27.

SHA-256 of the final databases
==============================

.. code-block:: text

   344c4750316243766c8f6ceec38836799054189a10f4abe9683c1ebe64166be1  srch_slice/final.odb
   370eafb5e95bdbe401334b65d254541ed2a6c83468a57fd42a250de579f9e136  srch_slice/final.v
   a695f4f3d330daca02ba51ac965ce2a93f8373fa7083d704fd03dc237309746d  srch_top/final.odb
   dffd40faebd6f86f05f84084fe0995b8a2c4e1e7305af7e5d9058781c613c847  srch_top/final.v
   b6b8be19bbaca372a243ea9f6199caf933aca23e8fe34dcd515309d5812954b3  srch_top_eco/final.odb
   969777d1bdf601cdf769878107fcade84fbe127c0437d194c8cea966691832b7  srch_top_eco/final.v

What follows from it
====================

- Release 1.2 stays to be built from an empty build/ in one piece, with
  the changed order of ``make signoff``, and then ``signoff run
  --release`` on the ECO top and ``make handoff``.
- On this machine the build reaches the ECO's GDS in 2 h 41 min; with the
  checks in the new order ``make signoff`` is expected to take about 4 h
  45 min, and the ECO top's release run about 50 min more, after it.
