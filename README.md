# Smeltworks-SRCH

Smeltworks-SRCH is the PN-offset pilot searcher of a CDMA2000/EV-DO
drive-test scanner chip. It sweeps all 512 short-PN offsets in every 512-chip
segment of the received signal, reports a 16-bin delay profile and Ec/Io for
each offset on a 64-bit report stream, and tracks up to eight pilots with
early-late loops that measure gated EV-DO pilot, MAC and data-burst energy.
It is built in IHP SG13G2 at 117.96 MHz as four hardened search slices
(`srch_slice`) around a top spine (`srch_top`), with 20 SRAMs.

<img src="runs/img/srch_top_layout.png" alt="Top layout as streamed" width="400">

The top as streamed in run r34 and drawn by KLayout (`make
layout-pictures`): the four slices, each with its table bar across its
middle, the segment buffers and the PN table at the spine's west and east
ends, and the Hadamard buffer along the north slices. Pictures of earlier
stages are kept with their run records in runs/.

## Since release 1.2

The flow now places an antenna diode beside every pin that OpenROAD's
antenna check cannot see behind, before the global route
(flow/scripts/diodes.tcl). In the slice these are each input pin, each gate
that an input drives and each SRAM input. At the top they are each slice
input, each SRAM input, each top port and each gate that a slice drives.
The top's collector ring has its two TopMetal2 sides 6.5 um wide and 5.0 um
apart (they were 8 um and 2 um), for the kit's recommended rule TM2.bR. Two
project checks read the streams for these: `make check-antenna` and
`make check-antenna-top` (the kit's antenna deck made strict at run time),
and `make check-topmetal-top` (the kit's TopMetal tables with the
recommended rules).

Run r33 builds this flow from an empty build folder, and run r34 continues
its build with a closing ECO that puts buffers into free sites that it
finds itself, for weak gates on long wires and for loaded SRAM outputs
(flow/scripts/eco_close.tcl). The slice passes sign-off (SIGNOFF PASS,
setup +0.327 ns, hold +0.076 ns, r33). The top stands in SIGNOFF OPEN on
the mutants' 'tool:' row alone, as release 1.2's did, with setup
+0.102 ns, hold +0.020 ns, no DRC marker and LVS clean (r34). On the final
streams the antenna check passes with ratios up to 200.4 in the slice and
202 at the top, where release 1.2's top read up to 833, and the
TopMetal check finds no marker. Run r35 rebuilt both levels with `make
signoff` from an empty build folder on commit 7fbe6ce, and both
sign-offs wrote the same figures. On those layouts (runs r33 to r35) the
top's skew check missed by more than release 1.2: shift phase clk_shift3
1.001 to 1.002 ns against 0.8 ns, and +0.497 ns on the clk_core to
clk_cfg crossing pairs.

The last ECO round now sets clk_cfg against the shift phase 3 group and
against clk_core on each pass's extraction, with buffers at the cfg clock
mux's shift and functional inputs (flow/scripts/eco_last.tcl). Run r36
built it from an empty build folder on commit 1a296ac. The slice's sign-off repeats run
r35's (SIGNOFF PASS, setup +0.327 ns, hold +0.076 ns). The top's skew
check on run r36's final top reads every domain and shift phase within
0.8 ns again (clk_core 0.753 ns, shift phases 0.606 to 0.702 ns) and the
crossing pairs at +0.396 ns against 0.3 ns, still a miss, in
signoff/pending. The closing ECO's own extraction reads setup +0.056 ns
and hold +0.021 ns; the TopMetal and hold-buffer checks pass on it. Its
sign-off and the other project checks had not ended at this commit, so
the last top signed off is run r35's (commit 7fbe6ce, SIGNOFF OPEN on the
mutants' 'tool:' row), whose skew misses are above.

Release 1.2 below is still the last release; run records r33 to r36 give
the figures.

## Release 1.2

Release 1.2 is commit a9a2d01, built by `make signoff` from an empty build
folder as run record r32 gives. It differs from release 1.1 (commit
de269c3, run r27) in four ways:

- The RTL carries the fixes of every finding in the design review,
  Section 4: the MBIST abort (RR-1), the overrun during a sweep (RR-2), the
  realign and MBIST stops of a sweep (RR-3 to RR-5 and RR-10), the tracker
  restarts (RR-6 and RR-7) and STATUS in a core reset (RR-8). The slice's
  RTL is unchanged.
- The bench checks each of them with a case that failed on the RTL before
  its fix (run records r31 and r32 quote the lines). The boundary run ends
  with the realign, MBIST-stop and STATUS cases, and a ninth run, restarts,
  holds the tracker's. RR-12's case passes on the RTL before the fix too.
- The BIST enable is timed in every mode at both levels (RR-9), where it
  was held by case analysis before.
- The top's flow ends with a closing ECO stage (flow/scripts/eco_close.tcl)
  that gives each cell its row's orientation and moves far buffers beside
  slow drivers.

Both levels are laid out anew from synthesis. The functional ECO that fixed
RR-1 and RR-2 on release 1.1's routed top (runs r28 to r30) is no longer
part of the build. Its make file (flow/eco.mk), patches (eco/), design
file (designs/srch_top_eco.json), sign-off configuration
(signoff/srch_top_eco.toml) and scripts (flow/scripts/eco_apply.py,
eco_diff.py, eco_change_list.py, eco_frozen_except.py, eco_functional.tcl,
eco_functional_last.tcl, eco_clock_neighbours.py, tests/eco_frozen.sh) run
at commit 79e6039.

## Targets and results

Every figure below comes from release 1.2's build, run r32 on commit
a9a2d01, but for the current flow's skew in the skew row.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock, slow corner, slice | 8.477 ns | sign-off setup +0.116 ns, hold +0.063 ns, all four modes at every corner, the BIST enable timed (SIGNOFF PASS) | r32, a9a2d01 |
| Clock, slow corner, top | 8.477 ns | sign-off setup +0.073 ns, hold +0.023 ns, all four modes at every corner, the BIST enable timed (SIGNOFF OPEN on the mutant bar alone) | r32, a9a2d01 |
| Longest pass | 560 cycles | 544 cycles (sign-off figure bench_pass_cycles) | r32, a9a2d01 |
| Sweep of one segment | 49,152 cycles | 46,908 cycles (sign-off figure bench_sweep_cycles) | r32, a9a2d01 |
| Slice cells | estimate 17,000, ceiling 34,000 | 23,686 without buffers and ties | r32, a9a2d01 |
| Top cells | estimate 31,000, ceiling 62,000 | 31,007 without buffers and ties | r32, a9a2d01 |
| Outline (die_area goal) | 1,931,600 um2 slice, 9,697,000 um2 top | 1,931,563 um2 slice, 9,696,995 um2 top (goals pass) | r32, a9a2d01 |
| Scan chains | 16, within 5% | 16 chains of 1,391 to 1,393 flops, 12 lockup latches; every chain shifts on the final top and slice | r32, a9a2d01 |
| Bench | all runs pass, under 40 s | all pass, gate-level runs included; the top's runs took 77 s and the slice's 41 s in sign-off beside other work (over, open) | r32, a9a2d01 |
| Mutants | 26 of 30, 14 of 20 | slice 26 and 17; top 24 and 15 (open; every top survivor shown by a formal proof to change no output) | r32, a9a2d01 |
| Coverage | 90% lines and branches | slice 99.40% lines, 97.41% branches; top 99.39% and 98.24% | r32, a9a2d01 |
| Skew | 0.8 ns a domain, 0.3 ns crossing pairs | top clk_core 0.789 ns, shift phases 0.685 to 0.738 ns; crossing pairs clk_core to clk_cfg -0.411 ns (miss, open); slice 0.532 ns. The current flow's top (r36, 1a296ac): clk_core 0.753 ns, shift phases 0.606 to 0.702 ns, crossing pairs +0.396 ns (miss, open) | r32, a9a2d01; r36, 1a296ac |
| Hold buffers | under 10% of cell area | slice 4.10%, top 6.34% | r32, a9a2d01 |
| Static IR | 1.2% top, 0.4% slice | slice 0.178% (VDD) and 0.151% (VSS) at 32.4 mW; top 0.418% and 0.380% at 158.4 mW | r32, a9a2d01 |
| DRC, LVS | clean | slice 0 DRC, LVS clean; top 0 DRC, LVS clean | r32, a9a2d01 |

## Status

Release 1.2's slice is signed off: SIGNOFF PASS in run r32, with the BIST
enable timed in all four modes. Release 1.2's top stands in SIGNOFF OPEN on
its mutant bar alone, the 'tool:' row below: every other check of its
sign-off passes in all four modes, the BIST enable timed. The project's
checks on the final databases pass (size, both floorplan checks, xprop, scan
shift at both levels, hold buffers, shift IR, the MBIST simulation, the
survivors' proofs, flat timing) but for the top's skew check, which reads
-0.411 ns on the clk_core to clk_cfg crossing pairs against 0.3 ns. Every
review finding of the design review, Section 4, has its fix in the RTL and a
bench case, and each case but RR-12's failed on the RTL before its fix.

Open, each with its figure in signoff/pending where sign-off reads it:

- the top's mutant bar, 24 of 30, with a proof for each survivor (a
  'tool:' row);
- the top's skew check on the clk_core to clk_cfg crossing pairs against
  0.3 ns: release 1.2 -0.411 ns, the current flow +0.396 ns (run r36);
- the bench's run time against 40 s: the top's nine runs took 77 s and the slice's
  seven 41 s in run r32's sign-offs, beside other work;
- RR-12's case passes on the RTL before its fix as well, so the bench does
  not show that old failure (design review, Section 4);
- the undo of a far move in the ECO rounds (flow/scripts/eco_top.tcl) keeps
  a cell's orientation wrong, and the closing ECO mends it afterwards
  (run record r32).

Known issues of release 1.2's stream, which sign-off does not show:

| item | release 1.2 | since then (run r34, final streams) |
|---|---|---|
| srch_top antenna ratio (strict deck) | up to 833 against 200 on 14 top nets into slice inputs | 202 at most, 40 markers, within the 220 that may stand (pass); the slice 200.4 at most, 10 markers on one SRAM input (pass) |
| srch_top:drc:rule/TM2.bR | 2 markers, the collector's TopMetal2 sides 2 um apart | none (pass); the sides are 6.5 um wide and 5.0 um apart |

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants at both levels, the slice flow through global placement, early sign-off of both levels and the floorplan check |
| `make slice`, `make top` | one level from RTL through placement |
| `make test-phases` | directed test of the shift phase generator |
| `make checks` | the project's own checks: size, four-state run, scan shift, hold buffers, skew; `make check-proofs` the survivors' proofs |
| `make check-antenna`, `make check-antenna-top`, `make check-topmetal-top` | antenna ratios of the slice's and the top's streams by the kit's strict antenna deck, and the kit's TopMetal rules with the recommended ones on the top's stream |
| `make layout-pictures` | pictures of both streamed layouts, drawn by KLayout, and the top's congestion map, in runs/img |
| `make signoff` | both levels to GDS, the sign-off command at both, and every project check on the top, the survivors' proofs among them |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF and SDC of both levels in build/handoff; `make handoff-tables` the integration notes' tables |
| `make lanes` | the bench at 12, 13 and 20 lanes |

The project needs these installed tools: OpenROAD-flow-scripts with OpenROAD
and Yosys (with read_slang), Verilator, KLayout, SymbiYosys for the proofs,
Python 3 with NumPy, the IHP SG13G2 PDK in `$PDK_ROOT`, and the sign-off
command `signoff`, which is the project's sign-off and is not part of this
repository. Only SIGNOFF PASS from `signoff run` counts as signed off.

`build/` holds every built file. It may be a link to a folder elsewhere.

## Documents

| document | content |
|---|---|
| doc/specification.rst | the specification: function, timing, clocking, resets, modes, test, floorplan and power |
| doc/interface.rst | ports, registers, report formats and the TAP |
| doc/constraints.rst | the constraints by clock and interface, with the reason for every exception |
| doc/design_review.rst | findings of the plan reviews and the runs that cover them |
| doc/integration.rst | what chip integration must provide |
| runs/ | the table of runs and a record of each run that decided something |
