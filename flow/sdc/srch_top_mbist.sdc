# =============================================================================
# srch_top_mbist.sdc : Top constraints, memory BIST mode
# =============================================================================

set sdc_mode mbist
set sdc_dir  [file dirname [info script]]

source $sdc_dir/srch_top_clocks.sdc

# =============================================================================
# Mode
# =============================================================================
# Functional clocks, as in func. The BIST enable is not held here: its
# clk_core register is set and cleared during operation by the TAP's MBIST
# instruction, so its paths to the SRAMs, the Hadamard buffer and the slices
# are timed in every mode.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_pins $shift_select_pin]

source $sdc_dir/srch_top_ports.sdc
source $sdc_dir/srch_top_exceptions.sdc
