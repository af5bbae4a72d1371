==================================================
r36: clk_cfg set again in the last ECO round
==================================================

Run r36 builds both levels from an empty build/ folder, on this machine
kind, with the last ECO round's new clk_cfg centring (commits 715c69e and
1a296ac). It is to bring the top's shift phase 3 back within 0.8 ns and
the clk_core to clk_cfg crossing pairs to no worse than release 1.2's
-0.411 ns, keeping the antenna and TopMetal repairs.

Cause
=====

Runs r33 to r35 read 1.001 to 1.002 ns on shift phase clk_shift3 and
+0.497 ns on the crossing pairs in the top's skew check, where release
1.2 (run r32) read every shift phase within 0.8 ns (0.685 to 0.738 ns)
and -0.411 ns on the pairs. This run's ECO stage (flow/scripts/eco.tcl)
printed the same clock ECO as those runs:

.. code-block:: text

   clock eco: behind their muxes, phase 3 group 3.190 to 3.796 ns, clk_cfg 3.189 to 3.336 ns; 0 of 16 pads of 0.139 ns move ahead of the cfg mux
   clock eco: 1000 crossing pairs, clk_cfg less clk_core -1.036 to -0.453 ns with the padding; +5 pads ahead of the cfg mux
   clock eco: expected, clk_cfg less clk_core -0.342 to 0.241 ns

The clk_cfg registers take phase 3 in shift mode through the cfg mux. The
clock ECO can take pads from behind that mux to make them earlier in shift
mode, but nothing makes them later, and here they already sit at the
early end of the phase 3 group. The ECO stage then adds 55 clock pin
buffers, a second round of padding on clk_core's early subtrees and 11
useful-skew buffers, which move the phase 3 group and clk_core later. No
step after those sets clk_cfg against them again. On the ECO stage's
result the last round's first extraction reads the phase 3 group at 3.431
to 4.038 ns behind its mux and clk_cfg at 3.172 to 3.331 ns behind the cfg
mux, so phase 3 spans 0.866 ns, and the crossing pairs at -0.513 to
+0.139 ns.

Fix
===

Each pass of the last ECO round (flow/scripts/eco_last.tcl) now measures
both on its own extraction, ahead of its repairs, and sets clk_cfg
(eco_cfg_plan and eco_cfg_apply in flow/scripts/eco_top.tcl):

- shift mode: when the clk_cfg registers' range behind the cfg mux is not
  inside the phase 3 group's range behind its mux, 4x buffers at the cfg
  mux's shift input (A1) centre it there; they delay clk_cfg in shift mode
  only;
- func mode: when the crossing pairs' worst value is over 0.25 ns, 4x
  buffers added at the cfg mux's functional input (A0), or taken from
  there, centre the pairs on zero if that brings the worst value nearer;
  they change clk_cfg in func mode only.

The crossing and cfg-chain measures of the clock ECO moved unchanged into
flow/scripts/clock_balance.tcl, so that both steps share them. A dry run of
the new step on this run's global route (placement parasitics) read the
phase 3 group at 0.606 ns with clk_cfg inside it and the pairs at -0.299
to +0.146 ns, and put pads in and took them out at both inputs as
planned.

First try
=========

The first try of the last round (commit 715c69e) put three pads at the
shift input and one at the functional input in its first pass:

.. code-block:: text

   cfg centring: behind their muxes, phase 3 group 3.431 to 4.038 ns, clk_cfg 3.172 to 3.331 ns with 0 pads at the shift input; +3 pads there
   cfg centring: crossing pairs, clk_cfg less clk_core -0.513 to 0.139 ns; +1 pads at the functional input, pads of 0.139 ns
   (pass 2)
   cfg centring: behind their muxes, phase 3 group 3.432 to 4.039 ns, clk_cfg 3.554 to 3.711 ns with 3 pads at the shift input; +0 pads there
   cfg centring: crossing pairs, clk_cfg less clk_core -0.403 to 0.257 ns; +1 pads at the functional input, pads of 0.137 ns
   (pass 3)
   cfg centring: crossing pairs, clk_cfg less clk_core -0.248 to 0.412 ns; -1 pads at the functional input, pads of 0.137 ns

The second pass's pad, planned to bring the pairs' worst value from 0.403
to 0.394 ns, read 0.412 ns in the third pass, and the third pass took it
out again. Its reroute then stopped on signal 11 in the detailed router's
pin access (drt::FlexPA::genInstRowPattern), after 1,891 s, and ``make
signoff`` ended in MAKE SIGNOFF FAIL: top build. Commit 1a296ac keeps the
plan of the later passes to buffers added at the shift input, so that no
routed pad is taken out in the session and the pairs are set once.

Second try
==========

The second try (commit 1a296ac) read the same first and second passes,
and its later passes kept their plans to nothing:

.. code-block:: text

   (pass 3)
   cfg centring: behind their muxes, phase 3 group 3.432 to 4.039 ns, clk_cfg 3.554 to 3.710 ns with 3 pads at the shift input; +0 pads there
   cfg centring: crossing pairs, clk_cfg less clk_core -0.403 to 0.257 ns; +1 pads at the functional input, pads of 0.137 ns
   cfg centring: pass 3 applies 0 0

So, on the last round's own extraction, the clk_cfg registers sit inside
the phase 3 group's 0.607 ns, and the crossing pairs span 0.66 ns, from
-0.403 to +0.257 ns. No centring brings a spread of 0.66 ns within 0.3 ns;
the pads at the functional input come in whole steps of about 0.14 ns,
and one more would read 0.394 ns by the plan's own count. The third pass read
setup -0.148 ns at the slow corner and hold +0.017 ns at the fast one, and
the closing ECO read -0.058 ns and +0.021 ns before its edits.

The closing ECO added 13 buffers in free sites, and its own extraction
read setup +0.056 ns at the slow corner and hold +0.021 ns at the fast
one. The top's stages from the last round to the stream took 3,514 s.

The slice's stages and sign-off gave run r35's figures: SIGNOFF PASS,
setup +0.327 ns, hold +0.076 ns, cell area 495,255 um2, and
runs/signoff.csv came out unchanged.

Checks on the final top
=======================

``make check-skew-top`` on the final databases with the finish stage's
slow extraction, as ``make signoff`` runs it:

.. code-block:: text

   mode   clock        sinks  min ns  max ns  skew ns  limit
   func   clk_cfg        297   5.562   5.718    0.156   0.80
   func   clk_core      8283   5.392   6.145    0.753   0.80
   func   clk_test        69   1.155   1.461    0.306   0.80
   shift  clk_shift0    3740   4.774   5.476    0.702   0.80
   shift  clk_shift1    1581  14.397  15.047    0.650   0.80
   shift  clk_shift2    1961  24.268  24.969    0.701   0.80
   shift  clk_shift3    1298  34.016  34.622    0.606   0.80
   shift  clk_test        69   1.155   1.461    0.306   0.80
   func   clk_core/clk_cfg 497 crossing paths, worst skew +0.396 ns (u_config/g_finger[6].position[9]$_DFF_P_/Q to u_config/finger_position[27]$_DFF_PN0_/D), limit 0.30
   SKEW FAIL  clk_core against clk_cfg: +0.396 ns on u_config/g_finger[6].position[9]$_DFF_P_/Q to u_config/finger_position[27]$_DFF_PN0_/D

Every domain and shift phase is within 0.8 ns again, shift phase 3 at
0.606 ns where runs r33 to r35 read 1.001 to 1.002 ns. The crossing pairs
read +0.396 ns, within release 1.2's -0.411 ns but over 0.3 ns, and stand
in signoff/pending. The slice's own run read 0.606 ns. The same session ran
``make check-topmetal-top`` (PASS, no marker, TM2.bR and its unshielded
form included, 122 s) and the hold-buffer checks (slice 3.99%, top 6.43%,
PASS).

Not done
========

At the commit that records this run, the top's sign-off, the MBIST
simulation, the antenna, scan and shift IR checks on the final top were
still running; flat timing waits for the sign-off's extraction (its first
call, ahead of it, failed on the missing files). So run r36's top is not
signed off, and the last top signed off is run r35's (commit 7fbe6ce,
SIGNOFF OPEN on the mutants' 'tool:' row), with the skew misses above.
