=====================================================
r15: the top's detailed route, clock ECO and finish
=====================================================

Run r15 takes the top of run r14 from its global-route database onwards:
the detailed route again from the start, then the ECO stage, finish, GDS
and sign-off. The slice is run r14's signed-off slice, unchanged.

Skew at r14's global route
==========================

The skew check on r14's global-route database (placement parasitics, slow
corner) failed three ways:

- clk_core 0.919 ns with the slices' registers in: the top registers began
  at 4.977 ns (the tracker's base_position, status and ring registers and
  the peak contexts of the spine), and slice 1's registers ended at
  5.895 ns.
- shift phase 3 1.012 ns: the bulk of phase 3 arrived at 33.33 to 33.6 ns
  (30 ns of phase offset included), and the clk_cfg registers at 34.1 to
  34.34 ns. Read on the clock paths: both the cfg mux and phase 3's group
  mux take the phase from the same buffer net (30.132 ns), but the 19
  buffers (2.6 ns) that pad clk_cfg to clk_core's insertion delay stand
  behind the cfg mux, so they delay clk_cfg's registers in shift mode too,
  where phase 3's group has no such chain.
- clk_core to clk_cfg over the crossing register pairs: clk_cfg less
  clk_core from -0.381 ns (the report's drop counter, a late clk_core
  register, read by the configuration port) to +0.177 ns (the tracker's
  status registers, early ones, read by the same port).

Clock ECO
=========

The ECO stage now repairs skew on the routed database ahead of timing
repair (flow/scripts/clock_eco.tcl):

1. clk_core's early subtrees are padded into a window below the latest
   sink, as high up the tree as the subtree stays early, with small buffers
   at the subtree's input (the clock-tree stage's own procedure, in one
   round).
2. Of the cfg pad chain, as many buffers move ahead of the mux's functional
   input as bring the clk_cfg registers to the middle of phase 3's range
   behind its mux. clk_cfg's func-mode arrival does not change.
3. Buffers are added ahead of the functional input (func mode only) until
   the crossing pairs' skew is centred on zero.

Two trials on r14's global-route database, each timed afterwards by the
skew check in sessions of its own (placement parasitics):

=====================================  ==========  ==========  ==========
Figure                                 r14 tree    trial 1     trial 2
=====================================  ==========  ==========  ==========
clk_core, slice registers in           0.919       0.763       0.763
shift phase 0                          --          0.763       0.763
shift phase 1                          --          0.657       0.657
shift phase 2                          --          0.577       0.577
shift phase 3                          1.012       0.687       0.687
clk_core to clk_cfg, crossing pairs    -0.381      +0.453      -0.219
verdict                                fail        fail        pass
=====================================  ==========  ==========  ==========

Trial 1 measured the crossing pairs in its own session after the edits and
added three buffers (0.41 ns) to clk_cfg. The check then read +0.036 to
+0.453 ns: the session's figure was 0.25 ns off, since a net whose pins
change loses its parasitics. Trial 2 takes every figure before the first
edit and counts the padding's effect from the plan; it added one buffer
(0.137 ns), predicted -0.244 to +0.134 ns, and the check read -0.219 ns at
worst. Both trials padded 11 subtrees with 13 buffers and moved 4 of the 19
cfg pads ahead of the mux.

Both trials used a window of 0.62 ns against the slice view's insertion
(1.403 to 1.904 ns). The skew check counts the slice's registers with the
slice's own skew run (1.474 to 1.999 ns), 0.095 ns later at the late end,
and read 0.763 ns; the flow's window is therefore 0.58 ns.

Setup after trial 2, one corner a session at placement parasitics: -0.898 ns
on 48 endpoints, against -0.794 ns on 45 before. The worst path runs from a
peak divider's ready register (launched at 5.451 ns) to a report stage
register behind the report's clock gate; the ECO's setup repair follows the
clock ECO.
