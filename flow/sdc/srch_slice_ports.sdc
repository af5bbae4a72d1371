# =============================================================================
# srch_slice_ports.sdc : Slice port drivers, loads and budgets
# =============================================================================

source /opt/signoff/sdc.tcl

# Every port is registered on both sides of the slice edge. The top's half
# takes 60% of the period and the slice's 40%.
set outside [expr {0.6 * $slice_period}]
set inside  [expr {0.4 * $slice_period}]

set slice_inputs [get_ports {bc_* ld_* cf_* bi_start bi_enable scan_in[*]}]
set slice_outputs [all_outputs]

# =============================================================================
# Drivers and loads
# =============================================================================
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# =============================================================================
# Budgets
# =============================================================================
set reference [at_mean_arrival $slice_clock]

# rst_n is a register of the top outside scan mode, so it is timed like data
if {$sdc_mode in {func mbist}} {
  set slice_inputs [concat $slice_inputs [get_ports rst_n]]
}

foreach side {-min -max} value [list 0.0 $outside] {
  set_input_delay  {*}$reference $side $value $slice_inputs
  set_output_delay {*}$reference $side $value $slice_outputs
}
