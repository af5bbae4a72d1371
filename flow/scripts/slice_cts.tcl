# =============================================================================
# slice_cts.tcl : Slice clock tree and timing repair
# =============================================================================

source [file dirname [info script]]/common.tcl

# =============================================================================
# Corners
# =============================================================================
# Setup and hold are repaired at the slow and the fast corner together.
define_corners slow fast
foreach corner { slow fast } {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $corner_suffix($corner) stdcell].lib
  foreach name [macro_names] {
    read_liberty -corner $corner $sram_dir/lib/${name}_[dict get $corner_suffix($corner) sram].lib
  }
}

read_db $build_dir/placed.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_estimates
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}


# =============================================================================
# Port buffers and test straps
# =============================================================================
# scan_en and scan_mode are held by case analysis in every mode, so
# buffer_ports and repair_design would pass them by, and scan_en would reach
# all scan flops unbuffered. The case is lifted for these two steps;
# the SDC is read again after the tree.
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
estimate_parasitics -placement
repair_design

# =============================================================================
# Clock tree
# =============================================================================
# The kit's Liberty limits every net to a fanout of 8, the tree's too, so
# leaf clusters hold 8 sinks. Clusters of up to 100 um with a buffer every
# 150 um gave about a quarter less skew at placement than 60 um and 100 um.
repair_clock_inverters
clock_tree_synthesis \
  -sink_clustering_enable \
  -sink_clustering_size         8 \
  -sink_clustering_max_diameter 100 \
  -distance_between_buffers     150 \
  -buf_list                     {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf                     sg13g2_buf_16 \
  -repair_clock_nets

detailed_placement

# The port budgets count from the tree's mean arrival, so the SDC is read
# again once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach corner { slow fast } {
  report_clock_latency -scenes $corner
}
report_corners

# =============================================================================
# Repair
# =============================================================================
# The func SDC holds scan_mode and scan_en low. Left free, the scan-mode
# reset bypass and the shift paths are repaired as well, which sign-off
# times in the capture and shift modes.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design

# Hold is repaired last, with margin for the fast corner's smaller wire
# capacitance at extraction.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
repair_timing -hold  -hold_margin  0.05 -verbose

detailed_placement
optimize_mirroring
check_placement -verbose

# =============================================================================
# Reports
# =============================================================================
estimate_parasitics -placement
report_design_area
foreach corner { slow fast } {
  report_clock_latency -scenes $corner
}
report_corners

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set hold_count 0
set hold_area  0.0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] } {
    continue
  }
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {(^|/)hold[0-9]+$} [$inst getName]] } {
    incr hold_count
    set hold_area [expr { $hold_area + $area }]
  }
}
puts [format "hold buffers: %d, %.0f um2, %.2f%% of %.0f um2 cell area" \
  $hold_count $hold_area [expr { 100.0 * $hold_area / $cell_area }] $cell_area]

save_stage cts
