# Smeltworks-SRCH

Smeltworks-SRCH is the PN-offset pilot searcher of a CDMA2000/EV-DO
drive-test scanner chip. It sweeps all 512 short-PN offsets in every 512-chip
segment of the received signal, reports a 16-bin delay profile and Ec/Io for
each offset on a 64-bit report stream, and tracks up to eight pilots with
early-late loops that measure gated EV-DO pilot, MAC and data-burst energy.
It is built in IHP SG13G2 at 117.96 MHz as four hardened search slices
(`srch_slice`) around a top spine (`srch_top`), with 20 SRAMs.

<img src="runs/img/srch_top_eco_layout.png" alt="Top layout as streamed" width="400">

The ECO top, the block that ships, as streamed in run r30 and drawn by
KLayout (`make layout-pictures`; release 1.1's top, drawn in the same run,
is runs/img/srch_top_layout.png, byte for byte the picture of run r27): the four
slices, each with its table bar across its middle, the segment buffers and
the PN table at the spine's west and east ends, and the Hadamard buffer
along the north slices. Pictures of earlier stages are kept with their run
records in runs/.

## Release 1.1

Release 1.1 is commit de269c3, built from a clean clone with an empty
build/ as run record r27 gives. `make signoff` ran in one piece in 3 h 44
min and ended in MAKE SIGNOFF PASS, with the slice at SIGNOFF PASS and the
top at SIGNOFF OPEN on the mutant bar. `signoff run --release` then gave
SIGNOFF PASS for the slice and SIGNOFF FAIL for the top on the mutant bar
alone, since a release run does not accept a pending row, and `make
handoff` wrote the 28 views. The RTL is frozen at commit 958a328. Every
figure below comes from that run unless another is named. Release 1.0
(commit b37c2d6, run r23) is superseded. Its setup, capacitance and skew
misses are closed by the ECO changes of run records r24 to r26.

## Functional ECO on release 1.1

Two findings of the design review in release 1.1's RTL are fixed by a
functional ECO on its final top (run record r28): an MBIST test cut short
by tap_trst_n or a new TAP instruction accessed the segment buffers and
the PN table around the change of their BIST enable (RR-1), and an overrun
let the input stage refill the buffer that a sweep was still reading
(RR-2). The review of the ECO added a held start, so that a test started
right after an abort no longer fails good macros, which release 1.1 also
did. Release 1.1's RTL, bench and flow stay as they are, so `make` still
rebuilds its databases. The RTL and test changes are patches in eco/ that
make applies to a copy of the sources, and a scripted stage copies the
changed logic into release 1.1's final top. The ECO top (sign-off
configuration srch_top_eco) is what `make handoff` hands off. Release 1.2,
the same built from an empty build/, has not been made yet, so the figures
below come from run r28's working build on release 1.1's databases. Run
r30 built the same from an empty build/ on a new machine and read the same
figures (run record r30), but it is no release, since the ECO top's
sign-off had to run again after the kernel had stopped it.

| ECO target | Limit | Measured in run r28 |
|---|---|---|
| Cells added (goal) | 420 | 357 |
| Cells removed (goal) | 260 | 176 |
| Nets rerouted (goal) | 1,000 (660 before the first run, raised with its reason in run record r28) | 940 |
| Frozen release | ports, pins, pin order, outline, placement, clock tree | unchanged but the 176 swept gates (frozen check passes) |
| Setup and hold, all modes and corners | 0 ns | setup +0.134 ns, hold +0.021 ns |
| DRC, LVS, IR | clean, 1.2% | 0 DRC, LVS clean, IR 0.450% (VDD) and 0.397% (VSS) at 158.1 mW |
| Coverage | 90% | 99.17% lines, 97.96% branches |
| Skew check | 0.8 ns, 0.3 ns crossing pairs | clk_core 0.711 ns, crossing pairs -0.233 ns |
| New tests on release 1.1's RTL | must fail | mbist and resets runs fail, the other six pass; MBIST simulation: rule broken 57 times at 3 of 20 SRAMs |
| Mutants | 26 of 30 | 24 of 30 (open; each survivor proved to change no output) |

The ECO top's sign-off passes 30 checks and fails on the mutant bar
alone, which stands in signoff/pending as a 'tool:' row, so with that row
it ends in SIGNOFF OPEN like release 1.1's top. Of the project checks on
the ECO top, size, floorplans, xprop, scan shift through all 16 chains,
hold buffers, skew, IR at 1.25 times shift power and the proofs pass. The
MBIST simulation passes: each of its 14 aborted tests landed where planned,
the A_BIST_EN rule held at all 20 macros, and the full test that followed
reached done at all 20 SRAMs without a fail bit. Its first run had failed on
its own count and abort timing, which did not yet allow for the held start
(run record r28). Flat timing of the ECO top with its four slices passes all eight sessions (setup +0.134 ns, hold +0.021 ns).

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
| `make checks` | the project's own checks: size, four-state run, scan shift, hold buffers, skew |
| `make layout-pictures` | pictures of both streamed layouts, drawn by KLayout, and the top's congestion map, in runs/img |
| `make signoff` | both levels and the ECO top to GDS, the sign-off command at the slice, release 1.1's top and the ECO top, and every project check on the ECO top |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF and SDC of the slice and the ECO top in build/handoff |
| `make eco-gds`, `make eco-signoff`, `make eco-checks` | the functional ECO on release 1.1's top, its sign-off and the project checks on it |
| `make eco-tests-frozen`, `make eco-mbist-frozen` | the ECO's test patch alone on release 1.1's RTL and netlists, where its new cases must fail |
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
