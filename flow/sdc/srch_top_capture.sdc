# =============================================================================
# srch_top_capture.sdc : Top constraints, scan capture mode
# =============================================================================

set sdc_mode capture
set sdc_dir  [file dirname [info script]]

source $sdc_dir/srch_top_clocks.sdc

# =============================================================================
# Mode
# =============================================================================
# Functional clocks through the clock muxes, reset bypass on.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins $shift_select_pin]

source $sdc_dir/srch_top_ports.sdc
source $sdc_dir/srch_top_exceptions.sdc
