# =============================================================================
# srch_slice_capture.sdc : Slice constraints, scan capture mode
# =============================================================================

set sdc_mode capture
set sdc_dir  [file dirname [info script]]

source $sdc_dir/srch_slice_clocks.sdc

# =============================================================================
# Mode
# =============================================================================
# Capture on clk_core with the reset bypass on.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source $sdc_dir/srch_slice_ports.sdc
source $sdc_dir/srch_slice_exceptions.sdc
