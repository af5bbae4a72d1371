# =============================================================================
# srch_slice_mbist.sdc : Slice constraints, memory BIST mode
# =============================================================================

set sdc_mode mbist
set sdc_dir  [file dirname [info script]]

source $sdc_dir/srch_slice_clocks.sdc

# =============================================================================
# Mode
# =============================================================================
# Scan enables low, as in func. bi_enable is not held here: the top's BIST
# enable register is set and cleared while the slice runs, so it is timed as
# data like every other input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source $sdc_dir/srch_slice_ports.sdc
source $sdc_dir/srch_slice_exceptions.sdc
