# =============================================================================
# eco_close.tcl : Top's closing ECO on the last round's result
# =============================================================================
# The last round's passes leave a few setup misses that resizing cannot
# mend, because a resized cell is legalized too far and undone. In run r32
# the top's sign-off read -0.114 ns on the tracker's pn_addr[7], where the
# finger-select gate u_tracker/_1642_ (sg13g2_a21oi_2) drove 124 fF of wire
# to its one load, a 16x buffer in the datapath, with a 0.82 ns edge. This
# stage moves such a buffer beside its driver, so that the buffer drives
# the wire, and reroutes the nets of the cells that moved. Nothing is added
# or resized.
#
# It also gives every cell its row's orientation. The last round's undo of
# a far move puts a cell back at its old place but keeps the orientation of
# the row it was legalized into, so its rails are flipped: in run r32 the
# sign-off found VDD shorted to VSS on Metal1 at mbist_stop's register and
# u_tracker/u_datapath/_4280_, both undone that way.

source [file dirname [info script]]/common.tcl
if { [info exists ::env(ROUTE_THREADS)] } {
  set_thread_count $::env(ROUTE_THREADS)
}
source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/eco_top.tcl
source [file dirname [info script]]/eco_procs.tcl

# Paths within the margin are read, and a driver qualifies with an edge of
# at least 0.4 ns and its one load a buffer more than 20 um away.
set margin       0.05
set slew_limit   0.4
set far_distance 20.0

read_db $build_dir/eco_last.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_estimates
file mkdir $build_dir/reports

set spef $build_dir/reports/eco_close.spef
extract_spef $build_dir/eco_last.odb $spef
read_scaled_spef $spef
puts "eco_close, before"
report_corners

# =============================================================================
# Buffers moved beside their drivers
# =============================================================================
# The path objects are freed by the next timing update, so the pin names
# are read first.
set names [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 40 \
                -unique_paths_to_endpoint -slack_max $margin] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { ![$pin is_top_level_port] && [get_property $pin direction] == "output" } {
      dict set names [get_full_name $pin] 1
    }
  }
}

set moves {}
foreach name [dict keys $names] {
  set pin [sta::find_pin $name]
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    continue
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isSequential] } {
    continue
  }
  set slew [get_property $pin slew_max]
  if { $slew < $slew_limit } {
    continue
  }
  set loads {}
  foreach load [[$iterm getNet] getITerms] {
    if { [$load isInputSignal] } {
      lappend loads $load
    }
  }
  if { [llength $loads] != 1 } {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if { ![regexp {^sg13g2_buf_} [[$buffer getMaster] getName]] } {
    continue
  }
  lassign [$inst getLocation] dx dy
  lassign [$buffer getLocation] bx by
  set distance [expr { (abs($dx - $bx) + abs($dy - $by)) / 1000.0 }]
  if { $distance > $far_distance } {
    lappend moves [list $buffer $dx $dy $distance $name [$master getName] $slew]
  }
}
puts "buffers to move: [llength $moves] on paths within $margin ns"

# =============================================================================
# Orientation of each cell against its row
# =============================================================================
# R0 and MY share the rails of an R0 row, MX and R180 those of an MX row.
proc row_orientations { } {
  set rows [dict create]
  foreach row [[ord::get_db_block] getRows] {
    dict set rows [lindex [$row getOrigin] 1] [$row getOrient]
  }
  return $rows
}

proc against_row { inst rows } {
  set master [$inst getMaster]
  set y [lindex [$inst getLocation] 1]
  if { [$master isBlock] || [$master isPad] || ![dict exists $rows $y] } {
    return 0
  }
  set row    [dict get $rows $y]
  set orient [$inst getOrient]
  return [expr { ($row == "R0" && $orient in {MX R180}) || ($row == "MX" && $orient in {R0 MY}) }]
}

proc flip_to_row { inst rows } {
  if { ![against_row $inst $rows] } {
    return 0
  }
  set flip [dict create R0 MX MY R180 MX R0 R180 MY]
  set location [$inst getLocation]
  $inst setOrient [dict get $flip [$inst getOrient]]
  $inst setLocation {*}$location
  return 1
}

set ::eco_touched [dict create]
set before [snapshot]
global_route -start_incremental

set rows [row_orientations]
set flipped 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [flip_to_row $inst $rows] } {
    dict set ::eco_touched [$inst getName] 1
    incr flipped
    puts "orientation: [$inst getName] ([[$inst getMaster] getName]) now [$inst getOrient]"
  }
}
puts "cells given their row's orientation: $flipped"

foreach move $moves {
  lassign $move buffer dx dy distance name master slew
  $buffer setLocation $dx $dy
  $buffer setPlacementStatus PLACED
  dict set ::eco_touched [$buffer getName] 1
  puts [format "moved %s %.1f um to %s (%s, %.3f ns)" [$buffer getName] $distance $name $master $slew]
}
puts "buffers moved: [llength $moves]"
reroute_changes $before
check_antennas -report_file $build_dir/reports/eco_close_antennas.rpt

check_placement -verbose
save_stage eco_close

set spef $build_dir/reports/eco_close_after.spef
extract_spef $build_dir/eco_close.odb $spef
read_scaled_spef $spef
puts "eco_close, after"
report_corners
set against 0
foreach inst [[ord::get_db_block] getInsts] {
  incr against [against_row $inst $rows]
}
if { $against > 0 } {
  error "eco_close: $against cells still against their row's orientation"
}
