# =============================================================================
# eco_top.tcl : The top's own mends in the ECO stage
# =============================================================================
# Sourced by eco.tcl at the top only; the slice's ECO is unchanged by it.
#
# Run r18b's sign-off, checked alone, left three kinds of miss that the
# stage's repairs do not reach:
# - long nets that a weak driver crosses the spine with: a wire buffer
#   driving a report output and a slice's scan input 3.37 mm away (646 fF,
#   4.06 ns of slew), and the sequencer's broadcast gates driving the far
#   slices' bc_data pins (2.5 to 3.0 ns);
# - fanout over the limit of 8: a clock tree root on the report FIFO's
#   output clock (16), and a load split buffer that the antenna repair gave
#   ten diodes (14);
# - setup on the tracker's energy datapath (-0.490 ns on 8 endpoints) after
#   two rounds of repair_timing, whose capture registers are clocked
#   0.4 ns earlier than the registers that launch into them: a chain of 23
#   gates, in a datapath whose cells spread over 1.9 mm of the spine (5th
#   to 95th percentile of x).

# Centre of an instance pin's shapes, in microns
proc eco_pin_xy { iterm } {
  set box [$iterm getBBox]
  return [list [expr { [$box xCenter] / 1000.0 }] [expr { [$box yCenter] / 1000.0 }]]
}

proc eco_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc eco_is_clock_net { net } {
  if { [$net getSigType] == "CLOCK" } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getSigType] == "CLOCK" } {
      return 1
    }
  }
  return 0
}

# By exact name: get_pins reads the brackets of g_slice\[2\] as a pattern
proc eco_sta_pin { iterm } {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# insert_buffer appends a number to the name that it is given, so a new
# buffer is found as the driver of one of its loads; its input is returned
proc eco_buffer_input { load_pin } {
  set iterm [sta::sta_to_db_pin $load_pin]
  set driver [eco_net_driver [$iterm getNet]]
  return [eco_sta_pin [[$driver getInst] findITerm A]]
}

# A pin named in a report_check_types violation line, as an instance pin;
# NULL for a port or a line that names no pin
proc eco_violation_iterm { line pattern } {
  if { ![regexp $pattern $line -> name] } {
    return "NULL"
  }
  set pin [sta::find_pin $name]
  if { $pin == "NULL" || $pin == "" || [$pin is_top_level_port] } {
    return "NULL"
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  return [$inst findITerm [lindex [split $name /] end]]
}

# -----------------------------------------------------------------------------
# Long nets
# -----------------------------------------------------------------------------
# A net over its slew or capacitance limit whose loads lie more than 400 um
# from its driver gets a chain of 8x repeaters to each group of far loads,
# one every 600 um or less along the way (about 120 fF of wire a stage).
# Loads within 150 um of a group's first load join that group. The
# repeaters are placed on the line from the driver to the group, which
# stays inside the spine, since both ends face it; legalization moves any
# that fall on a macro. Clock nets are left to the tree's own repair.
set ::long_net_repeaters 0
proc eco_repeat_net { net } {
  set near 400.0
  set span 600.0
  set driver [eco_net_driver $net]
  if { $driver == "NULL" || [eco_is_clock_net $net] } {
    return 0
  }
  lassign [eco_pin_xy $driver] dx dy
  set groups {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [eco_pin_xy $iterm] x y
    if { abs($x - $dx) + abs($y - $dy) <= $near } {
      continue
    }
    set placed 0
    set index 0
    foreach group $groups {
      lassign $group gx gy pins
      if { abs($x - $gx) + abs($y - $gy) <= 150.0 } {
        lset groups $index 2 [concat $pins [list [eco_sta_pin $iterm]]]
        set placed 1
        break
      }
      incr index
    }
    if { !$placed } {
      lappend groups [list $x $y [list [eco_sta_pin $iterm]]]
    }
  }
  set inserted 0
  foreach group $groups {
    lassign $group gx gy loads
    set distance [expr { abs($gx - $dx) + abs($gy - $dy) }]
    set stages [expr { max(1, int(ceil($distance / $span)) - 1) }]
    for { set stage $stages } { $stage >= 1 } { incr stage -1 } {
      set f [expr { double($stage) / ($stages + 1) }]
      set x [expr { $dx + $f * ($gx - $dx) }]
      set y [expr { $dy + $f * ($gy - $dy) }]
      incr ::long_net_repeaters
      set name long_net_repeater_$::long_net_repeaters
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
        -buffer_name $name -net_name long_net_$::long_net_repeaters -location [list $x $y]
      set loads [eco_buffer_input [lindex $loads 0]]
      incr inserted
    }
  }
  return $inserted
}

proc eco_repeat_long_nets { } {
  with_output_to_variable violations { report_check_types -max_slew -max_capacitance -violators }
  set done [dict create]
  set inserted 0
  foreach line [split $violations "\n"] {
    set iterm [eco_violation_iterm $line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)}]
    if { $iterm == "NULL" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [dict exists $done [$net getName]] } {
      continue
    }
    dict set done [$net getName] 1
    incr inserted [eco_repeat_net $net]
  }
  puts "long net repeaters: $inserted"
  return $inserted
}

# -----------------------------------------------------------------------------
# Fanout
# -----------------------------------------------------------------------------
# A driver over the fanout limit keeps its first group of loads, in order of
# x, and the rest go in groups of at most the limit to copies of it: a
# combinational cell is cloned onto the same inputs, so that a clock tree
# buffer keeps its latency, and a register or macro output gets a buffer a
# group. An antenna diode counts as a load and goes with its group.
set ::fanout_copies 0
proc eco_split_fanout { } {
  with_output_to_variable violations { report_check_types -max_fanout -violators }
  set block [ord::get_db_block]
  set done [dict create]
  set copies 0
  foreach line [split $violations "\n"] {
    # a port is left: its input buffer and diodes stand where the port's
    # channel has no rows
    set iterm [eco_violation_iterm $line {^(\S+)\s+[0-9]+\s+[0-9]+\s+-[0-9]+ \(VIOLATED\)}]
    if { $iterm == "NULL" } {
      continue
    }
    regexp {^\S+\s+([0-9]+)} $line -> limit
    set inst [$iterm getInst]
    set net  [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net == "NULL" || [dict exists $done [$net getName]] } {
      continue
    }
    dict set done [$net getName] 1
    set loads {}
    foreach load [$net getITerms] {
      if { [$load isInputSignal] } {
        lassign [eco_pin_xy $load] x y
        lappend loads [list $x $y $load]
      }
    }
    set loads [lsort -real -index 0 $loads]
    set master [$inst getMaster]
    set clone [expr { ![$master isBlock] && ![$master isSequential] }]
    # a clone hangs on the driver's inputs, so the driver keeps a group; a
    # buffer hangs on its output, so every group goes to a buffer
    set groups {}
    set first [expr { $clone ? $limit : 0 }]
    for { } { $first < [llength $loads] } { incr first $limit } {
      lappend groups [lrange $loads $first [expr { $first + $limit - 1 }]]
    }
    foreach group $groups {
      set sx 0.0
      set sy 0.0
      foreach load $group {
        set sx [expr { $sx + [lindex $load 0] }]
        set sy [expr { $sy + [lindex $load 1] }]
      }
      set gx [expr { $sx / [llength $group] }]
      set gy [expr { $sy / [llength $group] }]
      incr ::fanout_copies
      set copy_name fanout_copy_$::fanout_copies
      if { $clone } {
        set copy [odb::dbInst_create $block $master $copy_name]
        set copy_net [odb::dbNet_create $block fanout_net_$::fanout_copies]
        $copy_net setSigType [$net getSigType]
        foreach source [$inst getITerms] {
          set source_net [$source getNet]
          set target [$copy findITerm [[$source getMTerm] getName]]
          if { $source eq $iterm } {
            $target connect $copy_net
          } elseif { $source_net != "NULL" } {
            $target connect $source_net
          }
        }
        foreach load $group {
          set load_iterm [lindex $load 2]
          $load_iterm disconnect
          $load_iterm connect $copy_net
        }
        $copy setLocation [expr { int($gx * 1000) }] [expr { int($gy * 1000) }]
        $copy setPlacementStatus PLACED
        # the driver's net lost these loads: its wire is rerouted with it
        dict set ::eco_touched [$inst getName] 1
      } else {
        set pins {}
        foreach load $group {
          lappend pins [eco_sta_pin [lindex $load 2]]
        }
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
          -buffer_name $copy_name -net_name fanout_net_$::fanout_copies -location [list $gx $gy]
      }
      incr copies
    }
  }
  puts "fanout copies: $copies"
  return $copies
}

# -----------------------------------------------------------------------------
# Useful skew
# -----------------------------------------------------------------------------
# In the second round, a flip-flop that misses setup on the extracted wires
# of the first round's result, ahead of timing repair, and whose own outputs
# have slack to give, gets its clock pin delayed behind a chain of 4x
# buffers, about 0.1 ns each at the slow corner: by its miss and 0.05 ns
# more, but by no more than its outputs' slack less 0.15 ns, and by 0.5 ns
# at most, which keeps it within the latest arrivals of clk_core (the slice
# registers, run r18).
# It runs before repair because the extracted view is the one that agrees
# with sign-off (run r18b: -0.501 ns here, -0.490 ns at sign-off), while
# repair times a net that it has changed with no wire at all (EST-0027):
# r18b's second round reached +0.033 ns in its own view. Placement
# estimates read ahead of the extracted wires would fix that, but the
# estimator then stops the first resizer command after an edit by odb
# (EST-0104, inconsistent parasitics state, on run r20's first try). In the
# first round, before any repair, the routed view misses by up to 1.8 ns on
# paths that repair mends by sizing.
# Flip-flops on one leaf net with one delay share a chain. Hold into them is
# repaired afterwards with the rest.
# The func SDC's case analysis, which the ECO lifts for its repairs, is set
# again while the trees are measured: left free, the shift select lets the
# phase clocks reach every register through the clock muxes, and their
# arrivals are the latest ones.
proc eco_func_case { on } {
  set pins [list [get_ports scan_mode] [get_pins $::shift_select_pin]]
  foreach pin $pins {
    if { $on } {
      set_case_analysis 0 $pin
    } else {
      unset_case_analysis $pin
    }
  }
}

# The root of a sink in the last clock_tree_map
proc eco_tree_root { node } {
  while { [dict get $::tree_parent $node] != "" } {
    set node [dict get $::tree_parent $node]
  }
  return $node
}

# -----------------------------------------------------------------------------
# Skew after the first round
# -----------------------------------------------------------------------------
# The first round's pads are planned on the routed wires; its leaf buffers,
# repairs and reroute then move the arrivals again. The second round pads
# clk_core's early subtrees once more on the extracted first round, into the
# same window below the latest sink.
proc eco_balance_core { window } {
  eco_func_case 1
  clock_tree_map clk_core [view_insertion $::env(SLICE_VIEWS)/srch_slice_slow.lib]
  eco_func_case 0
  set low 1e9
  set high -1e9
  set roots {}
  dict for { child parent } $::tree_parent {
    if { $parent == "" } {
      lappend roots $child
      lassign [dict get $::tree_range $child] root_low root_high
      set low  [expr { min($low, $root_low) }]
      set high [expr { max($high, $root_high) }]
    }
  }
  set ::balance_ceiling $high
  set ::balance_step    0.09
  set ::balance_buffer  sg13g2_buf_2
  set floor [expr { $high - $window }]
  set plan {}
  foreach root $roots {
    lappend plan {*}[padding_plan $root $floor 0.0]
  }
  # A plan this large means that one late sink sets the ceiling for the
  # whole tree (on run r20's final, a flip-flop that the old useful skew
  # step had delayed asked for 590 pads on 94 subtrees); the round is left
  # out then, and the skew check shows that sink.
  set planned 0
  foreach entry $plan {
    incr planned [expr { max(1, int(round([lindex $entry 1] / $::balance_step))) }]
  }
  if { $planned > 200 } {
    puts [format "skew: clk_core sinks %.3f to %.3f ns, %d subtrees below %.3f, %d pads: too many, none made" \
      $low $high [llength $plan] $floor $planned]
    return 0
  }
  set pads 0
  foreach entry $plan {
    lassign $entry node delay
    set count [expr { max(1, int(round($delay / $::balance_step))) }]
    puts [format "skew pad %-60s %.3f ns" $node [expr { $count * $::balance_step }]]
    incr pads [pad_node $node [expr { $count * $::balance_step }] $::balance_step "eco2_[incr ::balance_index]"]
  }
  puts [format "skew: clk_core sinks %.3f to %.3f ns, %d subtrees below %.3f, %d pads" \
    $low $high [llength $plan] $floor $pads]
  return $pads
}

set ::skew_buffers 0
set ::skew_stages [dict create]
# The useful skew step's window above clk_core's earliest sink: the limit of
# 0.8 ns less 0.1 ns for the difference between the ECO's view and the
# skew check's. At 0.75 ns the check read the latest sink 0.045 ns beyond
# the last stage's bound in run r24 (clk_core 0.800 ns) and 0.053 ns beyond
# it in run r25 (0.808 ns, u_tracker/u_datapath/pn_q[7]).
set ::eco_skew_window 0.70
# The delay that a stage is counted at when the stages are planned. Sign-off
# read 0.117 to 0.138 ns for each sg13g2_buf_4 of delta[17]'s chain in run
# r23, where the step counted 0.1 ns: four stages planned inside the bound
# ended 0.1 to 0.15 ns beyond it, and the skew check read 0.892 ns for
# clk_core. A trial of the last stage at 0.13 ns on r23's ECO result read
# 0.791 ns, with setup no worse.
set ::skew_stage_delay 0.13
proc eco_useful_skew { } {
  set plans [dict create]

  # No flip-flop may end later than the latest sink of its own group tree,
  # which is the latest of its shift phase too. In run r20 the step had no
  # such bound and the skew check read 1.249 ns for clk_core and 1.247 ns
  # for phase 2, against 0.806 and 0.689 ns before it (run r18b).
  eco_func_case 1
  clock_tree_map clk_core [view_insertion $::env(SLICE_VIEWS)/srch_slice_slow.lib]
  eco_func_case 0
  #
  # Nor later than the domain's earliest sink and the skew window: in run
  # r22 a flip-flop delayed in one round raised its group's latest sink for
  # the next, and eleven tracker flip-flops ended 0.02 to 0.19 ns after the
  # tree's latest sink (5.909 ns), which set clk_core's skew at 0.908 ns
  # (5.189 to 6.096 ns) against the 0.8 ns limit.
  set group_latest [dict create]
  set domain_low 1e9
  dict for { sink arrival } $::tree_arrival {
    set root [eco_tree_root $sink]
    set late [lindex $arrival 1]
    set domain_low [expr { min($domain_low, $late) }]
    if { ![dict exists $group_latest $root] || [dict get $group_latest $root] < $late } {
      dict set group_latest $root $late
    }
  }
  set ceiling [expr { $domain_low + $::eco_skew_window }]
  dict for { root late } $group_latest {
    dict set group_latest $root [expr { min($late, $ceiling) }]
  }
  puts [format "useful skew: clk_core's earliest sink %.3f ns, no sink later than %.3f ns" $domain_low $ceiling]

  # the paths are read first: a pin's slack updates the timing, which frees
  # the path objects
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    lappend ends [list [get_property $path endpoint] [get_property $path slack]]
  }
  foreach item $ends {
    lassign $item end slack
    if { [$end is_top_level_port] } {
      continue
    }
    # flip-flops only: a clock gate's delay would move its whole subtree,
    # and on run r20's first try, before repair, that took 1,530 hold
    # buffers
    set inst [sta::sta_to_db_inst [$end instance]]
    if { [[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]
         || [$inst findITerm Q] == "NULL" || [$inst findITerm CLK] == "NULL" } {
      continue
    }
    set clock_iterm "NULL"
    set out_slack 1e9
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] == "CLOCK" || [$mterm getName] == "CLK" } {
        set clock_iterm $iterm
      }
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        set out [get_property [eco_sta_pin $iterm] slack_max]
        if { $out != "INF" && $out < $out_slack } {
          set out_slack $out
        }
      }
    }
    if { $clock_iterm == "NULL" || [$clock_iterm getNet] == "NULL" } {
      continue
    }
    set sink [get_full_name [eco_sta_pin $clock_iterm]]
    if { ![dict exists $::tree_arrival $sink] } {
      continue
    }
    set room [expr { [dict get $group_latest [eco_tree_root $sink]] - [lindex [dict get $::tree_arrival $sink] 1] }]
    set delay [expr { min(-$slack + 0.05, $out_slack - 0.15, 0.5) }]
    set stages [expr { min(int(ceil($delay / $::skew_stage_delay)), int(floor($room / $::skew_stage_delay))) }]
    # the second round adds to the first round's chain, up to 0.5 ns in all
    set name [$inst getName]
    set before [expr { [dict exists $::skew_stages $name] ? [dict get $::skew_stages $name] : 0 }]
    set stages [expr { min($stages, 5 - $before) }]
    if { $stages < 1 } {
      puts "useful skew: [$inst getName] misses [format %.3f $slack] ns, its outputs have [format %.3f $out_slack] ns, [format %.3f $room] ns below its bound"
      continue
    }
    lassign [eco_pin_xy $clock_iterm] x y
    set key [list [[$clock_iterm getNet] getName] $stages]
    if { ![dict exists $plans $key] } {
      dict set plans $key [list $x $y {}]
    }
    set plan [dict get $plans $key]
    lset plan 2 [concat [lindex $plan 2] [list [eco_sta_pin $clock_iterm]]]
    dict set plans $key $plan
    dict set ::skew_stages $name [expr { $before + $stages }]
    puts "useful skew: [$inst getName] misses [format %.3f $slack] ns, outputs [format %.3f $out_slack] ns, $stages stages"
  }
  set inserted 0
  dict for {key plan} $plans {
    lassign $key net_name stages
    lassign $plan x y loads
    for { set stage 0 } { $stage < $stages } { incr stage } {
      incr ::skew_buffers
      set name clock_skew_buffer_$::skew_buffers
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
        -buffer_name $name -net_name clock_skew_net_$::skew_buffers -location [list $x $y]
      set loads [eco_buffer_input [lindex $loads 0]]
      incr inserted
    }
  }
  puts "useful skew buffers: $inserted"
  return $inserted
}

# -----------------------------------------------------------------------------
# clk_cfg against phase 3 and against clk_core
# -----------------------------------------------------------------------------
# The clk_cfg registers take phase 3 in shift mode through the cfg mux, and
# clk_cfg in func mode through its functional input. The clock ECO sets
# both once, ahead of the ECO's first round (clock_eco.tcl); the leaf
# buffers, padding and useful skew that follow move clk_core and the phase
# 3 group, and nothing set clk_cfg against them again. The last round
# measures both on each pass's extraction, before its edits, and sets them:
# - Shift: the clk_cfg registers' range behind the cfg mux is centred in
#   the phase 3 group's range behind its own mux, by buffers ahead of the
#   cfg mux's shift input (A1), which delay clk_cfg in shift mode only.
#   Both muxes take phase 3 from one buffer net, so the mux outputs stand
#   for the phase's source, as in the clock ECO. Nothing changes while the
#   clk_cfg range lies inside the group's.
# - Func: the crossing pairs' skew (clk_cfg less clk_core) is centred on
#   zero by buffers added ahead of the functional input (A0), or taken from
#   there, when its worst value is beyond the aim and the change brings it
#   nearer. This changes clk_cfg in func mode only.
# Each buffer counts at the mean delay of the pad chain behind the cfg mux.
# The func view does not see the buffers at the shift input, so those of
# earlier passes are counted in by number.
set ::cfg_centre_pad sg13g2_buf_4
set ::cfg_cross_aim  0.25

# The pad buffers in a row ahead of a pin whose names match the pattern
proc pads_ahead { iterm pattern } {
  set count 0
  while { 1 } {
    set driver [eco_net_driver [$iterm getNet]]
    if { $driver == "NULL" || ![string match $pattern [[$driver getInst] getName]] } {
      return $count
    }
    incr count
    set iterm [[$driver getInst] findITerm A]
  }
}
proc eco_cfg_plan { } {
  set block [ord::get_db_block]
  set mux [$block findInst u_cfg_mux/u_cell]
  set group_mux {g_group_clock\[3\].u_mux/u_cell}
  if { $mux == "NULL" || [$block findInst $group_mux] == "NULL" } {
    error "cfg centring: cfg mux or phase 3 group mux not found"
  }
  set chain [cfg_chain $mux]
  if { [llength $chain] == 0 } {
    error "cfg centring: no pad buffers behind the cfg mux"
  }
  set inner [view_insertion $::env(SLICE_VIEWS)/srch_slice_slow.lib]
  set latency_lines [source_latency_lines]
  foreach clock [all_clocks] {
    set_clock_latency -source 0 $clock
  }
  eco_func_case 1
  set step [expr { ([pin_arrival [[lindex $chain end] getName] X] - [pin_arrival u_cfg_mux/u_cell X]) / [llength $chain] }]
  clock_tree_map clk_core $inner
  set origin [pin_arrival $group_mux X]
  lassign [dict get $::tree_range $group_mux] group_low group_high
  set group_low  [expr { $group_low - $origin }]
  set group_high [expr { $group_high - $origin }]
  clock_tree_map clk_cfg {0 0}
  set origin [pin_arrival u_cfg_mux/u_cell X]
  lassign [dict get $::tree_range u_cfg_mux/u_cell] cfg_low cfg_high
  set cfg_low  [expr { $cfg_low - $origin }]
  set cfg_high [expr { $cfg_high - $origin }]
  set cross_low 1e9
  set cross_high -1e9
  foreach pair [crossing_pairs $inner] {
    set cross_low  [expr { min($cross_low, [lindex $pair 0]) }]
    set cross_high [expr { max($cross_high, [lindex $pair 0]) }]
  }
  eco_func_case 0
  foreach command $latency_lines {
    eval $command
  }

  set shifted [pads_ahead [$mux findITerm A1] "*clkbuf_cfg_shift_*"]
  set cfg_low  [expr { $cfg_low + $shifted * $step }]
  set cfg_high [expr { $cfg_high + $shifted * $step }]
  set shift_pads 0
  if { $cfg_low < $group_low || $cfg_high > $group_high } {
    set late [expr { ($group_low + $group_high - $cfg_low - $cfg_high) / 2.0 }]
    set shift_pads [expr { max(-$shifted, int(round($late / $step))) }]
  }
  set worst [expr { max(abs($cross_low), abs($cross_high)) }]
  set func_pads [expr { int(round(-($cross_low + $cross_high) / 2.0 / $step)) }]
  set moved [expr { max(abs($cross_low + $func_pads * $step), abs($cross_high + $func_pads * $step)) }]
  if { $worst <= $::cfg_cross_aim || $moved >= $worst } {
    set func_pads 0
  }
  puts [format "cfg centring: behind their muxes, phase 3 group %.3f to %.3f ns, clk_cfg %.3f to %.3f ns with %d pads at the shift input; %+d pads there" \
    $group_low $group_high $cfg_low $cfg_high $shifted $shift_pads]
  puts [format "cfg centring: crossing pairs, clk_cfg less clk_core %.3f to %.3f ns; %+d pads at the functional input, pads of %.3f ns" \
    $cross_low $cross_high $func_pads $step]
  return [list $shift_pads $func_pads]
}

# The plan's buffers, put in or taken out; pad names carry the pass
proc eco_cfg_apply { plan pass } {
  lassign $plan shift_pads func_pads
  set mux [[ord::get_db_block] findInst u_cfg_mux/u_cell]
  foreach { pads pin prefix pattern } [list $shift_pads A1 cfg_shift_$pass "*clkbuf_cfg_shift_*" \
                                           $func_pads A0 cfg_func_$pass "*clkbuf_cfg_*"] {
    set iterm [$mux findITerm $pin]
    if { $pads > 0 } {
      add_pads_ahead $iterm $pads $::cfg_centre_pad $prefix
    } elseif { $pads < 0 } {
      set taken [remove_pads_ahead $iterm [expr { -$pads }] $pattern]
      if { $taken < -$pads } {
        puts "cfg centring: only $taken of [expr { -$pads }] pads ahead of $pin to take away"
      }
    }
    if { $pads != 0 } {
      dict set ::eco_touched [$mux getName] 1
    }
  }
}

# -----------------------------------------------------------------------------
# Port antennas
# -----------------------------------------------------------------------------
# The clock, reset and test ports stand at the south edge, at the foot of the
# plain channel between the south slices, which has no rows: their input
# buffers stand 1.2 mm up the channel at the spine. A port pin on Metal2 is
# reached by Metal2 the whole way, and tap_trst_n's input buffer read an
# antenna ratio of 1,115 on Metal2 against 200 after the route stage's
# repair (runs r18b and r20), since its diodes join the net only on Metal3.
# Such a port's pin moves to Metal4 at the same place: the long run is then
# on Metal4, etched after the diodes have joined below it. The diodes stay
# on the net: with them removed by odb::dbInst_destroy after check_antennas,
# the first repair_antennas of run r20's second try stopped on signal 11 in
# dbInst::getBBox, called from RepairAntennas::setDiodeLoc.
proc eco_relayer_port_antennas { } {
  set block [ord::get_db_block]
  set metal2 [[$block getTech] findLayer Metal2]
  set metal4 [[$block getTech] findLayer Metal4]
  set report $::build_dir/reports/eco_start_antennas.rpt
  check_antennas -report_file $report
  set handle [open $report r]
  set nets {}
  set net ""
  while { [gets $handle line] >= 0 } {
    if { [regexp {^Net: (\S+)} $line -> net] } {
      continue
    }
    if { $net != "" && [string match *VIOLATED* $line] && [lsearch -exact $nets $net] < 0 } {
      lappend nets $net
    }
  }
  close $handle
  set moved 0
  foreach name $nets {
    set net [$block findNet [string map {\\ ""} $name]]
    if { $net == "NULL" } {
      set net [$block findNet $name]
    }
    if { $net == "NULL" } {
      error "antenna report names net $name, which the database does not have"
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set boxes [$bpin getBoxes]
        if { [llength $boxes] != 1 || [[lindex $boxes 0] getTechLayer] != $metal2 } {
          continue
        }
        set box [lindex $boxes 0]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $metal4 {*}$rect
        $bpin setPlacementStatus PLACED
        incr moved
        puts "port [$bterm getName]: pin moved from Metal2 to Metal4 at $rect"
      }
    }
    if { $moved == 0 } {
      continue
    }
    # the loads are connected again, so that the incremental global route
    # sees the net change and routes it to the new pin
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      dict set ::eco_touched [$inst getName] 1
      $iterm disconnect
      $iterm connect $net
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "port pins moved to Metal4: $moved"
  return $moved
}

# =============================================================================
# Changes that find no room
# =============================================================================
# The spine's rows are 76 to 89% full after the route. Legalized among held
# cells, a resized or new cell that finds no site near its place lands up to
# 338 um away, and in run r21's first ECO tries setup fell from -0.53 ns in
# the round's own view to -6.2 and -8.9 ns once rerouted, while letting the
# neighbours move made the router start over the whole top. A change whose
# cell moved more than ::eco_move_limit is undone instead: a resized cell
# takes its old size and place, a new buffer is taken out and its loads
# joined to its input net. What it would have repaired stays for the next
# round or for sign-off to report.
set ::eco_move_limit 30.0
# Clock pads, leaf buffers and hold buffers serve by their delay or by
# taking a clock pin off a long trunk, not by standing at their pin: in run
# r22's first ECO try, 24 leaf buffers, 15 hold buffers and the pad that
# centres the crossing pairs landed 30 to 98 um away and were undone. They
# may move up to ::eco_delay_move_limit.
set ::eco_delay_move_limit 100.0
proc eco_move_limit { name } {
  if { [regexp {(^|/)(hold[0-9]+|clock_pin_buffer_[0-9]+|clkbuf_\S+)$} $name] } {
    return $::eco_delay_move_limit
  }
  return $::eco_move_limit
}
# A new buffer that an SRAM's output pin drives serves by taking the pin's
# load, wherever it lands beside the macro. In run r23 repair_design put a
# buffer on the PN table's A_DOUT[29] (66.05 fF against 64 fF) in the last
# stage's passes; legalization moved it more than 30 um, that limit took it
# out again, and the pin stayed over its limit at sign-off.
set ::eco_macro_pin_move_limit 150.0
proc eco_on_macro_output { inst } {
  set input [$inst findITerm A]
  if { $input == "NULL" || [$input getNet] == "NULL" } {
    return 0
  }
  set driver [eco_net_driver [$input getNet]]
  return [expr { $driver != "NULL" && [[[$driver getInst] getMaster] isBlock] }]
}
# So does one that drives a macro's input pin: in runs r24 and r25 each pass
# of the last stage put a buffer at segment buffer 1's A_DIN[10] for its
# slew, legalization moved it 51 to 104 um, and the pin stayed over its
# limit at sign-off in r25 (0.6028 ns against 0.5952 ns). A trial of the
# last stage on r25's ECO result with this limit took no buffer out, and
# its finish read no pin over its limit.
proc eco_on_macro_input { inst } {
  set output [$inst findITerm X]
  if { $output == "NULL" || [$output getNet] == "NULL" } {
    return 0
  }
  foreach iterm [[$output getNet] getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock] } {
      return 1
    }
  }
  return 0
}
proc eco_limit_of { inst } {
  set limit [eco_move_limit [$inst getName]]
  if { ![dict exists $::eco_before_names [$inst getName]]
       && ([eco_on_macro_output $inst] || [eco_on_macro_input $inst]) } {
    set limit [expr { max($limit, $::eco_macro_pin_move_limit) }]
  }
  return $limit
}
proc eco_undo_far_moves { changed before wanted } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set movable  $changed
  set ::eco_before_names $before
  set restored {}
  set removed  0
  set left     {}
  # A restored cell goes back to its old place and is held there; a changed
  # cell that had taken that place moves, and is undone in turn if that
  # takes it over the limit. In run r21's fourth ECO try, restored cells
  # legalized among the others moved up to 99.5 um.
  for { set pass 1 } { $pass <= 4 } { incr pass } {
    set far  {}
    set keep {}
    set largest 0
    foreach inst $movable {
      lassign [dict get $wanted [$inst getName]] x0 y0
      lassign [$inst getLocation] x y
      set move [expr { abs($x - $x0) + abs($y - $y0) }]
      set largest [expr { max($largest, $move) }]
      if { $move > [eco_limit_of $inst] * $dbu } {
        lappend far $inst
      } else {
        lappend keep $inst
      }
    }
    puts [format "eco moves, pass %d: %d of %d changed cells over their limit, the largest move %.1f um" \
      $pass [llength $far] [llength $movable] [expr { $largest / double($dbu) }]]
    if { [llength $far] == 0 } {
      break
    }
    set back {}
    foreach inst $far {
      set name   [$inst getName]
      set master [[$inst getMaster] getName]
      if { [dict exists $before $name] } {
        lassign [dict get $before $name] old_master x y
        if { $old_master != $master } {
          $inst swapMaster [[ord::get_db] findMaster $old_master]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend back $inst
        lappend restored $inst
        puts "eco undo: $name back to $old_master at its place"
        continue
      }
      set in  [expr { [$inst findITerm A] == "NULL" ? "NULL" : [[$inst findITerm A] getNet] }]
      set out [expr { [$inst findITerm X] == "NULL" ? "NULL" : [[$inst findITerm X] getNet] }]
      if { ![regexp {^sg13g2_(buf|dlygate)} $master] || $in == "NULL" || $out == "NULL"
           || [llength [$out getBTerms]] > 0 } {
        lappend left $name
        continue
      }
      foreach iterm [$out getITerms] {
        if { [$iterm getInst] != $inst } {
          $iterm disconnect
          $iterm connect $in
        }
      }
      puts "eco undo: $name ($master) taken out"
      dict unset ::eco_touched $name
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
    }
    set movable $keep
    if { [llength $back] == 0 } {
      break
    }
    detailed_placement
  }
  foreach inst $restored {
    $inst setPlacementStatus PLACED
  }
  puts "eco moves: [llength $restored] restored, $removed buffers taken out, [llength $left] left where they landed"
  foreach name $left {
    puts "eco moves: left far: $name"
  }
}
