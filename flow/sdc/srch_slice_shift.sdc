# =============================================================================
# srch_slice_shift.sdc : Slice constraints, scan shift mode
# =============================================================================

set sdc_mode shift
set sdc_dir  [file dirname [info script]]

source $sdc_dir/srch_slice_clocks.sdc

# =============================================================================
# Mode
# =============================================================================
# Scan shift on the slice's phase, scan enable high.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source $sdc_dir/srch_slice_ports.sdc
source $sdc_dir/srch_slice_exceptions.sdc
