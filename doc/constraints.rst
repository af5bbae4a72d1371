=====================================
Smeltworks-SRCH timing constraints
=====================================

1. Design
=========

Both levels are constrained in four modes: func, shift, capture and mbist.
Each mode has its own SDC file per level (``srch_top_MODE.sdc`` and
``srch_slice_MODE.sdc``), which sets the mode, reads the shared clock file,
applies the mode's case analysis and then reads the shared port and exception
files. The flow reads the func files. Sign-off reads all four.

Port budgets count from the mean clock arrival at the registers, so they are
written against ``at_mean_arrival`` and follow the clock tree once it is
built. Every clock carries 0.05 ns of hold and 0.25 ns of setup uncertainty,
and every cell and net is derated by 5% early and late.

2. Clocks
=========

The following table lists the top's clocks.

==============  ================================  ==========  ====================
Clock           Source                            Period      Modes
==============  ================================  ==========  ====================
clk_core        port clk_core                     8.477 ns    func, capture, mbist
clk_cfg         port clk_cfg                      16.954 ns   func, capture, mbist
clk_test        port clk_test                     20 ns       all
clk_shift0..3   phase buffer outputs in u_test    40 ns       shift
==============  ================================  ==========  ====================

clk_cfg is clk_core divided by two outside the block with rising edges
aligned (specification, Section 5.1). It is created on its own port with
clk_core's phase, so paths between the two are timed as ordinary synchronous
paths. Its source latency is -0.2 ns early and +0.2 ns late, which times the
crossings against an arrival spread of 0.2 ns either way at the ports. Paths
within clk_cfg get this spread back as common path pessimism.

clk_test is asynchronous to clk_core and clk_cfg. The shift phases are
generated from clk_test at the outputs of the phase generator's buffers. Phase
p rises at 10p ns of a 40 ns frame (edges 1 3 5, 2 4 6, 3 5 7 and 4 6 8 of
clk_test), so phases 1 and 3 come from falling edges. In shift mode they are
synchronous to clk_test and to each other, so chain hops between phases and
lockup latches are timed with their 10 ns offsets.

The slice has one clock on its port clk, which is clk_core (8.477 ns) in
func, capture and mbist and clk_shift (40 ns) in shift.

3. Modes
========

Each mode holds the test controls by case analysis. The following table gives
the values at the top.

=========  =========  =======  ============
Mode       scan_mode  scan_en  shift select
=========  =========  =======  ============
func       0          free     0
shift      1          1        1
capture    1          0        0
mbist      0          free     0
=========  =========  =======  ============

The shift select is held at the output of ``u_test/u_shift_sel_buf``. It
drives every clock mux select, every scan enable and every clock gate's test
enable, so one constant sets the whole clock structure of a mode. The slice
holds scan_mode and scan_en at its ports with the same values.

The BIST enable is not held in any mode. It is the clk_core register
``bist_en`` of the MBIST controller, which the TAP's MBIST instruction sets and
clears while the block runs, and the exit sequence of specification, Section
6.3 relies on its arriving within the cycle. Its paths through
``u_test/u_bist_en_buf`` to the SRAMs' A_BIST_EN, the Hadamard buffer and each
slice's ``bi_enable`` register are therefore timed as ordinary clk_core paths
in func and mbist, and in shift and capture as the scan register it is there.
func and mbist thus time the same paths.

The constraints name these kit cells, whose instance names are fixed in the
RTL. A ``?`` in each pattern stands for the hierarchy separator, which is a
slash where synthesis keeps a module and a dot where it flattens one. The
following table lists the pins.

==========================================  ==================================
Pin                                         Use
==========================================  ==================================
u_test/g_phase[p].u_phase_buf/u_cell/X      source of clk_shift<p>
u_test/u_shift_sel_buf/u_cell/X             shift select, case analysis
==========================================  ==================================

4. Ports
========

Every input is driven by sg13g2_buf_4 and every output carries 20 fF. The
minimum delays are zero on both sides. The following table gives the top's
budgets outside the block.

==================  ===================  ========  ==========================
Ports               Clock                Budget    Shift mode
==================  ===================  ========  ==========================
fe\_                clk_core             5.51 ns   20 ns on clk_shift0
rpt\_               clk_core             3.39 ns   20 ns on clk_shift2
axi\_               clk_cfg              7.6 ns    20 ns on clk_shift3
tap_tms, tap_tdi    clk_test, rising     10 ns     10 ns on clk_test
tap_tdo             clk_test, falling    10 ns     10 ns on clk_test
scan_en             clk_test, rising     10 ns     held at 1
scan_in, scan_out   clk_core             4.24 ns   20 ns on the chain's phase
==================  ===================  ========  ==========================

In shift mode each port is timed to half the period of the phase that clocks
its registers. The input stage is in phase group 0, the report port in group
2, and the configuration registers behind the clk_cfg mux in group 3. Chain c
is on phase c / 4. TDO leaves on the falling edge of clk_test, so its budget
counts from the falling edge. scan_mode is a strap and is never timed.

Every slice port is registered on both sides of the edge. The top's half takes
60% of the period and the slice's 40%, which is 5.09 ns outside in func,
capture and mbist and 24 ns in shift. bi_enable is budgeted like the other
inputs in every mode. rst_n is a register of the top outside scan mode and is
timed like data there.

5. Exceptions
=============

The following table lists every exception and its reason. The SDC files carry
the same reason above each one. Every bound ignores clock latency, and hold
is cut on the same paths.

==================  ==========  =========  ========================================
From, to            Bound       Modes      Reason
==================  ==========  =========  ========================================
rst_core_n          8.477 ns    all        The reset is asserted asynchronously and
                                           released through the phase groups'
                                           synchronizers, or in scan mode through
                                           the bypass with the clocks stopped. The
                                           bound keeps assertion within one cycle.
rst_cfg_n           16.954 ns   all        As for rst_core_n, in clk_cfg.
tap_trst_n          20 ns       all        As for rst_core_n, in clk_test.
clk_test, clk_core  8.477 ns    func,      The MBIST request enters the core through
                                capture,   a two-stage synchronizer. The clocks have
                                mbist      no fixed phase.
clk_core, clk_test  8.477 ns    func,      MBIST done enters clk_test through a
                                capture,   synchronizer. The fail bits are held from
                                mbist      the recording of done and read only
                                           behind the synchronized done.
slice rst_n         40% of the  shift,     In scan mode rst_n comes from the top's
                    period      capture    pin through the bypass, with no register
                                           ahead of it.
==================  ==========  =========  ========================================

Four registers take a reset pin on their data input rather than on their
reset. They are the first stages of the two clear delays (``u_status_clear``
in clk_core from rst_core_n, ``u_config/u_clear`` in clk_cfg from
rst_cfg_n) and of the two running-flag synchronizers
(``u_config/u_core_running`` in clk_cfg from rst_core_n,
``u_config/u_cfg_running`` in clk_core from rst_cfg_n). Their paths are
timed against the reset bounds above in every mode. OpenSTA still lists
their D pins as unconstrained endpoints, because a reset pin carries no input
delay and so has no launching clock. The pins are asynchronous, so they are
given no clock, and the four endpoints are expected in the unconstrained
list of both the block and the flat timing.

The case analysis of each mode is given in Section 3.

No path is cut in full, and no clock group is declared. The crossings above
keep a bound, so a synchronizer input that is routed far from its first stage
still fails timing. The crossing schemes that sign-off checks in the netlist
are listed in each level's sign-off settings.
