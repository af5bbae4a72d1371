# =============================================================================
# eco_close.tcl : Top's closing ECO on the last round's result
# =============================================================================
# The last round's passes leave a few misses that resizing cannot mend,
# because a resized cell is legalized too far from its place in the full
# rows at the spine's east end and the round undoes it. This stage mends
# them with cells that go into free sites found here, so that legalization
# keeps them where they are put:
# - a buffer that drives a slow driver's wire is moved beside the driver;
# - a weak gate on a path within the margin, whose wire reaches more than
#   100 um, gets a buffer in the nearest free site that takes its loads;
# - an SRAM output within 10% of its capacitance limit gets a buffer in the
#   nearest free site that takes its loads more than 20 um away: in run r33
#   the Hadamard buffer's A_DOUT[17] came out of the last round at 64.46 fF
#   against its 64 fF, though this stage's violation count read none.
# Every other cell keeps its place and size, and only the nets of the cells
# that changed are rerouted.
#
# It also gives every cell its row's orientation. The last round's undo of
# a far move puts a cell back at its old place but keeps the orientation of
# the row it was legalized into, so its rails would be flipped, VDD against
# VSS on Metal1.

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
# Free sites
# =============================================================================
# Each row's used spans, from every instance that overlaps it; a site found
# for a new cell is marked used at once, so two cells never take one gap.
proc free_site_index { } {
  set block [ord::get_db_block]
  set ::row_segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::row_segments [$box yMin] \
      [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$box yMax]]
  }
  set ys [lsort -integer [dict keys $::row_segments]]
  set y0 [lindex $ys 0]
  set height [expr { [lindex [lindex [dict get $::row_segments $y0] 0] 3] - $y0 }]
  set ::row_used [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set first [expr { max(0, ([$box yMin] - $y0) / $height) }]
    set last  [expr { ([$box yMax] - 1 - $y0) / $height }]
    for { set k $first } { $k <= $last } { incr k } {
      set y [expr { $y0 + $k * $height }]
      if { [dict exists $::row_segments $y] } {
        dict lappend ::row_used $y [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# The free site nearest to (x, y) in DBU for a cell of the given width, as
# {x y}, or {} when none lies within the radius in microns
proc free_site { x y width radius } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best {}
  set best_cost [expr { $radius * $dbu }]
  foreach row_y [dict keys $::row_segments] {
    set dy [expr { abs($row_y - $y) }]
    if { $dy >= $best_cost } {
      continue
    }
    set used {}
    if { [dict exists $::row_used $row_y] } {
      set used [lsort -integer -index 0 [dict get $::row_used $row_y]]
    }
    foreach segment [dict get $::row_segments $row_y] {
      lassign $segment x0 x1 site
      set start $x0
      foreach span [concat $used [list [list $x1 $x1]]] {
        lassign $span a b
        set end [expr { min($a, $x1) }]
        if { $end - $start >= $width } {
          set gx [expr { max($start, min($x, $end - $width)) }]
          set gx [expr { $x0 + (($gx - $x0 + $site - 1) / $site) * $site }]
          if { $gx + $width <= $end } {
            set cost [expr { abs($gx - $x) + $dy }]
            if { $cost < $best_cost } {
              set best_cost $cost
              set best [list $gx $row_y]
            }
          }
        }
        set start [expr { max($start, $b) }]
        if { $start >= $x1 } {
          break
        }
      }
    }
  }
  if { $best != {} } {
    lassign $best gx gy
    dict lappend ::row_used $gy [list $gx [expr { $gx + $width }]]
  }
  return $best
}

# Total capacitance of a net at the slow corner, in pF
proc net_capacitance { pin } {
  # report_net writes through the timer's own channel, which
  # with_output_to_variable does not catch
  sta::redirect_string_begin
  report_net -corner slow -digits 5 [get_full_name [get_nets -of_objects $pin]]
  set text [sta::redirect_string_end]
  if { ![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} $text -> low - high] } {
    error "eco_close: no capacitance read for [get_full_name $pin]: $text"
  }
  return [expr { $high == "" ? $low : $high }]
}

# A buffer in the nearest free site that takes the given loads
set ::close_buffers 0
proc close_buffer { xy_dbu cell loads reason } {
  set master [[ord::get_db] findMaster $cell]
  lassign $xy_dbu x y
  set site [free_site $x $y [$master getWidth] $::site_radius]
  if { $site == {} } {
    puts "no free site within $::site_radius um: $reason"
    return 0
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $site sx sy
  incr ::close_buffers
  insert_buffer -buffer_cell $cell -load_pins $loads \
    -buffer_name close_buffer_$::close_buffers -net_name close_net_$::close_buffers \
    -location [list [expr { double($sx) / $dbu }] [expr { double($sy) / $dbu }]]
  puts [format "%s at (%.2f, %.2f), %.1f um from its mark: %s" $cell [expr { double($sx) / $dbu }] \
    [expr { double($sy) / $dbu }] [expr { double(abs($sx - $x) + abs($sy - $y)) / $dbu }] $reason]
  return 1
}

# =============================================================================
# Weak drivers and SRAM outputs, listed before any change
# =============================================================================
set weak_reach   100.0
set site_radius  100.0
set near_load    20.0
set macro_share  0.9
set moved_drivers [dict create]
foreach move $moves {
  dict set moved_drivers [lindex $move 4] 1
}

set weak {}
foreach name [dict keys $names] {
  if { [dict exists $moved_drivers $name] } {
    continue
  }
  set pin [sta::find_pin $name]
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" || [eco_is_clock_net [$iterm getNet]] } {
    continue
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isSequential] || [regexp {^sg13g2_buf_(4|8|16)$} [$master getName]] } {
    continue
  }
  set slew [get_property $pin slew_max]
  if { $slew < $slew_limit } {
    continue
  }
  lassign [eco_pin_xy $iterm] dx dy
  set reach 0.0
  set loads {}
  # The net's antenna diodes stand beside its loads, and go with them.
  foreach load [[$iterm getNet] getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    lappend loads [eco_sta_pin $load]
    if { [[[$load getInst] getMaster] getType] != "CORE_ANTENNACELL" } {
      lassign [eco_pin_xy $load] x y
      set reach [expr { max($reach, abs($x - $dx) + abs($y - $dy)) }]
    }
  }
  if { $reach > $weak_reach } {
    lappend weak [list $iterm $loads [net_capacitance $pin] $reach $slew]
  }
}
puts "weak drivers on paths within $margin ns, reaching over $weak_reach um: [llength $weak]"

# The SRAMs' output limit is their Liberty's max_capacitance.
set sram_outputs {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || ![regexp {^RM_IHPSG13} [$master getName]] } {
    continue
  }
  set lib [open $sram_dir/lib/[$master getName]_[dict get $corner_suffix(slow) sram].lib r]
  set found [regexp {max_capacitance\s*:\s*([0-9.]+)} [read $lib] -> limit]
  close $lib
  if { !$found } {
    error "eco_close: no max_capacitance in [$master getName]'s slow Liberty"
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set pin [eco_sta_pin $iterm]
    set capacitance [net_capacitance $pin]
    if { $capacitance < $macro_share * $limit } {
      continue
    }
    lassign [eco_pin_xy $iterm] px py
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      lassign [eco_pin_xy $load] x y
      if { [$load isInputSignal] && abs($x - $px) + abs($y - $py) > $near_load } {
        lappend loads [eco_sta_pin $load]
      }
    }
    if { $loads != {} } {
      lappend sram_outputs [list $iterm $loads $capacitance $limit]
    }
  }
}
puts "SRAM outputs within [expr { round((1 - $macro_share) * 100) }]% of their limit: [llength $sram_outputs]"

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

free_site_index
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set inserted 0
foreach entry $weak {
  lassign $entry iterm loads capacitance reach slew
  set cell [expr { $capacitance > 0.1 ? "sg13g2_buf_8" : "sg13g2_buf_4" }]
  lassign [eco_pin_xy $iterm] x y
  set reason [format "%s/%s (%s) drives %.1f fF over %.0f um, %.3f ns" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName] [expr { $capacitance * 1000 }] $reach $slew]
  incr inserted [close_buffer [list [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]] $cell $loads $reason]
}
foreach entry $sram_outputs {
  lassign $entry iterm loads capacitance limit
  lassign [eco_pin_xy $iterm] x y
  set reason [format "%s/%s at %.2f fF of %.0f fF, %d loads beyond %.0f um" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [expr { $capacitance * 1000 }] [expr { $limit * 1000 }] [llength $loads] $near_load]
  incr inserted [close_buffer [list [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]] sg13g2_buf_4 $loads $reason]
}
puts "buffers added in free sites: $inserted"
reroute_changes $before
check_antennas -report_file $build_dir/reports/eco_close_antennas.rpt

check_placement -verbose
save_stage eco_close

set spef $build_dir/reports/eco_close_after.spef
extract_spef $build_dir/eco_close.odb $spef
read_scaled_spef $spef
puts "eco_close, after"
report_corners
report_check_types -max_capacitance -corner slow -verbose -digits 4
report_checks -path_delay max -corner slow -fields {capacitance slew fanout} -digits 3
set against 0
foreach inst [[ord::get_db_block] getInsts] {
  incr against [against_row $inst $rows]
}
if { $against > 0 } {
  error "eco_close: $against cells still against their row's orientation"
}
