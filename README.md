# Smeltworks-SRCH

Smeltworks-SRCH is the PN-offset pilot searcher of a CDMA2000/EV-DO
drive-test scanner chip. It sweeps all 512 short-PN offsets in every 512-chip
segment of the received signal, reports a 16-bin delay profile and Ec/Io for
each offset on a 64-bit report stream, and tracks up to eight pilots with
early-late loops that measure gated EV-DO pilot, MAC and data-burst energy.
It is built in IHP SG13G2 at 117.96 MHz as four hardened search slices
(`srch_slice`) around a top spine (`srch_top`), with 20 SRAMs.

<img src="runs/img/srch_top_layout.png" alt="Top layout as streamed" width="400">

The top of release 1.2 as streamed in run r31 and drawn by KLayout (`make
layout-pictures`): the four slices, each with its table bar across its
middle, the segment buffers and the PN table at the spine's west and east
ends, and the Hadamard buffer along the north slices. Pictures of earlier
stages are kept with their run records in runs/.

## Release 1.2

Release 1.2 is commit @COMMIT@, built as run record r31 gives. It differs
from release 1.1 (commit de269c3, run r27) in three ways:

- The RTL carries the fixes of every finding in the design review,
  Section 4: the MBIST abort (RR-1), the overrun during a sweep (RR-2), the
  realign cases (RR-3 to RR-5 and RR-10), the tracker restarts (RR-6 and
  RR-7) and STATUS in a core reset (RR-8). The slice's RTL is unchanged.
- The bench checks each of them with a case that failed on the RTL before
  its fix (run record r31 quotes the lines). The boundary run ends with the
  realign and STATUS cases, and a ninth run, restarts, holds the tracker's.
- The BIST enable is timed in every mode at both levels (RR-9), where it
  was held by case analysis before.

Both levels were laid out anew from synthesis. The functional ECO that
fixed RR-1 and RR-2 on release 1.1's routed top (runs r28 to r30) is no
longer part of the build. Its make file (flow/eco.mk), patches (eco/), design
file (designs/srch_top_eco.json), sign-off configuration
(signoff/srch_top_eco.toml) and scripts (flow/scripts/eco_apply.py,
eco_diff.py, eco_change_list.py, eco_frozen_except.py, eco_functional.tcl,
eco_functional_last.tcl, eco_clock_neighbours.py, tests/eco_frozen.sh) run
at commit 79e6039.

@RESULT@

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock, slow corner, slice | 8.477 ns | sign-off setup +0.247 ns, hold +0.082 ns, all four modes at every corner (SIGNOFF PASS) | r27, de269c3 |
| Clock, slow corner, top | 8.477 ns | sign-off setup +0.135 ns, hold +0.021 ns, all four modes at every corner | r27, de269c3 |
| Longest pass | 560 cycles | 544 cycles (sign-off figure bench_pass_cycles) | r27, de269c3 |
| Sweep of one segment | 49,152 cycles | 46,912 cycles (sign-off figure bench_sweep_cycles) | r27, de269c3 |
| Slice cells | estimate 17,000, ceiling 34,000 | 23,686 without buffers and ties (`make check-size` passes) | r27, de269c3 |
| Top cells | estimate 31,000, ceiling 62,000 | 30,919 without buffers (`make check-size` passes) | r27, de269c3 |
| Outline (die_area goal) | 1,931,600 um2 slice, 9,697,000 um2 top | 1,931,563 um2 slice, 9,696,995 um2 top (goals pass) | r27, de269c3 |
| Global route, top | no overflow | 0 | r27, de269c3 |
| Scan chains | 16, within 5% | 1,392 to 1,394 flops, 12 lockup latches; every chain shifts on the final top and slice | r27, de269c3 |
| Bench | all runs pass, under 40 s | 13 of 13 items pass; the runs took 50 s in the top's sign-off and 46 s in the slice's (over, open); in run r30, on a new machine, 47 s at the top, 48 s at the ECO top and 36.5 s at the slice | r27, de269c3; r30, 91817f3 |
| Mutants | 26 of 30, 14 of 20 | slice 26 and 16; top 25 and 15 (open; every top survivor shown by a formal proof to change no output) | r27, de269c3 |
| Coverage | 90% lines and branches | 99.27% lines, 98.06% branches at the top | r27, de269c3 |
| Skew | 0.8 ns a domain, 0.3 ns crossing pairs | slice 0.525 ns; top clk_core 0.749 ns, shift phases 0.579 to 0.748 ns, crossing pairs -0.260 ns | r27, de269c3 |
| Clock slew | 150 ps at the typical corner | 141.59 ps | r27, de269c3 |
| Electrical pins | Liberty and SDC limits | slice and top none over (closest: segment buffer 1's A_DIN[3] at 0.5779 ns against 0.5952 ns, the Hadamard buffer's A_DOUT[10] at 63.4 fF against 64 fF) | r27, de269c3 |
| Hold buffers | under 10% of cell area | slice 4.02%, top 6.29% | r27, de269c3 |
| Static IR | 1.2% top, 0.4% slice | slice 0.179% (VDD) and 0.155% (VSS) at 32.4 mW; top 0.450% (VDD) and 0.397% (VSS) at 158.1 mW | r27, de269c3 |
| DRC, LVS | clean | slice and top: 0 DRC, LVS clean | r27, de269c3 |

## Status

Closed: the slice ends in SIGNOFF PASS, and the project's checks pass on
it. On release 1.1's final top, setup and hold pass in every mode and corner,
no pin is over its slew, capacitance or fanout limit, and DRC, LVS,
routing, antennas, clock slew, port skew, IR at the workload and at 1.25
times shift power, gate-level simulation, scan shift through all 16
chains, MBIST of all 20 SRAMs, the skew check and flat timing of the top
with its four slices pass. The top's sign-off ends in SIGNOFF OPEN (29
checks pass; open: mutants). `make signoff` ends in MAKE SIGNOFF PASS,
since a sign-off whose every failing item stands in signoff/pending exits
without error; only SIGNOFF PASS counts as signed off, so the top is not.

The functional ECO on release 1.1 (above and run record r28) fixes RR-1 and
RR-2; release 1.2, its build from an empty build/, is not yet made. Two
builds from an empty build/ repeated release 1.1's figures and r28's ECO top
and passed the slice at the release bars, and both ran the machine (47 GB,
no swap) out of memory. In the first (run record r29) a release run started
beside make's top sign-offs did; in the second (run record r30) make's own
order did, with both tops' sign-offs, the MBIST simulation's build and the
scan check's build at once, and the kernel stopped the ECO top's sign-off.
`make signoff` now places those runs by their measured peaks, and release
1.2 stays to be built with it.

Open, each with its figure in signoff/pending where sign-off reads it:

- the top's mutant bar, 25 of 30, with a proof for each survivor (a
  'tool:' row);
- the bench's run time, 50 s at the top and 46 s at the slice against 40 s
  (run record r27 gives where the time goes); in run r30, on a new
  machine, 47 s at the top and 48 s at the ECO top, and 36.5 s at
  the slice, under the bar;
- RR-1 and RR-2 in release 1.1's RTL, fixed by the ECO top, which ships
  in place of release 1.1's top; RR-3 and RR-4, found in that work, are
  open (design review, Section 4);
- the ECO top's mutant bar, 24 of 30, with a proof for each survivor (a
  'tool:' row; run record r28).

The causes and fixes of the misses closed since release 1.0 are in run
records r24 to r26.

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
