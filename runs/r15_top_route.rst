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

ECO dry runs
============

The ECO stage had run only on the slice. Two dry runs on r14's global-route
database (placement parasitics, stopped before rerouting) found:

- With the clock ECO after the ECO's case analysis is lifted (scan_mode and
  the shift select free), the clock ECO read clk_core to clk_cfg pairs 11 ns
  apart and padded 1,083 subtrees, and hold repair then stopped at its
  buffer limit (RSZ-0060, 9,267 hold buffers). The clock ECO now runs first,
  under the func SDC's case analysis.
- With that order: 11 subtrees padded, setup repair on 56 endpoints, 2,285
  hold buffers at the 0.13 ns margin, worst slack -0.13 ns (setup) and
  +0.13 ns (hold) in the two-corner session.

Detailed route
==============

The flow's detailed route ran again from r14's global-route database. It
ran on four threads, not twelve: common.tcl sets four threads for every
stage and overrode the count on the command line (fixed since: the top's
routing stages now take ROUTE_THREADS from make). Its violations went
35,492, 15,726, 14,930, 1,253 (fourth round), 727, 712, 494, 492, 236 (tenth),
204, 176, 127 and 78, then stayed at 77 in the fifteenth and sixteenth
rounds, each round 8 to 18 minutes on one busy thread. It was stopped after
three hours at 77 violations, so the flow's own top has no routed database
from this run.

A second detailed route from the same database, capped at seven rounds
(run r15a, a development run outside the flow on ten threads), took 58
minutes and left 727 violations: 508 shorts, 218 spacing and one cut
spacing. All but one lie in one 200 x 200 um window at the spine's east end
(x 3,200 to 3,400 um, y 1,400 to 1,600 um), among the report FIFO's
sixteen 64-bit entries, its read multiplexer, the PN table's BIST and the
right-edge ports: of the nets named in the report, 841 belong to the
report, 117 to the configuration and 98 to the sequencer. This is where
r14's global route had its 39 overflowing cells. The stubborn violations
of the flow's route are taken to be the same cluster (its report was not
written, since the run was stopped).

Sign-off of r15a
================

r15a: the capped route, finished (fill, final netlist and extraction) and
streamed without an ECO, and the whole sign-off run on it in all four modes
at the slow, typical and fast corners (signoff 1.6d, configuration as
committed at that time with the database paths of the development run).
Verdict SIGNOFF FAIL: 18 checks pass (lock, design, bench, coverage,
gatesim, size, crossings, placement, macros, grid, power, corners,
parasitics, sdc, constrained, exceptions, levels and goals); mutants stays
open at 25 of 30; record errs; these fail:

===========  =================================================================
Check        Misses
===========  =================================================================
slack        setup -4.841 ns at the slow corner in func, capture and mbist
             (253 endpoints, the report FIFO's read pointer to its output
             register through a 4.3 ns slew); hold -0.188 ns (fast, 313
             endpoints, configuration shadows), -0.479 ns in mbist (the
             Hadamard buffer's BIST address); shift setup +0.316 ns
electrical   slew 49 pins at the slow corner (the Hadamard buffer's
             A_BIST_MEN 4.08 ns), capacitance 20 pins (375.9 fF), fanout 1
             (a FIFO clock buffer at 16), 95 ports meet logic without a
             buffer
clocks       clock slew 224.5 ps at the typical corner against 150 ps, 25 of
             8,651 pins (g_group_reset[2]'s synchronizer first)
routing      247 shorts and 227 spacing violations in the router's report
             window; drc 131 (M2.b 91, M3.b 22, M4.b 10 and others)
lvs          58 shorts, and one wire that touches a slice's inner Metal2 at
             (2,599.68, 1,178.10)
antenna      69 nets over the ratio (worst 246.75 against 200)
ir           static drop 5.33% on VSS and 2.78% on VDD against 1.2%, with the
             supplies on six TopMetal2 pin shapes each
equiv, rtl   8,542 of 8,648 registers' next states differ: their scan enable
             is the phase generator's shift select, a register output that
             the check left free; the slices' 16 scan_in pins differ (chain
             stitching); rtl leaves 6 registers undecided
structure    three unread inputs, axi_wdata[30:28], not listed
record       no row for srch_top in runs/signoff.csv
===========  =================================================================

Figures: die 3,411.36 x 2,842.56 um, 45,040 placed cells, 1,044,461 um2 of
cells, 165.5 mW (130.6 mW in the SRAMs and slices), wire 4.78 m, clock
latency 6.06 ns, clock skew 1.048 ns and port skew 0.743 ns as sign-off
measures them.

Fixes since, each in the flow or the configuration: the structure and
equivalence entries of the top's configuration (axi_wdata[30:28] allowed
with the register map as reason; the shift select and the slices' scan_in
held low for the comparison: equiv and rtl then pass on r15a's netlist, in a
run of those two checks alone); the ECO names cloned gates without slashes
(STA-1650 stopped the skew check on r15a's SPEF); the ECO's legalization
retries with a wider displacement (83 of 3,530 new cells found no site, run
r15b).

ECO on the top (r15b)
=====================

r15b runs the flow's ECO stage (flow/scripts/eco.tcl) on r15a's routed
database, as a development run with its router rounds cut to four
(ECO_DROUTE_END_ITER = 3), one antenna round asked for and the second
round left out, so that it would end within the session.

Before the ECO, on r15a's extracted parasitics in the stage's two-corner
session: setup -4.841 ns (TNS -238.6) slow, hold -0.188 ns fast; 49 slew,
20 capacitance and 4 fanout misses.

The clock ECO on the extracted database: clk_core sinks 4.642 to 5.623 ns
(slice registers by the view's insertion), 11 subtrees padded with 23
buffers below 5.043 ns; behind their muxes phase 3's group spans 2.832 to
3.355 ns and clk_cfg 3.647 to 3.788 ns, so 4 of the 19 cfg pads (0.142 ns
each) moved ahead of the mux; the crossing pairs, -0.726 to -0.298 ns with
the padding, took 4 more pads ahead of the mux, for an expected -0.160 to
+0.268 ns.

Repair: repair_design 16 buffers on 86 nets, 6 table pin and 19 load-split
buffers, 1 clock pin buffer; setup repair on 271 endpoints (125 cells
upsized, not all repaired); hold repair on 2,294 endpoints with 1,982 hold
buffers at the 0.13 ns margin. Of 3,530 new or resized cells, 83 found no
site within the default displacement (DPL-0036), which stopped the first
attempt; the stage now retries wider.

Rerouting: 5,699 nets lost their wires, but OpenROAD's detailed route then
started over the whole top (38,177 violations in its first round) and, cut
at four rounds, left 7,204 violations and 6.21 m of wire against r15a's
4.78 m. Antenna repair added 162 diodes and another 11, and each repair ran
the router again from its first round (14,046 and then 21,206 and more
violations). An ECO on the routed top therefore cannot reroute a few
thousand nets as the slice's ECO does: at the top it needs the router's
full rounds, or fewer changed nets.

After the third reroute (20,808 violations) the stage stopped with a Tcl
error ("invalid command name }", at line 311 of eco.tcl): the script had
been edited while the stage ran, and OpenROAD reads a script as it runs it.
So r15b left no ECO database, finish, GDS or sign-off run; no skew, hold
buffer, scan, MBIST or shift IR figure of a final top exists from it. The
edit (clone names without slashes) stands in the committed script.

What r15b showed for the next run:

- The top's ECO reroutes from scratch. At 3,530 changed cells the router
  starts over the whole top, and every antenna repair does again; the
  detailed route also repairs antennas on its own once diodes are known
  (11 diodes after the second route with no repair asked for). Hold repair
  at the 0.13 ns margin is most of the change (1,982 buffers).
- The report FIFO's corner must route before the ECO: the flow's own route
  stalls there at 77 violations, and r15a's misses in drc, lvs and routing
  sit there too.
- The clock ECO's figures on the extracted database are in line with the
  trial, but are unchecked by the skew check on a final database.
- Clock slew at the typical corner (224.5 ps against 150 ps on 25 pins)
  is not caught by the ECO's leaf-buffer step, which looks for 250 ps at
  the slow corner only where a register hangs on a trunk net.
- IR drop: VSS drops 5.33% and VDD 2.78% with the supplies at the six taps
  per rail, against 1.2%; the VSS peak sits in the spine at a clock buffer
  (1,979.76, 1,655.25 um).

Project checks on r15a
======================

On r15a's final database (no clock ECO), with its clone names flattened
and extracted again for the check (flow/scripts/check_skew.py, slow corner):

=====================================  ==========  =========
Figure                                 Measured    Limit
=====================================  ==========  =========
clk_core, slice registers in           0.994 ns    0.8 ns
clk_cfg                                0.141 ns    0.8 ns
shift phases 0 to 3                    0.765,      0.8 ns
                                       0.796,
                                       0.744,
                                       1.102 ns
clk_core to clk_cfg, crossing pairs    -0.696 ns   0.3 ns
clk_test                               0.125 ns    0.8 ns
Hold buffers (check_holdbuf.tcl)       4.63%       10%
=====================================  ==========  =========

DR-10 fails on r15a as it did at r14's global route; the clock ECO that
passed the check in the trial has not reached a final database.

On r15a's final netlist with the final slice's: the scan shift simulation
(flow/scripts/check_scan.py) passes all 16 chains of 1,392 to 1,394 flops
with 5,588 clock edges a phase, and the MBIST simulation
(flow/scripts/check_mbist.py) passes all 20 SRAMs (March C-, 5,120 cycles).
