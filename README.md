# Smeltworks-SRCH

Smeltworks-SRCH is the PN-offset pilot searcher of a CDMA2000/EV-DO
drive-test scanner chip. It sweeps all 512 short-PN offsets in every 512-chip
segment of the received signal, reports a 16-bin delay profile and Ec/Io for
each offset on a 64-bit report stream, and tracks up to eight pilots with
early-late loops that measure gated EV-DO pilot, MAC and data-burst energy.
It is built in IHP SG13G2 at 117.96 MHz as four hardened search slices
(`srch_slice`) around a top spine (`srch_top`), with 20 SRAMs.

<img src="runs/img/srch_top_eco_layout.png" alt="Top layout as streamed" width="400">

Release 1.1's top with the functional ECO, as streamed in run r30 and drawn
by KLayout (`make layout-pictures`): the four slices, each with its table
bar across its middle, the segment buffers and the PN table at the spine's
west and east ends, and the Hadamard buffer along the north slices. Release
1.2's top is built on the same floorplan, and its picture replaces this one
once it is streamed. Pictures of earlier stages are kept with their run
records in runs/.

## Release 1.2

Release 1.2 is commit 32d8aa7, built as run record r31 gives. It differs
from release 1.1 (commit de269c3, run r27) in three ways:

- The RTL carries the fixes of every finding in the design review,
  Section 4: the MBIST abort (RR-1), the overrun during a sweep (RR-2), the
  realign cases (RR-3 to RR-5 and RR-10), the tracker restarts (RR-6 and
  RR-7) and STATUS in a core reset (RR-8). The slice's RTL is unchanged.
- The bench checks each of them but RR-10 with a case that failed on the
  RTL before its fix (run record r31 quotes the lines). The boundary run ends with the
  realign and STATUS cases, and a ninth run, restarts, holds the tracker's.
- The BIST enable is timed in every mode at both levels (RR-9), where it
  was held by case analysis before.

Both levels are laid out anew from synthesis in run r31. The functional ECO that
fixed RR-1 and RR-2 on release 1.1's routed top (runs r28 to r30) is no
longer part of the build. Its make file (flow/eco.mk), patches (eco/), design
file (designs/srch_top_eco.json), sign-off configuration
(signoff/srch_top_eco.toml) and scripts (flow/scripts/eco_apply.py,
eco_diff.py, eco_change_list.py, eco_frozen_except.py, eco_functional.tcl,
eco_functional_last.tcl, eco_clock_neighbours.py, tests/eco_frozen.sh) run
at commit 79e6039.

## Targets and results

The slice's figures come from release 1.2's build (run r31, below). The
top's come from release 1.1's top (run r27) and its functional ECO (run
r30) until release 1.2's top is signed off, and are estimates for it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock, slow corner, slice | 8.477 ns | sign-off setup +0.116 ns, hold +0.063 ns, all four modes at every corner (SIGNOFF PASS) | r31, d743fe6 |
| Clock, slow corner, top | 8.477 ns | sign-off setup +0.134 ns, hold +0.021 ns, all four modes at every corner, with the BIST enable held | r30, 91817f3 |
| Longest pass | 560 cycles | 544 cycles (sign-off figure bench_pass_cycles) | r31, d743fe6 |
| Sweep of one segment | 49,152 cycles | 46,908 cycles (sign-off figure bench_sweep_cycles) | r31, d743fe6 |
| Slice cells | estimate 17,000, ceiling 34,000 | 23,686 without buffers and ties | r31, d743fe6 |
| Top cells | estimate 31,000, ceiling 62,000 | 31,054 without buffers (`make check-size` passes) | r30, 91817f3 |
| Outline (die_area goal) | 1,931,600 um2 slice, 9,697,000 um2 top | 1,931,563 um2 slice, 9,696,995 um2 top (goals pass) | r31, d743fe6; r27, de269c3 |
| Scan chains | 16, within 5% | 1,392 to 1,394 flops, 12 lockup latches; every chain shifts on the final top and slice | r30, 91817f3 |
| Bench | all runs pass, under 40 s | all pass; 9 runs at the top (CI on 32d8aa7); the slice's 7 runs took 92 s in its sign-off beside the top's build (over, open), 36.5 s on a quiet machine in run r30 | r31, d743fe6 |
| Mutants | 26 of 30, 14 of 20 | slice 26 and 17; top 24 and 15 (open; every top survivor shown by a formal proof to change no output) | r31, d743fe6; CI on a91259d |
| Coverage | 90% lines and branches | slice 99.40% lines, 97.41% branches; top 99.17% and 97.96% | r31, d743fe6; r30, 91817f3 |
| Skew | 0.8 ns a domain, 0.3 ns crossing pairs | top clk_core 0.711 ns, shift phases 0.576 to 0.703 ns, crossing pairs -0.233 ns | r30, 91817f3 |
| Hold buffers | under 10% of cell area | slice 4.02%, top 6.29% | r30, 91817f3 |
| Static IR | 1.2% top, 0.4% slice | slice 0.178% (VDD) and 0.151% (VSS) at 32.4 mW; top 0.450% and 0.397% at 158.1 mW | r31, d743fe6; r30, 91817f3 |
| DRC, LVS | clean | slice 0 DRC, LVS clean; top 0 DRC, LVS clean | r31, d743fe6; r30, 91817f3 |

## Status

Release 1.2's slice is signed off: SIGNOFF PASS in run r31, with the BIST
enable timed in all four modes. Release 1.2's top is being built in the same
run and is not yet signed off, so the top's figures above are those of
release 1.1's layout. Every review finding of the design review, Section 4,
has its fix in the RTL, and each but RR-10 and RR-12 has a bench case that
failed before its fix and passes after it (CI on commit 32d8aa7 runs the
top's nine bench runs).

Open, each with its figure in signoff/pending where sign-off reads it:

- release 1.2's top: its layout, sign-off in all four modes with the BIST
  enable timed, and the project's checks on it (run record r31);
- the top's mutant bar, 24 of 30, with a proof for each survivor (a
  'tool:' row);
- the bench's run time against 40 s: the top's nine runs add about 9 s to
  run r30's 47 s on a quiet machine (an estimate from hand builds), and the
  slice's seven took 36.5 s in run r30;
- RR-10, an MBIST request that reaches a sweep before its pass boundary,
  is fixed with no bench case, and RR-12 was not simulated on the fixed RTL
  (design review, Section 4).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants at both levels, the slice flow through global placement, early sign-off of both levels and the floorplan check |
| `make slice`, `make top` | one level from RTL through placement |
| `make test-phases` | directed test of the shift phase generator |
| `make checks` | the project's own checks: size, four-state run, scan shift, hold buffers, skew; `make check-proofs` the survivors' proofs |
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
