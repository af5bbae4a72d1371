=====================================
Smeltworks-SRCH design review
=====================================

1. Findings
===========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who reported faults they could show with a
failing case. The following table gives each finding, its fix, and the test
or run that covers it, with the state of that test or run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 30

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run, and its state
   * - DR-1
     - A full-scale segment gives 8,192 per component, so I^2 + Q^2 is 2^27
       and a second non-coherent block wraps a 28-bit energy. The strongest
       pilot then reports a small energy.
     - high
     - The square is shifted right by a configured amount and every adder
       saturates (specification, Section 2.6). The model does the same.
     - Bench run with a full-scale pilot at Nc = 3 and shift 0, whose energy
       saturates and whose peak is found. State: see Section 3.
   * - DR-2
     - With 12 lanes and one job order for the slice, the north half gets 514
       jobs and the last pass wraps onto offset 0. Odd lane counts never fit.
     - medium
     - Each half has its own job counter (j = p x n_k + l), jobs of 512 or
       more are masked, and a segment takes ceil(512 / n_1) passes
       (specification, Section 2.4).
     - ``make lanes`` runs the bench at LANES 12, 13 and 20 with pilots at
       offsets 0, 63, 64 and 127 of a slice. State: see Section 3.
   * - DR-3
     - Tables hold power-up or MBIST data, and the first dwell adds to it, so
       the first report after a reset or MBIST shows false peaks.
     - medium
     - The first segment of a block and the first block of a dwell overwrite
       (specification, Section 2.6).
     - Bench run whose first dwell follows MBIST, and gate-level runs from
       random starts. State: see Section 3.
   * - DR-4
     - A shift phase is always high. If scan_en rises while a group's phase
       is high, the clock mux makes an extra edge.
     - high
     - The phase generator runs only while a clk_test register holds scan_en,
       parks all phases low when stopped, and drives the mux selects itself
       (specification, Section 6.1).
     - Gate-level shift, capture and shift sequence counting clock edges at a
       flop of each phase group and each slice. State: see Section 3.
   * - DR-5
     - Reset synchronizers and slice reset registers are scan flops, so a 0
       shifted through one clears a domain during shift.
     - high
     - In scan mode every domain reset and slice reset comes from its pin
       through a bypass after the last synchronizer register.
     - Scan shift simulation of every chain with all-zero and all-one
       patterns on the final netlist. State: see Section 3.
   * - DR-6
     - The SRAMs allow no access in the cycle before and after A_BIST_EN
       changes. MBIST entry mid-pass, a core reset with the instruction held
       and tap_trst_n during MBIST break the rule, and BIST data can reach
       the report port.
     - high
     - Entry waits for a pass boundary, stops the sequencer and holds
       reports. BIST enable is a register with both memory enables low around
       each change, and is registered in each slice. Exit reverses it,
       refills the PN table and starts a new dwell (specification,
       Section 6.3). A test that ends before done still breaks the rule at
       the top's segment buffers and PN table (RR-1).
     - Bench runs with MBIST requested mid-pass, core reset with the
       instruction held, tap_trst_n mid-test and the first dwell after MBIST.
       MBIST simulation on the final netlist. State: see Section 3.
   * - DR-7
     - rst_cfg_n alone clears configuration registers asynchronously while
       the core samples them, and rst_core_n alone does the same to status
       read from clk_cfg.
     - medium
     - The core takes the settings through shadows that load at dwell
       boundaries and freeze while the clk_cfg domain is in reset. Reads of
       core-backed registers are answered with a defined value while the core
       is in reset (specification, Sections 4.2 and 5.2).
     - Bench runs with each reset alone mid-dwell and mid-transfer, and an
       access in the first cycle after each reset. State: see Section 3.
   * - DR-8
     - The size check allows 1.5 times the locked cells, three times the
       estimates, so a much larger netlist would pass it.
     - medium
     - None. The locked cells are a ceiling against a blow-up. The planned
       size is held by LANES against the 17,000-cell estimate. The top's
       estimate was corrected at the first synthesis to 31,000 cells and its
       ceiling to 62,000 (specification, Section 7.1).
     - ``make check-size``, which fails above a ceiling and when an estimate
       is not half its ceiling, and the logic cells per level in the README.
       State: see Section 3.
   * - DR-9
     - Two tables side by side leave 61 um for the centre channel and edge
       gaps, and full-width buses for the south half need about 108 signals
       against about 99 usable tracks.
     - medium
     - The crossing is budgeted at 60 signals or fewer, with lane loads and
       results sent in beats and an MBIST engine in each half.
     - The slice's first global route shows no overflow in the centre
       channel, with the congestion map kept. State: see Section 3.
   * - DR-10
     - clk_core from the west edge has about 3 ns of insertion delay and
       clk_cfg from the east about 0.7 ns, and hold padding of the crossing
       bits alone would reach the 10% hold-buffer limit.
     - medium
     - Both clock ports enter at the south edge centre, and the clk_cfg tree
       is built to clk_core's insertion delay, within 0.3 ns.
     - Top clock tree run with the skew and hold-buffer scripts. State: see
       Section 3.

2. Second review
================

A second reading of the plan and the requirements gave five further cases.
The following table gives them in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 30

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run, and its state
   * - SR-1
     - The clock muxes select on scan_en itself while the phase generator
       stops only after a clk_test register has sampled it. scan_en falling
       at 25 ns of a frame cuts phase 2's pulse and leaves chains 12 to 15
       one bit short.
     - high
     - The phase generator's shift select drives the mux selects, the scan
       enables and the clock gates' test enables. After scan_en is sampled
       low it completes the frame through phase 3, parks the phases, and only
       then drops the select (specification, Section 6.1).
     - Directed test of the phase generator with scan_en falling at every
       point of a frame, counting phase edges and checking that the select
       changes only with all phases low. State: see Section 3.
   * - SR-2
     - clk_cfg comes from a divider outside the block on its own port. A
       0.3 ns late arrival turns a clk_core to clk_cfg path closed with zero
       slack into a 0.25 ns hold miss, and no limit on the arrival spread is
       given to chip integration.
     - high
     - The constraints time the crossings with an arrival spread of 0.2 ns in
       either direction, and the integration notes give that limit to the
       chip's clock generator.
     - Timing in every mode at both corners with the spread applied. State:
       see Section 3.
   * - SR-3
     - A dwell boundary between two AXI writes of one change loads a mixed
       set (Nc = 16 with shift = 0), which saturates neighbouring bins for a
       whole dwell with a normal-looking report.
     - medium
     - Settings load only when the host sets COMMIT, all at once, at a dwell
       boundary. Writes while COMMIT is pending are refused
       (specification, Section 4.2).
     - Bench run with two writes straddling a dwell boundary and with writes
       while COMMIT is pending. State: see Section 3.
   * - SR-4
     - MBIST overwrites both segment buffers. If the exit occurs at chip 300,
       the first dwell after it searches 300 BIST words, and a pilot loses
       7.7 dB in a normal-looking report.
     - medium
     - After the exit a dwell starts only with the first segment whose 512
       words were all written after the exit, once the PN table is full
       (specification, Section 6.3).
     - Bench run with the first dwell after MBIST checked against the model.
       State: see Section 3.
   * - SR-5
     - rst_cfg_n falling just before a dwell boundary clears the registers
       at once while the freeze flag is still in its synchronizer, so the
       shadows take a mix of old and cleared values.
     - medium
     - The core's freeze takes effect within three clk_core edges, and the
       registers and COMMIT clear together on the fifth clk_cfg edge of the
       reset, so the freeze always comes first (specification, Section
       5.2).
     - Bench runs with rst_cfg_n asserted in each cycle around a dwell
       boundary of a running search with COMMIT set, and in each cycle of
       an immediate load while the search is stopped. State: see Section 3.

3. State of the covering runs
=============================

The following table gives the state of each covering test or run at the
latest commit. Bench runs are those of the top-level testbench.

======  ==========================================================  =========
Id      Test or run                                                 State
======  ==========================================================  =========
DR-1    bench saturate: full-scale pilot, Nc = 3, shift 0           pass
DR-2    ``make lanes`` at 12, 13 and 20 lanes                       pass
DR-3    bench mbist: first dwell after MBIST against the model      pass
DR-3    gate-level runs from random starts, slice level             pass
DR-4    phase test, scan_en falling at every point of a frame       pass
DR-4    shift, capture, shift edge count: final slice, placed top   pass
DR-5    ``make check-scan`` on the placed slice netlist             pass
DR-5    the same on the final slice and the placed top              pass
DR-5    the same on the final top (development route r15a)          pass
DR-5    the same on the flow's final top (run r18)                  pass
DR-5    the same on the flow's final top (run r20)                  pass
DR-5    the same on the flow's final top (run r22)                  pass
DR-5    the same on the release build's final top (run r23)         pass
DR-5    the same on release 1.1's final top (run r27)               pass
DR-6    bench mbist: mid-pass request, core reset, tap_trst_n       pass
DR-6    MBIST of all 20 macros, final netlist of r15a               pass
DR-6    the same on the final netlist of run r18                    fail
DR-6    the same on the final netlist of run r20                    pass
DR-6    the same on the final netlist of run r22                    pass
DR-6    the same on the final netlist of run r23                    pass
DR-6    the same on the final netlist of run r27                    pass
DR-7    bench resets and reset_cycles                               pass
DR-8    logic cells against the estimates (``make check-size``)     pass
DR-9    slice global route, centre channel overflow                 pass
DR-10   top clock tree with the skew and hold-buffer checks, r25    fail
DR-10   the same on the final top of run r26                        pass
DR-10   the same on release 1.1's final top (run r27)               pass
DR-10   the same on release 1.2's final top (run r32)               fail
SR-1    phase test, as DR-4                                         pass
SR-2    timing with the 0.2 ns clk_cfg arrival spread, run r23      open
SR-2    the same, sign-off and flat timing of run r25               pass
SR-2    the same, sign-off and flat timing of run r26               pass
SR-2    the same, sign-off and flat timing of run r27               pass
SR-3    bench protocol: writes across a dwell boundary, COMMIT      pass
SR-4    bench mbist: first dwell after the exit                     pass
SR-5    bench boundary: rst_cfg_n across a running dwell boundary   pass
SR-5    bench reset_cycles: rst_cfg_n in each cycle of a load       pass
RR-1    bench mbist with the A_BIST_EN monitors, ECO top, run r28      pass
RR-1    MBIST simulation, 14 aborts, ECO top's final netlist, r28      pass
RR-1    the same tests on release 1.1's RTL and final netlist, r28     fail
RR-2    bench resets, overrun on a dwell's last segment, run r28       pass
RR-2    the same on release 1.1's RTL, run r28                         fail
RR-1    bench mbist, MBIST simulation, ECO top, run r30                pass
RR-2    bench resets, overrun on a dwell's last segment, r30           pass
RR-1    bench mbist, top bench in CI on commit 32d8aa7               pass
RR-2    bench resets, top bench in CI on commit 32d8aa7              pass
RR-3    bench boundary, realigns in a sweep, CI on commit 32d8aa7    pass
RR-3    the same on commit 39862b9, before the fix                   fail
RR-4    bench boundary, syncs after a take, CI on commit 32d8aa7     pass
RR-4    the same on commit 39862b9, before the fix                   fail
RR-5    bench boundary, realign after a sweep, CI on 32d8aa7         pass
RR-5    the same on commit 39862b9, before the fix                   fail
RR-6    bench restarts, move in slot cycle 0, CI on 32d8aa7          pass
RR-6    the same on commit 39862b9, before the fix                   fail
RR-7    bench restarts, refill after MBIST, CI on 32d8aa7            pass
RR-7    the same on commit 39862b9, before the fix                   fail
RR-8    bench boundary, STATUS across a core reset, CI 32d8aa7       pass
RR-8    the same on commit 39862b9, before the fix                   fail
RR-9    slice sign-off, BIST enable timed, run r31                   pass
RR-9    top sign-off, BIST enable timed, run r32                     pass
RR-10   bench boundary, MBIST aborted in a sweep, 3d41f3a           pass
RR-10   the same on commit 39862b9, before the fix                  fail
RR-12   bench boundary, realign 28 cycles before the sweep's end    pass
RR-12   the same on commit 39862b9, before the fix                  pass
ER-3    bench mbist, test at once after an abort, ECO top, r28         pass
ER-3    MBIST simulation, full test after 14 aborts, ECO top, r28      pass
ER-7    ECO top's sign-off, slack at the three macro pins, run r28     pass
======  ==========================================================  =========

``make check-size`` passes with the top's 30,919 logic cells against its
estimate of 31,000 (ceiling 62,000) and the slice's 23,686 against its
estimate of 17,000 (ceiling 34,000). With the old top estimate,
``make check-size TOP_ESTIMATE=14000`` fails with "SIZE FAIL srch_top:
estimate 14000 is not half the ceiling of 62000". Before the correction the
top's logic stood over its 28,000-cell ceiling.

DR-4 and DR-5 first ran on the final slice netlist and on the placed top with
the final slice (run r14). That top run found three chains one bit short,
from phase 0 flops stitched into later phases, which the stitcher no longer
allows. DR-5's shift simulation (16 chains, 5,588 edges a phase) and DR-6's
MBIST simulation (20 SRAMs, March C-) pass on the final netlists of runs
r20, r22 and r23 (the release build) with the final slice. On run r18 the MBIST simulation failed the Hadamard
buffer behind the ECO's table pin buffers, which have since been removed.
On the ECO top of run r28, the MBIST simulation of the test patch as
committed in 12815b9 (14 aborts, then a full test) passes: every abort
lands where planned, both aborts in the done cycle read MBIST_STAT 000001,
the A_BIST_EN rule holds at all 20 macros and all 20 reach done with no
fail bit (build 2,595 s, run 3,468 s). Its first run had failed on the
bench's own count and abort timing, which predated the held start (run
record r28).

DR-10 fails on the flow's final top of run r20 (extracted, slow corner). The
skew check gives clk_core 1.249 ns, shift phase 0 0.948 ns and phase 2
1.247 ns against 0.8 ns, and 0.338 ns between clk_core and clk_cfg over the
register pairs that exchange data against 0.3 ns. Hold buffers take 4.72% of
the cell area. The latest sinks are flip-flops whose clocks the ECO's useful
skew step delayed by up to 0.5 ns, a bound that the step does not take from
the domain's latest arrival. On run r18b, without that step, clk_core read
0.806 ns, the phases at most 0.791 ns and the crossing pairs 0.287 ns.
Run r21 counts the slice's own tree with the late derate in every balance
window and keeps its useful skew inside each group's latest arrival. On
its global route, with placement parasitics, the check reads clk_core
0.785 ns, the phases 0.642 to 0.711 ns and the crossing pairs 0.340 ns;
its ECO did not fit the full spine in three tries and the run has no
final top (run record r21).
Run r22 builds the tree from 8x buffers and leaves room in the spine for
the ECO (run record r22). On its final top the check reads clk_core 0.908
ns (5.189 to 6.096 ns) and shift phase 0 0.881 ns against 0.8 ns; phases 1
to 3 (0.599 to 0.692 ns), clk_cfg (0.198 ns) and the 494 crossing pairs
(-0.269 ns against 0.3 ns) pass. The latest sink is the tracker's
delta[17] register, whose clock the ECO's useful skew delayed up to its own
group's latest arrival; bounding the step by the domain's window instead is
the next fix. Hold buffers take 6.28% of the cell area.
Run r23, the release build, bounds the step by clk_core's earliest sink
plus 0.75 ns. On its final top the check reads clk_core 0.892 ns (5.188 to
6.081 ns) and shift phase 0 0.866 ns; phases 1 to 3, clk_cfg and the
crossing pairs pass as in r22. The latest sink is the tracker's pn_q[9]
register: the step counts 0.1 ns for each buffer of a chain and sign-off
reads 0.118 to 0.138 ns, so a chain planned inside the bound ends beyond
it (run record r23). Hold buffers take 6.29% of the cell area.
Runs r24 and r25 count 0.13 ns a stage. On r24's final top the check reads
clk_core 0.800 ns (5.203 to 6.003 ns) and shift phase 0 0.795 ns, and
passes with no margin; on r25's, whose last ECO stage moved four datapath
buffers, clk_core 0.808 ns (5.203 to 6.011 ns, latest
u_tracker/u_datapath/pn_q[7]) and shift phase 0 0.804 ns, and fails. The
latest sink ends 0.045 to 0.053 ns beyond the bound that the ECO's own
view sets (earliest sink plus 0.75 ns); commit 9be49a4 sets the bound at
0.70 ns (run record r25). Hold buffers take 6.29% of the cell area in r25.
Run r26 signs off that commit: on its final top the check reads clk_core
0.749 ns (5.207 to 5.956 ns), shift phases 0.579 to 0.748 ns, clk_cfg
0.196 ns and the crossing pairs -0.260 ns, and passes; hold buffers take
6.29% of the cell area (3,841 cells), and DR-10 passes there. Release
1.1 (run r27), built from an empty build folder, gives the same final top
byte for byte and the same figures.

SR-2 is timed with the spread in the constraints of every mode. In the whole
sign-off run of r23 (the release build) setup captured by clk_cfg passes in
every mode, hold passes everywhere, and the two setup misses (-0.165 and
-0.033 ns at the slow corner, the tracker's delta[17] and delta[16]
registers) are launched and captured by clk_core, so none of the misses
comes from the clk_cfg spread. SR-2 stays open on those two misses (run
r22's sign-off missed setup by 0.010 ns and hold by 0.084 ns on one clk_core
endpoint each).
In run r25's sign-off setup and hold pass in every mode at every corner
(setup +0.207 ns at the slow corner, hold +0.020 ns at the fast one), and
flat timing of the top with its four slices passes all eight sessions with
the same figures, so SR-2 passes there. Runs r26 and r27 pass both again
(setup +0.135 ns, hold +0.021 ns).

SR-5 is covered by the bench run test=boundary of ``signoff run
signoff/srch_top.toml --only bench``. With the search running and COMMIT
set, rst_cfg_n is held low for eight clk_cfg cycles from each of the twelve
clk_core cycles between ten before and one after a dwell boundary. For a
reset that starts two to ten cycles before the boundary the shadows keep the
old set, and from one cycle before it on the whole new set loads. No reset
leaves a mixed or cleared set, and the search runs on in every dwell, with
each of the 512 offsets of a reporting dwell received or counted in DROPS.
On a copy of the RTL whose registers clear on the second clk_cfg edge of the
reset, before COMMIT and without the freeze, the same run fails: the
cleared set loads and the search stops.

4. Findings in the RTL
======================

A reading of release 1.1's RTL against the specification gave RR-1 and
RR-2. RR-3 and RR-4 came from the work on their fix, and RR-5 to RR-9 from
simulation of the fixed RTL at 12 and 20 lanes. All are fixed in release
1.2. Each test below but RR-12's failed on the RTL before its fix, with
the lines quoted in run record r31, and in run record r32 for RR-10. The
following table gives them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 30

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run, and its state
   * - RR-1
     - When the MBIST request falls before done (tap_trst_n or a new
       instruction during a test), the controller lowers the BIST enable at
       its next clk_core edge. The March C- engines of the segment buffers
       and the PN table have no stop and run on, and their memory enable
       drives A_BIST_MEN of those three macros without gating. The macros
       are therefore accessed in the cycle before and the cycle after
       A_BIST_EN falls, which the SRAM does not allow. The slice tables and
       the Hadamard buffer hold both enables low around the change and are
       not affected.
     - medium
     - Fixed in release 1.2. The controller lowers a run signal, which gates
       the memory enables of the three engines, one cycle before it lowers
       the BIST enable (specification, Section 6.3).
     - Assertions of the A_BIST_EN rule at the four top macros in every
       bench run, with aborts by tap_trst_n and by a new instruction at
       every element's first and last address in the mbist run. The MBIST
       simulation checks the rule at all 20 macros through 14 aborted
       tests. Both fail on release 1.1's RTL. State: see Section 3.
   * - RR-2
     - An overrun does not stop the sweep in progress. Only a realigning
       fe_sync or MBIST halts a sweep, and an overrun abandons only a dwell
       that is still in progress. After an overrun the input stage writes
       the next-but-one segment into the buffer that the sweep is still
       reading, so later passes read words of the new segment, and where a
       write and a broadcast read meet on the buffer the write takes it.
       When the sweep is the last segment of a dwell, that dwell is no
       longer in progress, and its reports leave with a mix of the two
       segments' data. At 12 lanes a sweep holds the sequencer for 46,903
       cycles after its segment ends, so an overrun needs segments of at
       most that length against 49,152, which is a front end about 4.8%
       faster than nominal.
     - low
     - Fixed in release 1.2. The input stage writes no segment into the buffer
       that a running sweep reads, so the sweep ends on its own data, and
       OVERRUN counts the segment that is not written (specification,
       Section 2.1).
     - Bench run resets: a front end at 11 cycles a sample puts an overrun
       on the last segment of two one-segment dwells, one losing two
       segments and one losing one, with every report of both dwells and
       OVERRUN and DROPS checked against the model. It fails on the frozen
       RTL. State: see Section 3.
   * - RR-3
     - After a realigning fe_sync that halts a running sweep, the results of
       the halted pass and of the pass before it reach the peak units after
       their one-cycle flush and leave as reports of the abandoned dwell
       with wrong values (at 20 lanes, offset 182 with peak energy 35,652
       where its own segment gives 35,989).
     - medium
     - The sequencer keeps a discard flag from the realign until the next
       segment is taken, and the peak units are flushed while it is set.
     - Bench run boundary: realigns 1,201, 2,459 and 3,747 cycles after
       segment 0's last sample, and no report of the abandoned dwell from
       40 cycles after the sync. Before the fix 8 reports left at 1,201.
       State: see Section 3.
   * - RR-4
     - A realigning fe_sync that reaches the sequencer in the cycle after it
       takes a segment abandons the dwell, but the decision two cycles
       later still starts the sweep, which holds buffer 0, so the new
       segment 0 is not written and OVERRUN reads 1.
     - medium
     - No decision follows a take when a resync arrives in between.
     - Bench run boundary: syncs 1, 2 and 3 cycles after segment 0's last
       kept sample. Before the fix the one at 2 cycles gave OVERRUN 1, 512
       reports of the abandoned dwell and no sweep of the new segment 0.
       State: see Section 3.
   * - RR-5
     - A realign after a dwell's sweep has ended, while its last results
       are still leaving, flushed the half contexts, the finished reports
       and the Ec/Io divider, so reports were lost without a count in DROPS.
     - medium
     - A realign with no sweep running flushes nothing.
     - Bench run boundary: a realign 8 cycles after the latest sweep end
       of specification, Section 3. Before the fix 507 of 512 reports left
       and DROPS stayed 0. State: see Section 3.
   * - RR-6
     - A load that moves or enables a finger in cycle 0 of its tracker slot
       wrote the new position on the edge that took the slot's snapshot,
       so the finger read its PN table entry from the old position and
       sent no report for one to five half-slots.
     - medium
     - The restart entry is formed in the service cycle from the current
       sample index and position, and the snapshot of the index is gone.
     - Bench run restarts: one COMMIT moves all eight fingers 1,152 to 3,412
       chips, loaded in cycle 0 of finger 7's slot. Before the fix finger 7
       missed its first half-slot. State: see Section 3.
   * - RR-7
     - After an MBIST stop with a realign inside it, the first sample after
       the stop wrote the sample index on the edge that took the slot's
       snapshot, so a finger served next read the entry of the stale index
       and missed its first one or two half-slots after the refill. A load
       that turns track_en on, the first finger enabled and a realign
       had the same edge order.
     - medium
     - As RR-6.
     - Bench run restarts: MBIST, a realign 5,064 cycles before BYPASS ends
       the test, with the first sample in cycle 0 of finger 5's slot.
       Before the fix finger 5 sent no report. State: see Section 3.
   * - RR-8
     - STATUS read OKAY with zero when the read was accepted at the first
       or second clk_cfg edge after rst_core_n fell, because its flags
       cleared with the core's asynchronous reset while reads still
       passed.
     - low
     - STATUS is read from copies that hold through the reset and clear on
       status_clear, as IO, GAIN, DROPS, OVERRUN and FPOS do. The copies
       follow their flags one clk_core cycle late, so at a sweep's start
       STATUS can show the new dwell number one cycle before sweep active.
     - Bench run boundary: STATUS reads accepted 1 to 6 clk_core edges
       after rst_core_n falls. Before the fix 1 to 4 edges read OKAY with
       zero. State: see Section 3.
   * - RR-9
     - The BIST enable was held by case analysis in every mode at both
       levels, so its paths to the SRAMs, the Hadamard buffer and the
       slices' bi_enable registers were never timed, although the exit
       sequence of specification, Section 6.3 needs them within a cycle.
     - medium
     - No case analysis on the BIST enable; its paths are timed in all
       four modes, and bi_enable is budgeted like the slice's other inputs
       (timing constraints, Section 3).
     - Sign-off of both levels, all four modes. State: see Section 3.
   * - RR-10
     - An MBIST stop that ended by an abort before the sweep's next pass
       boundary let the sweep run on to its end after its dwell was
       abandoned, and most of its reports left. Found by reading while
       fixing RR-3.
     - low
     - Such a sweep now halts and is discarded as in RR-3.
     - Bench run boundary: a request 60 cycles into pass 3, aborted by
       BYPASS 200 cycles later, and two whole tests requested inside a
       sweep. On the RTL before the fix the aborted case failed with 488
       reports of the abandoned dwell at 12 lanes.
   * - RR-11
     - Reports in the report FIFO, at most 16, and a report taken in the
       realign cycle still leave after a realign, within about 20 cycles.
     - low
     - None. They were complete before the dwell was abandoned
       (specification, Section 2.1).
     - Bench run boundary allows 40 cycles after the sync.
   * - RR-12
     - Before the fix of RR-3 and RR-5, a realign 28 cycles before the
       latest sweep end sent the next dwell's reports out of slice order.
     - low
     - Expected to be removed with RR-5, since the flush no longer cuts
       a finished sweep.
     - Bench run boundary places the realign there and checks the next
       dwell whole and in order; it passes on the fixed RTL at 12 and 20
       lanes. The same placement also passes on the RTL before the fix,
       so the case does not reproduce the old failure, which stays
       unshown in the bench.

5. Review of the functional ECO
===============================

The changed sections of the specification (Sections 2.1 and 6.3) and of the
interface (Section 6), with the planned patch, were reviewed against the
requirements by working concrete cases through them: an abort in each March
element and at its first and last address, in the cycle that done rises and
followed at once by a new request; an overrun in each pass of a sweep and on
the last segment of a dwell, during MBIST and during a resync; and a reset
of each domain in the middle of either. Where reading could not settle a
case it was simulated on a copy of the patched RTL with a behavioural SRAM
that checks the A_BIST_EN rule. The first patch kept the rule at every
macro in aborts at every run cycle from 0 to 5,200, against 2,007
violations on the frozen RTL. The following table gives the findings. ER-1
to ER-5 changed the patch before its first ECO run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 30

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run, and its state
   * - ER-1
     - The first patch stopped the sweep at its next pass boundary after an
       overrun. The pass running on still lost 4 to 6 reads to the input
       stage's writes of the next segment into its buffer (an overrun at
       cycle 89 of the last pass put words 0 to 3 of segment 2 in place of
       words 179, 270, 361 and 452), and the dwell's 128 reports were sent.
     - high
     - The input stage writes no segment into the buffer that a running
       sweep reads. The sweep runs to its end, and OVERRUN also counts the
       segment that is not written (specification, Section 2.1).
     - Bench run resets, overrun case (one segment lost and two segments
       lost). State: see Section 3.
   * - ER-2
     - With the first patch a dwell stopped on its last segment still sent
       the reports of the passes already finished (60 reports for an
       overrun in pass 40), although the text said it sent none.
     - high
     - As ER-1: the sweep is no longer stopped, so the dwell reports in
       full, from its own segment.
     - As ER-1.
   * - ER-3
     - Release 1.1 too: after an abort, the next test read fail bits for
       good macros (fail = 0xFFFF7 in 222 of 401 abort points, 275 on the
       frozen RTL). A start clears an engine's fail bits but not its
       compare pipeline, so a read issued just before the start is
       compared after it.
     - high
     - The controller holds the start for three cycles, which clears the
       pipeline before the March begins. The engine is a slice file and is
       not changed.
     - Bench run mbist: a test requested at once after an abort at address
       4,609 must pass. MBIST simulation: a full test after 14 aborts must
       pass for all 20 SRAMs. State: see Section 3.
   * - ER-4
     - Release 1.1 too: done could be recorded one cycle after a new start
       from engines left running by an aborted test (abort at run cycle
       3,575, request again 12 cycles later), with fail bits set.
     - medium
     - Done counts only on a rise after the held start.
     - As ER-3.
   * - ER-5
     - With the first patch a request that fell in the last settle cycle
       gave a one-cycle BIST enable pulse at all 20 macros. The rule held.
     - low
     - An exit before the run state lowers the BIST enable at once.
     - By reading the patch. No test aborts in the settle state.
   * - ER-6
     - The slice and Hadamard engines still drive A_BIST_MEN after an exit,
       while A_BIST_EN is low, and before the next start.
     - low
     - None in the RTL: the macro ignores its BIST inputs while A_BIST_EN
       is low, and the March's first element overwrites a word written
       before the start. The specification says so (Section 6.3).
     - The A_BIST_EN rule monitors in the bench and the MBIST simulation.
   * - ER-7
     - The run signal is a new combinational path from the test block to
       the A_BIST_MEN pins of three macros.
     - medium
     - None in the RTL. The ECO's sign-off times these pins in all four
       modes at every corner.
     - Sign-off of the ECO top, slack. State: see Section 3.
   * - ER-8
     - What MBIST_STAT reads when an exit meets done was not specified.
     - low
     - The specification now gives it (Section 6.3).
     - Bench run mbist and the MBIST simulation abort in the cycle that
       done rises and read done = 1.
   * - ER-9
     - An abandoned dwell uses up its dwell number, which was not
       specified.
     - low
     - The specification now says so (Section 2.1).
     - None.
