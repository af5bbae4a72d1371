# =============================================================================
# srch_slice_func.sdc : Slice constraints, functional mode
# =============================================================================

set sdc_mode func
set sdc_dir  [file dirname [info script]]

source $sdc_dir/srch_slice_clocks.sdc

# =============================================================================
# Mode
# =============================================================================
# Functional operation, scan enables low
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source $sdc_dir/srch_slice_ports.sdc
source $sdc_dir/srch_slice_exceptions.sdc
