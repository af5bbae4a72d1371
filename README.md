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

## Release 1.0 and later runs

Release 1.0 is commit b37c2d6, built from a clean clone with an empty
build/: `make signoff` in one piece (3 h 18 min; MAKE SIGNOFF FAIL on the
skew and flat timing checks), then `signoff run --release` at both levels
(slice SIGNOFF PASS, top SIGNOFF FAIL on slack, electrical and mutants)
and `make handoff` (28 views), as run record r23 gives. The RTL is frozen
at commit 958a328.

Later commits change only the top's ECO stages (flow/scripts/eco_top.tcl
and flow/scripts/eco_last.tcl), the pending rows and the records. Run r25
is `make signoff` on commit 75b0f55 in a working build that kept run
r24's stages up to the top's ECO, whose inputs are the same at both
commits (run records r24 and r25): every figure below comes from it
unless another run is named. Commit 9be49a4 then narrows the ECO's
useful-skew bound and keeps its buffers at macro inputs, for the two
misses that r25 left; no sign-off has run on it yet. No release build
from an empty build/ has been run on these commits, and the hand-off
views, integration tables and the layout picture are release 1.0's.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock, slow corner, slice | 8.477 ns | sign-off setup +0.247 ns, hold +0.082 ns, all four modes at every corner (SIGNOFF PASS) | r25, 75b0f55 |
| Clock, slow corner, top | 8.477 ns | sign-off setup +0.207 ns, hold +0.020 ns, all four modes at every corner | r25, 75b0f55 |
| Longest pass | 560 cycles | 544 cycles (sign-off figure bench_pass_cycles) | r25, 75b0f55 |
| Sweep of one segment | 49,152 cycles | 46,912 cycles (sign-off figure bench_sweep_cycles) | r25, 75b0f55 |
| Slice cells | estimate 17,000, ceiling 34,000 | 23,686 without buffers and ties (`make check-size` passes) | r23, b37c2d6 |
| Top cells | estimate 31,000, ceiling 62,000 | 30,919 without buffers (`make check-size` passes) | r23, b37c2d6 |
| Outline (die_area goal) | 1,931,600 um2 slice, 9,697,000 um2 top | 1,931,563 um2 slice, 9,696,995 um2 top (goals pass) | r25, 75b0f55 |
| Global route, top | no overflow | 0 | r23, b37c2d6 |
| Scan chains | 16, within 5% | 1,392 to 1,394 flops, 12 lockup latches; every chain shifts on the final top and slice | r25, 75b0f55 |
| Bench | all runs pass, under 40 s | 13 of 13 items pass; the runs took 50 s in the top's sign-off (over, open) | r25, 75b0f55 |
| Mutants | 26 of 30, 14 of 20 | slice 26 and 16; top 25 and 15 (open; every top survivor shown by a formal proof to change no output) | r25, 75b0f55 |
| Coverage | 90% lines and branches | 99.27% lines, 98.06% branches at the top | r25, 75b0f55 |
| Skew | 0.8 ns a domain, 0.3 ns crossing pairs | slice 0.525 ns; top clk_core 0.808 ns and shift phase 0 0.804 ns (open), crossing pairs -0.271 ns | r25, 75b0f55 |
| Clock slew | 150 ps at the typical corner | 141.76 ps | r25, 75b0f55 |
| Electrical pins | Liberty and SDC limits | slice none over; top one slew pin, segment buffer 1's A_DIN[10] at 0.6028 ns against 0.5952 ns (open) | r25, 75b0f55 |
| Hold buffers | under 10% of cell area | slice 4.02%, top 6.29% | r25, 75b0f55 |
| Static IR | 1.2% top, 0.4% slice | slice 0.179% (VDD) and 0.155% (VSS) at 32.4 mW; top 0.450% (VDD) and 0.397% (VSS) at 158.1 mW | r25, 75b0f55 |
| DRC, LVS | clean | slice and top: 0 DRC, LVS clean | r25, 75b0f55 |

## Status

Closed: the slice ends in SIGNOFF PASS, and the project's checks pass on
it. On run r25's final top, setup and hold pass in every mode and corner,
and DRC, LVS, routing, antennas, clock slew, port skew, IR at the workload
and at 1.25 times shift power, gate-level simulation, scan shift through
all 16 chains, MBIST of all 20 SRAMs and flat timing of the top with its
four slices pass. The top's sign-off ends in SIGNOFF OPEN (28 checks pass;
open: electrical and mutants), and `make signoff` in MAKE SIGNOFF FAIL on
the skew check: each item that fails stands in signoff/pending.

Open, each with its figure in signoff/pending:

- one slew pin at the top, segment buffer 1's write data A_DIN[10], 0.6028
  ns against the macro's 0.5952 ns (its 1x driver stands 284 um away; the
  last ECO stage's buffer at the pin is taken out by the move limit);
- top skew (DR-10): clk_core 0.808 ns and shift phase 0 0.804 ns against
  0.8 ns, behind the ECO's useful skew on the tracker's pn_q[7] register
  (run r24's top read 0.800 ns and passed);
- the top's mutant bar, 25 of 30, with a proof for each survivor;
- the bench's run time, 50 s against 40 s;
- two findings in the RTL, RR-1 and RR-2 (design review, Section 4);
- a release build from an empty build/ on the current commit.

The causes and the next fix for each are in run records r24 and r25.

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
