# =============================================================================
# slice_droute.tcl : Slice global and detailed routing
# =============================================================================

source [file dirname [info script]]/common.tcl

set route_stage $::env(ROUTE_STAGE)

define_corners slow fast
foreach corner { slow fast } {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $corner_suffix($corner) stdcell].lib
  foreach name [macro_names] {
    read_liberty -corner $corner $sram_dir/lib/${name}_[dict get $corner_suffix($corner) sram].lib
  }
}

if { $route_stage == "global" } {
  read_db $build_dir/cts.odb
} else {
  read_db $build_dir/groute_final.odb
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_estimates
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}


file mkdir $build_dir/reports

if { $route_stage == "global" } {
  set block [ord::get_db_block]

  # ===========================================================================
  # Antenna diodes
  # ===========================================================================
  # The slice abstract carries no antenna gate area, so the top's wiring to
  # a slice input is checked against no gate. Each input net gets a diode
  # beside its pin inside the slice, and one beside each gate that it drives,
  # so that whichever metal joins the top's wire to a gate also joins a
  # diode. Each SRAM input gets one beside its pin (diodes.tcl).
  source [file dirname [info script]]/diodes.tcl
  set port_diodes 0
  set gate_diodes 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] != "INPUT" || [$net getSigType] != "SIGNAL" || [$bterm getName] == "clk" } {
      continue
    }
    set box  [$bterm getBBox]
    diode_place $net [$box xMin] [expr { [$box yMin] - 4 * [$::diode_master getHeight] }] port_diode
    incr port_diodes
    incr gate_diodes [diodes_at_cell_loads $net input_diode]
  }
  set sram_diodes [diodes_at_macro_inputs sram [ord::microns_to_dbu $flow_setting(MACRO_HALO)] sram_diode]
  puts "antenna diodes: $port_diodes at ports, $gate_diodes at gates driven by ports, $sram_diodes at SRAM inputs"
  global_connect
  detailed_placement
  check_placement -verbose

  # ===========================================================================
  # Global route
  # ===========================================================================
  # A few congested cells at the table bar are left to the detailed router,
  # which has the tracks that the global router's cells round away.
  set congestion_report $build_dir/reports/groute_final_congestion.rpt
  file delete -force $congestion_report
  global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $congestion_report
  # The router writes the report only when some cell is over capacity.
  if { [file exists $congestion_report] } {
    set handle [open $congestion_report r]
    puts "congested cells: [regexp -all {bbox =} [read $handle]]"
    close $handle
  } else {
    puts "congested cells: 0 (no overflow, no report written)"
  }

  estimate_parasitics -global_routing
  puts "after global route"
  report_corners

  # ===========================================================================
  # Repair on routed parasitics
  # ===========================================================================
  # scan_en and scan_mode are left free, as in the clock tree stage.
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion

  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
  repair_timing -hold  -hold_margin  0.05
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion

  # ===========================================================================
  # Antennas
  # ===========================================================================
  repair_antennas -iterations 3 -ratio_margin 20 -allow_congestion
  check_placement -verbose
  check_antennas -report_file $build_dir/reports/groute_final_antennas.rpt

  estimate_parasitics -global_routing
  puts "after repair"
  report_design_area
  report_corners

  save_stage groute_final
} else {
  # ===========================================================================
  # Detailed route
  # ===========================================================================
  detailed_route \
    -output_drc  $build_dir/reports/droute_drc.rpt \
    -or_seed     $flow_setting(OR_SEED) \
    -verbose 1

  # Each antenna repair reroutes the changed nets.
  for { set round 1 } { $round <= 3 && [check_antennas] > 0 } { incr round } {
    repair_antennas -iterations 1 -ratio_margin 20 -allow_congestion
    detailed_route \
      -output_drc  $build_dir/reports/droute_drc.rpt \
      -or_seed     $flow_setting(OR_SEED) \
      -verbose 1
  }
  check_antennas -report_file $build_dir/reports/droute_antennas.rpt

  save_stage routed
}
