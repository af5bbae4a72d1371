==================================================
r29: release 1.2 build, spoiled by memory
==================================================

Run r29 was the first build of release 1.2: commit 93fbc4c from a clean
clone with an empty build/ folder, ``make signoff SIGNOFF_CORES=8``
started at 05:45 UTC on 27 December. It is not a release. At about 10:10 a
``signoff run --release`` of the ECO top, started by hand beside make's two
top sign-offs and the ECO top's project checks, took the machine's 47 GB,
which has no swap. The system thrashed for about 40 minutes, and the kernel
stopped that release run at 10:52. In that time the bench run saturate of
make's own ECO-top sign-off gave no verdict within the check's 10 minutes,
so that sign-off fails on the bench. The failure is a time-out from the
load, not the design's, but the run cannot stand as the release build.
Its remaining runs (the two tops' sign-offs and the ECO top's checks) were
stopped at 10:55, when they again held 41 GB, so it gives no verdict of
``make signoff``, no MBIST or flat timing result and no hand-off.

What the run showed
===================

- The new order of ``make signoff`` (commit 93fbc4c) works: the slice's
  sign-off ran beside the top's build (SIGNOFF PASS, 29 checks, ended
  07:15), release 1.1's top's sign-off beside the ECO's build, and the ECO
  top's checks in two lanes from the ECO's GDS on.
- The databases repeat earlier builds byte for byte: the slice's final
  database and the top's routed and final databases are run r27's
  (release 1.1), and the ECO top's change list, ECO databases, final
  database and final netlist are run r28's working build's. The ECO's
  synthesized netlist differs from r28's only in the source paths of its
  attributes.
- ``signoff run --release`` on the slice, started by hand once make's
  slice run had ended, gave SIGNOFF PASS with 30 checks in 2,111 s
  (setup +0.247 ns, hold +0.082 ns, mutants 26 of 30 and control 16 of
  20, IR 0.179%, DRC 0).
- The stages took longer than in run r27 because of the sign-off runs
  beside them (seconds, runtime.txt): the slice's detailed route 1,822
  (r27: 1,184) and ECO 1,312 (856); the top's detailed route 2,088 (1,290),
  ECO 1,950 (1,392) and last ECO stage 2,421 (2,101); the ECO top's
  eco_functional 1,756 (r28: 1,016) and last stage 1,013 (901). The ECO's
  GDS was written at 09:40, 3 h 55 min after the start.
- With make's runs alone the machine held about 36 GB in use during the
  ECO top's checks: release 1.1's top's sign-off (7.2 GB for the sign-off
  process and 4.2 GB in two DRC processes), the ECO top's sign-off (5.1 GB
  and its builds) and the MBIST simulation's build (5.0 GB for Verilator
  and 1.8 to 2.9 GB for each of its six compiler processes).

What follows from it
====================

- No top-level ``signoff run`` may run beside make's two top sign-offs and
  the MBIST simulation's build. The release run of the ECO top waits for
  ``make signoff`` to end (or at least for release 1.1's top's sign-off to
  end), as in run r27.
- The release build is about 4 h 30 min to the end of the MBIST
  simulation on a machine left to it (slice 40 min, top 1 h 32 min, ECO
  35 min, MBIST simulation about 1 h 40 min after the ECO's GDS), and the
  ECO top's release run about 50 min more.
- Release 1.2 stays to be built from an empty build/ in one piece.
