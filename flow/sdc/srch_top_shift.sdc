# =============================================================================
# srch_top_shift.sdc : Top constraints, scan shift mode
# =============================================================================

set sdc_mode shift
set sdc_dir  [file dirname [info script]]

source $sdc_dir/srch_top_clocks.sdc

# =============================================================================
# Mode
# =============================================================================
# Shift phases through the clock muxes and scan enables on.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_pins $shift_select_pin]

source $sdc_dir/srch_top_ports.sdc
source $sdc_dir/srch_top_exceptions.sdc
