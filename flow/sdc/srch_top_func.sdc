# =============================================================================
# srch_top_func.sdc : Top constraints, functional mode
# =============================================================================

set sdc_mode func
set sdc_dir  [file dirname [info script]]

source $sdc_dir/srch_top_clocks.sdc

# =============================================================================
# Mode
# =============================================================================
# Functional clocks through every clock mux
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_pins $shift_select_pin]

source $sdc_dir/srch_top_ports.sdc
source $sdc_dir/srch_top_exceptions.sdc
