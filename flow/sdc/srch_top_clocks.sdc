# =============================================================================
# srch_top_clocks.sdc : Top clocks, uncertainty and derates by mode
# =============================================================================

# Kit cells at the clock and test sources
# The ? stands for the hierarchy separator, which is / where synthesis keeps a
# module and . where it flattens one, so the names hold either way.
set phase_pins {
  {u_test?g_phase[0].u_phase_buf?u_cell/X}
  {u_test?g_phase[1].u_phase_buf?u_cell/X}
  {u_test?g_phase[2].u_phase_buf?u_cell/X}
  {u_test?g_phase[3].u_phase_buf?u_cell/X}
}
set shift_select_pin {u_test?u_shift_sel_buf?u_cell/X}

set core_period  8.477
set cfg_period   16.954
set test_period  20.0
set shift_period 40.0

# =============================================================================
# Functional clocks
# =============================================================================
if {$sdc_mode ne "shift"} {
  create_clock -name clk_core -period $core_period [get_ports clk_core]

  # clk_cfg is clk_core divided by two outside the block, rising edges aligned,
  # so it is a port clock of clk_core's phase and the crossings are timed as
  # synchronous paths. The divider may place its edges up to 0.2 ns either side
  # of clk_core's at the ports, which the early and late source latencies cover.
  create_clock -name clk_cfg -period $cfg_period -waveform [list 0 $core_period] [get_ports clk_cfg]
  set_clock_latency -source -early -0.2 [get_clocks clk_cfg]
  set_clock_latency -source -late   0.2 [get_clocks clk_cfg]
}

# =============================================================================
# Test clocks
# =============================================================================
create_clock -name clk_test -period $test_period [get_ports clk_test]

# Shift phases at the phase generator's output buffers, rising at 0, 10, 20
# and 30 ns of a 40 ns frame on alternate edges of clk_test. They are created on
# these inner pins because the clock muxes select them only in shift mode.
if {$sdc_mode eq "shift"} {
  foreach phase {0 1 2 3} {
    set edges [list [expr {$phase + 1}] [expr {$phase + 3}] [expr {$phase + 5}]]
    create_generated_clock -name clk_shift$phase -source [get_ports clk_test] -edges $edges \
      [get_pins [lindex $phase_pins $phase]]
  }
}

# =============================================================================
# Uncertainty and derates
# =============================================================================
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05
