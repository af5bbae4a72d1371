# =============================================================================
# top_route.tcl : Top global and detailed routing
# =============================================================================

source [file dirname [info script]]/common.tcl

# common.tcl sets four threads for every stage. The top's routing stages take
# the count that make gives them: in run r14 the 12 threads given on the
# command line were overridden, and the detailed route ran on four.
if { [info exists ::env(ROUTE_THREADS)] } {
  set_thread_count $::env(ROUTE_THREADS)
}

set route_stage $::env(ROUTE_STAGE)

source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/rebuffer_chains.tcl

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

  # The default displacement limit left two report registers unplaced after
  # repair in run r14 (DPL-0036); a wider one is tried before giving up.
  proc legalize { } {
    if { [catch { detailed_placement } message] } {
      puts "detailed placement failed ($message), again with a wider displacement"
      detailed_placement -max_displacement {2000 200}
    }
  }

  # ===========================================================================
  # Rebuffer chains
  # ===========================================================================
  # Taken out before the route: removing a buffer after it crashes the
  # router (GlobalRouter::removeNet, signal 11, run r14).
  puts "rebuffer cells in chains removed: [remove_rebuffer_chains]"

  # ===========================================================================
  # Fanout buffers
  # ===========================================================================
  # Placement splits a wide net into a chain of 1x and 2x buffers, eight
  # loads a stage, at 0.5 to 0.8 ns a stage across the spine (3.5 ns on the
  # report stage's select), and timing repair leaves most of them. Every
  # such buffer with four loads or more takes the 4x size.
  set fanout_buffer [[ord::get_db] findMaster sg13g2_buf_4]
  set resized 0
  foreach inst [$block getInsts] {
    if { ![regexp {^sg13g2_buf_[12]$} [[$inst getMaster] getName]]
         || [regexp {(^|/)(clk|delaybuf|hold|anchor)} [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if { $net == "NULL" || [llength [$net getITerms]] < 5 } {
      continue
    }
    $inst swapMaster $fanout_buffer
    incr resized
  }
  puts "fanout buffers resized: $resized"

  # ===========================================================================
  # Clock skew
  # ===========================================================================
  # The clock ECO (clock_eco.tcl) runs here on placement parasitics, ahead
  # of the route and of timing repair, under the func SDC's case analysis.
  # In run r15b it ran only in the ECO stage on the routed top: its pads and
  # the hold repair that followed them (1,982 buffers) changed 5,699 routed
  # nets, and the detailed router then started over the whole top. The ECO
  # stage runs it again on extracted parasitics, where it trims what the
  # route changed.
  estimate_parasitics -placement
  set ::eco_touched [dict create]
  source [file dirname [info script]]/clock_eco.tcl
  legalize

  # ===========================================================================
  # Diodes
  # ===========================================================================
  # The slice abstract carries no antenna values, so the wiring that joins a
  # slice output to a top gate is checked against no diode. Each top gate
  # driven by a slice gets a diode beside its input, and each top input port
  # one beside its pin.
  set diodes 0
  proc place_diode { net x y } {
    set block [ord::get_db_block]
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set inst [odb::dbInst_create $block $diode antenna_diode_[incr ::diodes]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
  }

  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] != "INPUT" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    set box [$bterm getBBox]
    place_diode $net [$box xMin] [$box yMin]
  }
  set port_diodes $diodes

  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != "srch_slice" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isOutputSignal] || $net == "NULL" } {
        continue
      }
      foreach load [$net getITerms] {
        if { [$load isInputSignal] && ![[[$load getInst] getMaster] isBlock] } {
          lassign [[$load getInst] getLocation] x y
          place_diode $net $x $y
        }
      }
    }
  }
  set slice_gate_diodes [expr { $diodes - $port_diodes }]

  # Each input of a slice and of an SRAM gets a diode beside its pin outside
  # the macro (diodes.tcl): the top's wire is checked against no gate there,
  # and an SRAM's own wire takes up to 41% of the ratio limit.
  source [file dirname [info script]]/diodes.tcl
  set halo [ord::microns_to_dbu $flow_setting(MACRO_HALO)]
  set slice_input_diodes [diodes_at_macro_inputs block $halo slice_input_diode]
  set sram_diodes [diodes_at_macro_inputs sram $halo sram_diode]
  puts "antenna diodes: $port_diodes at ports, $slice_gate_diodes at gates driven by slices,\
    $slice_input_diodes at slice inputs, $sram_diodes at SRAM inputs"
  # The anchor buffers are dont-touch, which global_connect skips
  # (ODB-0383): until run r14 their supply pins had no net in the database.
  set anchors {}
  foreach inst [$block getInsts] {
    if { [$inst isDoNotTouch] } {
      $inst setDoNotTouch 0
      lappend anchors $inst
    }
  }
  global_connect
  foreach inst $anchors {
    $inst setDoNotTouch 1
  }
  puts "dont-touch cells joined to the supplies: [llength $anchors]"
  detailed_placement
  check_placement -verbose

  # ===========================================================================
  # Global route
  # ===========================================================================
  # The tree's nets carry a double-spacing rule. In run r13 the router took
  # it off one net at a time when it could not clear the overflow, and began
  # its rip-up rounds again each time (GRT-0273, 42 nets, 65 minutes), so the
  # rule is taken off every net before the route.
  set ndr_nets 0
  foreach net [$block getNets] {
    if { [$net getNonDefaultRule] != "NULL" } {
      $net setNonDefaultRule NULL
      incr ndr_nets
    }
  }
  puts "non-default rules taken off: $ndr_nets nets"

  set congestion_report $build_dir/reports/groute_final_congestion.rpt
  file delete -force $congestion_report
  # The placement's layer adjustments (0.65 on Metal2, 0.5 on Metal3) left
  # the spine over capacity after 100 rip-up rounds, so the router is given
  # the tracks back and fewer rounds, and the detailed router takes the rest.
  foreach { layer value } { Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15 } {
    set_global_routing_layer_adjustment $layer $value
  }
  global_route -congestion_iterations 10 -allow_congestion -verbose \
    -congestion_report_file $congestion_report
  # The router writes the report only when some cell is over capacity.
  if { [file exists $congestion_report] } {
    set handle [open $congestion_report r]
    puts "congested cells: [regexp -all {bbox =} [read $handle]]"
    close $handle
  } else {
    puts "congested cells: 0 (no overflow, no report written)"
  }

  # The congestion map of this route, before any repair.
  set pictures [list [list $build_dir/reports/top_congestion.png $flow_setting(PICTURE_WIDTH) {} {Routing All}]]
  gui::show "source [file dirname [info script]]/picture.tcl" false

  estimate_parasitics -global_routing
  puts "after global route"
  report_corners

  # ===========================================================================
  # Repair on routed parasitics
  # ===========================================================================
  # scan_mode and the shift select are left free, as in the clock tree stage.
  unset_case_analysis [get_ports scan_mode]
  unset_case_analysis [get_pins $shift_select_pin]
  # Left free, the shift select is timed from its clk_test register to every
  # scan enable, against clk_core and clk_cfg (hold -2.8 ns at 22,000 pins in
  # run r14). It changes only while those clocks are stopped (specification,
  # section 6.1), and sign-off holds it constant in every mode but shift,
  # where the phases clock the chains, so in this session it is no path.
  set_false_path -through [get_pins $shift_select_pin]
  repair_design
  global_route -start_incremental
  legalize
  global_route -end_incremental -allow_congestion

  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
  # A margin of 0.08 ns took about 1,700 hold buffers into the full spine
  # here; legalizing them moved cells by up to 338 um, and setup fell from
  # 0.05 to -5.47 ns (run r17).
  repair_timing -hold  -hold_margin  0.05
  global_route -start_incremental
  legalize
  global_route -end_incremental -allow_congestion

  # ===========================================================================
  # Antennas
  # ===========================================================================
  # The diodes' legalization can fail by the report FIFO at the east end
  # (DPL-0036, run r14). The cells are then legalized with a wider
  # displacement, and the whole design is routed again, so that every guide
  # matches the final placement; the detailed route repairs what is left.
  if { [catch { repair_antennas -iterations 3 -ratio_margin 20 -allow_congestion } message] } {
    puts "antenna repair stopped ($message)"
    legalize
    global_route -congestion_iterations 10 -allow_congestion
  }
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
