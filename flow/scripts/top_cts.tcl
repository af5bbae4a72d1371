# =============================================================================
# top_cts.tcl : Top clock tree and timing repair
# =============================================================================

source [file dirname [info script]]/common.tcl

# =============================================================================
# Corners
# =============================================================================
source [file dirname [info script]]/views.tcl

read_db $build_dir/placed.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_estimates
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# =============================================================================
# Clock roots
# =============================================================================
# Output nets of the four group-clock muxes (clk_core) and the cfg mux
proc mux_net { pattern } {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]] } {
      lappend nets [[$inst findITerm X] getNet]
    }
  }
  return $nets
}
set core_roots [mux_net {g_group_clock*u_mux*u_cell}]
set cfg_roots  [mux_net {u_cfg_mux*u_cell}]
if { [llength $core_roots] != 4 || [llength $cfg_roots] != 1 } {
  error "clock roots: [llength $core_roots] core, [llength $cfg_roots] cfg"
}
set root_names {}
foreach net [concat $core_roots $cfg_roots] {
  lappend root_names [$net getName]
}
puts "clock roots: $root_names"

# =============================================================================
# Port buffers
# =============================================================================
# Sign-off wants a buffer between every switching port and its logic (95
# ports had none in run r15a). buffer_ports passes by an input under case
# analysis, so scan_mode's case is lifted for this step.
unset_case_analysis [get_ports scan_mode]
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
set_case_analysis 0 [get_ports scan_mode]

# =============================================================================
# Clock tree
# =============================================================================
# Leaves of 8 for the kit's fanout limit. The slice views are written from
# the routed slice, so each slice clock pin carries the slice's own tree as
# its insertion delay (1.54 to 2.19 ns at the slow corner) and a pin
# capacitance of a buffer input. The builder pulls those pins earlier by
# that delay and balances the gated branches against the free ones with
# delay buffers.
# The builder takes its root buffer for every level of each gated net's
# tree and for its leaves: in run r21 all 3,073 of its buffers were 16x,
# 139,400 um2, and after the tree 90 of the spine's 640 bins of 50 um were
# over 95% full (of all 640 in its rows). With 8x buffers at every level, the same placement took
# 72,700 um2 of tree (cell area 929,500 um2 against 997,900) with the same
# insertion delay, 5.48 ns to the latest clk_core sink before the balance.
# The roots are found from the SDC's clocks through the muxes: given the mux
# nets as -clk_nets, the builder leaves the nets behind the clock gates
# unbuffered (up to 13 ns of latency) and does not balance them.
repair_clock_inverters
clock_tree_synthesis \
  -sink_clustering_enable \
  -sink_clustering_size         8 \
  -sink_clustering_max_diameter 100 \
  -distance_between_buffers     150 \
  -buf_list                     {sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf                     sg13g2_buf_8 \
  -tree_buf                     sg13g2_buf_8 \
  -sink_clustering_buffer       sg13g2_buf_8 \
  -repair_clock_nets

detailed_placement

# =============================================================================
# Balance
# =============================================================================
# The builder's own balancing leaves clk_core's registers spread over about
# 1.1 ns and the slices' registers early. Early subtrees are padded into a
# window of 0.55 ns below the latest sink; the slice's own registers spread
# over 0.53 ns, which leaves little room around them. The window of 0.68 ns
# in run r12 gave 0.826 ns of skew with the slices' registers in, and 0.62
# in run r18b 0.806 ns.
source [file dirname [info script]]/clock_balance.tcl
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  set_clock_latency -source 0 $clock
}
set slice_insertion [view_insertion $::env(SLICE_VIEWS)/srch_slice_slow.lib]
puts "slice insertion at the slow corner: $slice_insertion"
set padding [balance_clock clk_core 0.55 $slice_insertion 0.125]
puts "clk_core padding buffers: $padding"

# The report port's staging registers capture its source selection, about
# 20 gates deep, and sat at the window's floor in run r21's first tree
# (-0.73 ns at its global route, launched 0.5 ns later than captured).
puts "report staging pads: [pad_late_branch clk_core u_report/u_stage_gate/u_cell $slice_insertion 0.05]"
detailed_placement

# =============================================================================
# clk_cfg to clk_core's insertion delay
# =============================================================================
# The two trees are matched where data crosses between them: the mid-range
# arrival of clk_cfg's registers is brought to that of the clk_core
# registers that exchange data with them, a slice's clock pin counted with
# the slice's own mid insertion. Scan inputs and clock-gate enables are no
# crossing (the skew check leaves them out alike). In run r12 the trees were
# matched over all of clk_core's registers instead: their mid arrivals came
# within 0.034 ns, and a crossing pair was still 0.45 ns apart.
estimate_parasitics -placement
set slice_mid [expr { ([lindex $slice_insertion 0] + [lindex $slice_insertion 1]) / 2.0 }]
set partners {}
foreach { from to } { clk_core clk_cfg clk_cfg clk_core } {
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
                  -group_path_count 1000000 -endpoint_path_count 64 -unique_paths_to_endpoint] {
    set pin [expr { $from == "clk_core" ? [get_property $path startpoint] : [get_property $path endpoint] }]
    if { [regexp {/(SCD|SCE|GATE|scan_in\[[0-9]+\])$} [get_full_name [get_property $path endpoint]]] } {
      continue
    }
    dict set partners [get_full_name [get_cells -of_objects $pin]] 1
  }
}
puts "clk_core registers and slices that exchange data with clk_cfg: [dict size $partners]"
if { [dict size $partners] == 0 } {
  error "no crossing between clk_core and clk_cfg found"
}

# Mid-range arrival at a set of registers, source latency left out
proc mid_arrival { clock { cells {} } } {
  set low  1e9
  set high -1e9
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    set arrival [get_property $pin arrival_max_rise]
    if { [get_property [$pin instance] ref_name] == "srch_slice" } {
      if { $cells == {} } {
        continue
      }
      set arrival [expr { $arrival + $::slice_mid }]
    }
    if { $cells != {} && ![dict exists $cells $cell] } {
      continue
    }
    set low  [expr { min($low, $arrival) }]
    set high [expr { max($high, $arrival) }]
  }
  return [list [expr { ($low + $high) / 2.0 }] $low $high]
}

# The earlier tree gets a chain of buffers between its mux and its root buffer
set pad_index 0
for { set pad 0 } { $pad < 60 } { incr pad } {
  set core [mid_arrival clk_core $partners]
  set cfg  [mid_arrival clk_cfg]
  set gap  [expr { [lindex $core 0] - [lindex $cfg 0] }]
  puts [format "pad %d: clk_core partners %.3f (%.3f..%.3f) clk_cfg %.3f (%.3f..%.3f) gap %.3f" $pad \
    {*}$core {*}$cfg $gap]
  if { abs($gap) < 0.07 } {
    break
  }
  set roots [expr { $gap > 0 ? $cfg_roots : $core_roots }]
  foreach net $roots {
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
      -buffer_name clkbuf_cfg_pad_${pad}_[incr pad_index]
  }
  estimate_parasitics -placement
}
detailed_placement

# The port budgets count from the tree's mean arrival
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
# As in the slice, scan mode and shift select are left free, so that the
# capture and shift paths are repaired too.
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_pins $shift_select_pin]
# The shift select changes only while clk_core and clk_cfg are stopped
# (specification, section 6.1), so it is no path here, as in the route
# stage, where timed to every scan enable it read -2.8 ns of hold at
# 22,000 pins (run r14).
set_false_path -through [get_pins $shift_select_pin]
repair_design

repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
repair_timing -hold  -hold_margin  0.05 -verbose

# With the broadcast repeaters and read registers locked in the spine, one
# report FIFO register of 2,519 hold buffers' stage found no site within the
# default displacement (DPL-0036, run r21's first tree); the ECO retries
# alike.
if { [catch { detailed_placement } message] } {
  puts "detailed placement failed ($message), again with a wider displacement"
  detailed_placement -max_displacement {2000 200}
}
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
