# Smeltworks-SRCH

Smeltworks-SRCH is the PN-offset pilot searcher of a CDMA2000/EV-DO
drive-test scanner chip. It sweeps all 512 short-PN offsets in every 512-chip
segment of the received signal, reports a 16-bin delay profile and Ec/Io for
each offset on a 64-bit report stream, and tracks up to eight pilots with
early-late loops that measure gated EV-DO pilot, MAC and data-burst energy.
It is built in IHP SG13G2 at 117.96 MHz as four hardened search slices
(`srch_slice`) around a top spine (`srch_top`), with 20 SRAMs.

<img src="runs/img/srch_top_layout.png" alt="Top layout as streamed" width="400">

The top as streamed in release 1.0 (run r23) and drawn by KLayout: the four
slices, each with its table bar across its middle, the segment buffers and
the PN table at the spine's west and east ends, and the Hadamard buffer
along the north slices. Pictures of earlier stages are kept with their run
records in runs/.

## Release 1.0

Release 1.0 is commit b37c2d6, built from a clean clone with an empty
build/: `make signoff` in one piece (3 h 18 min; MAKE SIGNOFF FAIL on the
skew and flat timing checks), then `signoff run --release` at both levels
(slice SIGNOFF PASS, top SIGNOFF FAIL on slack, electrical and mutants)
and `make handoff` (28 views), as run record r23 gives. The RTL is frozen
at commit 958a328. The slice is signed off; the top is not. Later commits
change only records and documents.

## Targets and results

Every figure below comes from the release build (run r23, commit b37c2d6)
unless another run is named.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock, slow corner, slice | 8.477 ns | sign-off setup +0.247 ns, hold +0.082 ns, all four modes at every corner (SIGNOFF PASS) | r23, b37c2d6 |
| Clock, slow corner, top | 8.477 ns | sign-off setup -0.165 ns and -0.033 ns on 2 endpoints (open), hold +0.021 ns | r23, b37c2d6 |
| Longest pass | 560 cycles | 544 cycles (sign-off figure bench_pass_cycles) | r23, b37c2d6 |
| Sweep of one segment | 49,152 cycles | 46,912 cycles (sign-off figure bench_sweep_cycles) | r23, b37c2d6 |
| Slice cells | estimate 17,000, ceiling 34,000 | 23,686 without buffers and ties (`make check-size` passes) | r23, b37c2d6 |
| Top cells | estimate 31,000, ceiling 62,000 | 30,919 without buffers (`make check-size` passes) | r23, b37c2d6 |
| Outline (die_area goal) | 1,931,600 um2 slice, 9,697,000 um2 top | 1,931,563 um2 slice, 9,696,995 um2 top (goals pass) | r23, b37c2d6 |
| Global route, top | no overflow | 0 | r23, b37c2d6 |
| Scan chains | 16, within 5% | 1,392 to 1,394 flops, 12 lockup latches; every chain shifts on the final top and slice | r23, b37c2d6 |
| Bench | all runs pass, under 40 s | 13 of 13 items pass; 48.9 s in the top's sign-off (over, open) | r23, b37c2d6 |
| Mutants | 26 of 30, 14 of 20 | slice 26 and 16; top 25 and 15 (open; every top survivor shown by a formal proof to change no output) | r23, b37c2d6 |
| Coverage | 90% lines and branches | 99.27% lines, 98.06% branches at the top | r23, b37c2d6 |
| Skew | 0.8 ns a domain, 0.3 ns crossing pairs | slice 0.525 ns; top clk_core 0.892 ns and shift phase 0 0.866 ns (open), crossing pairs -0.269 ns | r23, b37c2d6 |
| Clock slew | 150 ps at the typical corner | 143.07 ps | r23, b37c2d6 |
| Hold buffers | under 10% of cell area | slice 4.02%, top 6.29% | r23, b37c2d6 |
| Static IR | 1.2% top, 0.4% slice | slice 0.179% (VDD) and 0.155% (VSS) at 32.4 mW; top 0.450% and 0.397% at 158.2 mW | r23, b37c2d6 |
| DRC, LVS | clean | slice and top: 0 DRC, LVS clean | r23, b37c2d6 |

## Status

Closed: the slice ends in SIGNOFF PASS in the release build, and the
project's checks pass on it. On the release build's final top, DRC, LVS,
routing, antennas, clock slew and port skew, hold in every mode and corner,
IR at the workload and at 1.25 times shift power, gate-level simulation,
scan shift through all 16 chains and MBIST of all 20 SRAMs pass. The top's
sign-off ends in SIGNOFF OPEN: each item that fails stands in
signoff/pending.

Open, each with its figure in signoff/pending:

- top setup, -0.165 ns and -0.033 ns at the slow corner on the tracker's
  delta[17] and delta[16] registers, from the finger-select register
  slot_finger[1] (run r22's best: -0.010 ns on one endpoint);
- one capacitance pin of the PN table's read data, A_DOUT[29], 66.05 fF
  against 64 fF;
- top skew (DR-10): clk_core 0.892 ns and shift phase 0 0.866 ns against
  0.8 ns, behind the ECO's useful skew on the tracker's pn_q[9] register;
- flat timing, on the same setup endpoints as the top's sign-off;
- the top's mutant bar, 25 of 30, with a proof for each survivor;
- the bench's run time, 48.9 s against 40 s;
- two findings in the RTL, RR-1 and RR-2 (design review, Section 4).

The causes and the next fix for each are in run record r23.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants at both levels, the slice flow through global placement, early sign-off of both levels and the floorplan check |
| `make slice`, `make top` | one level from RTL through placement |
| `make test-phases` | directed test of the shift phase generator |
| `make checks` | the project's own checks: size, four-state run, scan shift, hold buffers, skew |
| `make layout-pictures` | pictures of both streamed layouts, drawn by KLayout, and the top's congestion map, in runs/img |
| `make signoff` | both levels to GDS, the sign-off command at each, and every project check on the final netlists and databases |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF and SDC of both levels in build/handoff |
| `make lanes` | the bench at 12, 13 and 20 lanes |

The project needs these installed tools: OpenROAD-flow-scripts with OpenROAD
and Yosys (with read_slang), Verilator, KLayout, Python 3 with NumPy, the IHP
SG13G2 PDK in `$PDK_ROOT`, and the sign-off command `signoff`, which is the
project's sign-off and is not part of this repository. Only SIGNOFF PASS from
`signoff run` counts as signed off.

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
