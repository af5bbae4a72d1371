# =============================================================================
# clock_balance.tcl : Delay padding of early clock subtrees
# =============================================================================
# The tree builder balances gated and free branches by its own delay model,
# which left the top's clk_core sinks spread over 1.1 ns at the slow corner
# and the slice pins 0.6 ns early. This pass times the built tree, then walks
# it from the root and pads every subtree whose latest sink is early, as high
# up as the subtree stays early, with a chain of buffers at its input.

# Min and max clock-tree paths of a block's clock pin in its timing view
proc view_insertion { lib_file } {
  set handle [open $lib_file r]
  set text [read $handle]
  close $handle
  set values {}
  foreach type { min_clock_tree_path max_clock_tree_path } {
    set pattern "timing_type : $type;\\s*cell_rise\\(scalar\\) .\\s*values\\(.(\[0-9.\]+)"
    if { ![regexp $pattern $text -> value] } {
      error "no $type in $lib_file"
    }
    lappend values $value
  }
  # the late derate of the clocks SDC, as the skew check counts the slice's
  # own tree; without it the ECO's window was 0.1 ns short of the check's
  # on run r20
  set derate 1.05
  return [list [expr { [lindex $values 0] * $derate }] [expr { [lindex $values 1] * $derate }]]
}

# The pin through which the clock enters a tree cell
proc clock_input { inst } {
  set master [[$inst getMaster] getName]
  if { [string match "*mux2*" $master] } {
    return ""
  }
  foreach name { A CLK } {
    set iterm [$inst findITerm $name]
    if { $iterm != "NULL" } {
      return $iterm
    }
  }
  return ""
}

set balance_buffer sg13g2_buf_4
set balance_rounds 3
set balance_fine_step 0.09

proc iterm_pin { iterm } {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Sink arrivals of one clock, keyed by sink pin, and the tree above them.
# A slice pin stands for the slice's registers, from its arrival plus the
# view's min insertion to its arrival plus the max.
proc clock_tree_map { clock block_insertion } {
  set ::tree_parent [dict create]
  set ::tree_arrival [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { [[$inst getMaster] getName] == "srch_slice" } {
      lassign $block_insertion inner_min inner_max
      dict set ::tree_arrival $name [list [expr { $arrival + $inner_min }] [expr { $arrival + $inner_max }]]
    } else {
      dict set ::tree_arrival $name [list $arrival $arrival]
    }

    # walk up to the root through cells of the tree
    set child $name
    set iterm [$inst findITerm [lindex [split $name /] end]]
    while { 1 } {
      set driver "NULL"
      foreach candidate [[$iterm getNet] getITerms] {
        if { [$candidate isOutputSignal] } {
          set driver $candidate
        }
      }
      if { $driver == "NULL" } {
        dict set ::tree_parent $child ""
        break
      }
      set parent [[$driver getInst] getName]
      dict set ::tree_parent $child $parent
      if { [dict exists $::tree_parent $parent] } {
        break
      }
      set iterm [clock_input [$driver getInst]]
      if { $iterm == "" } {
        dict set ::tree_parent $parent ""
        break
      }
      set child $parent
    }
  }

  # latest and earliest sink below every node
  set ::tree_range [dict create]
  dict for { sink arrival } $::tree_arrival {
    lassign $arrival early late
    set node $sink
    while { $node != "" } {
      if { [dict exists $::tree_range $node] } {
        lassign [dict get $::tree_range $node] low high
        dict set ::tree_range $node [list [expr { min($low, $early) }] [expr { max($high, $late) }]]
      } else {
        dict set ::tree_range $node [list $early $late]
      }
      set node [dict get $::tree_parent $node]
    }
  }
  set ::tree_children [dict create]
  dict for { child parent } $::tree_parent {
    if { $parent != "" } {
      dict lappend ::tree_children $parent $child
    }
  }
}

# Pads below node so that every sink lies at or after floor; shift is the
# padding already added above it. Returns the chains as {node delay} pairs.
proc padding_plan { node floor shift } {
  lassign [dict get $::tree_range $node] low high
  if { $low + $shift >= $floor } {
    return {}
  }
  set plan {}
  set room [expr { $floor - ($low + $shift) }]
  set paddable [expr { [dict exists $::tree_arrival $node] || [clock_input [[ord::get_db_block] findInst $node]] != "" }]
  set tolerance [expr { [dict exists $::tree_arrival $node] ? $::balance_step / 2.0 : 0.0 }]
  if { $paddable && $high + $shift + $room <= $::balance_ceiling + $tolerance } {
    return [list [list $node $room]]
  }
  if { [dict exists $::tree_children $node] } {
    foreach child [dict get $::tree_children $node] {
      lappend plan {*}[padding_plan $child $floor $shift]
    }
  }
  return $plan
}

# A chain of buffers ahead of a node's clock input, or ahead of a sink pin
proc pad_node { node delay step index } {
  set count [expr { int(round($delay / $step)) }]
  if { [dict exists $::tree_arrival $node] } {
    set pin [get_pins $node]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [lindex [split $node /] end]]
  } else {
    set iterm [clock_input [[ord::get_db_block] findInst $node]]
    set pin [iterm_pin $iterm]
  }

  # at the pin itself, since a slice's origin is a millimetre from its clock pin
  set box [$iterm getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  for { set k 0 } { $k < $count } { incr k } {
    insert_buffer -buffer_cell $::balance_buffer -load_pins $pin \
      -buffer_name clkbuf_balance_${index}_$k -net_name clknet_balance_${index}_$k \
      -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
  }
  return $count
}

# Pads one clock's early subtrees into a window below its latest sink
proc balance_clock { clock window block_insertion step } {
  set ::balance_step $step
  set total 0
  for { set round 1 } { $round <= $::balance_rounds } { incr round } {
    estimate_parasitics -placement
    clock_tree_map $clock $block_insertion
    set roots {}
    dict for { child parent } $::tree_parent {
      if { $parent == "" } {
        lappend roots $child
      }
    }
    set low 1e9
    set high -1e9
    foreach root $roots {
      lassign [dict get $::tree_range $root] root_low root_high
      set low  [expr { min($low, $root_low) }]
      set high [expr { max($high, $root_high) }]
    }
    # the window is set by the first round, so that rounding can't creep
    if { $round == 1 } {
      set ::balance_ceiling $high
    }
    set floor [expr { $::balance_ceiling - $window }]
    set plan {}
    foreach root $roots {
      lappend plan {*}[padding_plan $root $floor 0.0]
    }
    puts [format "balance %s round %d: sinks %.3f to %.3f ns, %d subtrees below %.3f" \
      $clock $round $low $high [llength $plan] $floor]
    if { [llength $plan] == 0 } {
      break
    }
    # later rounds mend the rounding of the first with a smaller buffer
    if { $round > 1 } {
      set ::balance_buffer sg13g2_buf_1
      set step $::balance_fine_step
      set ::balance_step $step
    }
    set added 0
    foreach entry $plan {
      lassign $entry node delay
      puts [format "balance pad %-60s %.3f ns" $node $delay]
      incr added [pad_node $node $delay $step "${round}_[incr ::balance_index]"]
    }
    puts "balance $clock round $round: $added buffers"
    if { $added == 0 } {
      break
    }
    incr total $added
  }
  return $total
}

# Pads a gated branch towards the window's ceiling of the last balance, for
# a branch whose registers capture long paths: by the room below the ceiling
# less a margin, and by no more than the slack of the paths they launch less
# 0.3 ns. The branch stays inside the window that the skew check measures.
proc pad_late_branch { clock node block_insertion margin } {
  estimate_parasitics -placement
  clock_tree_map $clock $block_insertion
  if { ![dict exists $::tree_range $node] } {
    error "late branch $node is not in the tree of $clock"
  }
  lassign [dict get $::tree_range $node] low high
  set out_slack 1e9
  dict for { sink arrival } $::tree_arrival {
    set parent $sink
    while { $parent != "" && $parent != $node } {
      set parent [dict get $::tree_parent $parent]
    }
    if { $parent == "" } {
      continue
    }
    set inst [sta::sta_to_db_inst [[sta::find_pin $sink] instance]]
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        set slack [get_property [iterm_pin $iterm] slack_max]
        if { $slack != "INF" } {
          set out_slack [expr { min($out_slack, $slack) }]
        }
      }
    }
  }
  set delay [expr { min($::balance_ceiling - $high - $margin, $out_slack - 0.3) }]
  puts [format "late branch %s: sinks %.3f to %.3f ns, ceiling %.3f, launch slack %.3f, pad %.3f ns" \
    $node $low $high $::balance_ceiling $out_slack $delay]
  if { $delay < $::balance_step } {
    return 0
  }
  return [pad_node $node $delay $::balance_step "late_[incr ::balance_index]"]
}

# =============================================================================
# Clock crossings and the cfg mux
# =============================================================================
# Measures shared by the clock ECO (clock_eco.tcl) and the last ECO round's
# clk_cfg centring (eco_top.tcl, eco_centre_cfg).

proc pin_arrival { inst_name pin_name } {
  return [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]
}

proc instance_of { pin_name } {
  return [join [lrange [split $pin_name /] 0 end-1] /]
}

# Crossing pairs between clk_core and clk_cfg as the skew check counts them:
# capture arrival less launch arrival, a slice's inner range added where a
# pair ends or starts in a slice. Each comes as {clk_cfg less clk_core, the
# clk_core register or slice}.
proc crossing_pairs { inner } {
  set arrivals [dict create]
  foreach clock { clk_core clk_cfg } {
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      set cell [get_full_name [get_cells -of_objects $pin]]
      if { [get_property [$pin instance] ref_name] == "srch_slice" } {
        dict set arrivals $cell [list [expr { $arrival + [lindex $inner 0] }] [expr { $arrival + [lindex $inner 1] }]]
      } else {
        dict set arrivals $cell [list $arrival $arrival]
      }
    }
  }
  set pairs {}
  foreach { from to } { clk_core clk_cfg clk_cfg clk_core } {
    # at the slow corner, as its arrivals: across both corners the hold
    # paths are the fast corner's
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
                    -corner slow -group_path_count 1000000 -endpoint_path_count 64 -unique_paths_to_endpoint] {
      set end [get_full_name [get_property $path endpoint]]
      if { [regexp {/(SCD|SCE|GATE|scan_in\[[0-9]+\])$} $end] } {
        continue
      }
      set start_cell [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
      set end_cell   [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
      if { ![dict exists $arrivals $start_cell] } {
        error "clock crossing: crossing register $start_cell has no clock arrival"
      }
      lassign [dict get $arrivals $start_cell] start_low start_high
      set capture [expr { [$path target_clk_delay] * 1e9 }]
      set end_low $capture
      set end_high $capture
      if { [dict exists $arrivals $end_cell] && [lindex [dict get $arrivals $end_cell] 0] != [lindex [dict get $arrivals $end_cell] 1] } {
        set end_low  [expr { $capture + [lindex $inner 0] }]
        set end_high [expr { $capture + [lindex $inner 1] }]
      }
      set sign [expr { $from == "clk_core" ? 1.0 : -1.0 }]
      set core [expr { $from == "clk_core" ? $start_cell : $end_cell }]
      foreach skew [list [expr { $end_high - $start_low }] [expr { $end_low - $start_high }]] {
        lappend pairs [list [expr { $sign * $skew }] $core]
      }
    }
  }
  if { [llength $pairs] == 0 } {
    error "clock crossing: no crossing path between clk_core and clk_cfg"
  }
  return $pairs
}

# the chain of pad buffers from the mux output, in order
proc cfg_chain { mux } {
  set chain {}
  set net [[$mux findITerm X] getNet]
  while { 1 } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 || ![string match "*clkbuf_cfg_pad_*" [[[lindex $loads 0] getInst] getName]] } {
      return $chain
    }
    set pad [[lindex $loads 0] getInst]
    lappend chain $pad
    set net [[$pad findITerm X] getNet]
  }
}

# The SDC's source latency lines, which the measures above leave out as the
# skew check does; each caller sets them again at its end.
proc source_latency_lines { } {
  set lines {}
  set clocks_sdc [file dirname $::env(SDC_FILE)]/${::level}_clocks.sdc
  set handle [open $clocks_sdc r]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^\s*(set_clock_latency -source .*)$} $line -> command] } {
      lappend lines $command
    }
  }
  close $handle
  if { [llength $lines] == 0 } {
    error "clock crossing: no source latency in $clocks_sdc"
  }
  return $lines
}

# Buffers of one cell ahead of a clock mux input, each named
# clkbuf_<prefix>_<k> at the pin
proc add_pads_ahead { iterm count cell prefix } {
  set box [$iterm getBBox]
  for { set k 0 } { $k < $count } { incr k } {
    insert_buffer -buffer_cell $cell -load_pins [iterm_pin $iterm] \
      -buffer_name clkbuf_${prefix}_$k -net_name clknet_${prefix}_$k \
      -location [list [expr { [$box xCenter] / 1000.0 }] [expr { [$box yCenter] / 1000.0 }]]
  }
}

# Up to count pad buffers taken from ahead of a clock mux input, the nearest
# first, each joining its loads to its input net; a buffer whose name does
# not match the pattern stops it. Returns the number taken.
proc remove_pads_ahead { iterm count pattern } {
  for { set k 0 } { $k < $count } { incr k } {
    set driver "NULL"
    foreach candidate [[$iterm getNet] getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver == "NULL" || ![string match $pattern [$driver getName]] } {
      return $k
    }
    set in_net  [[$driver findITerm A] getNet]
    set out_net [[$driver findITerm X] getNet]
    foreach load [$out_net getITerms] {
      if { [$load isInputSignal] } {
        $load disconnect
        $load connect $in_net
      }
    }
    dict unset ::eco_touched [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $out_net
  }
  return $count
}
