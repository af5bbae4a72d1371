# =============================================================================
# clock_eco.tcl : Skew repair of the top's clock trees
# =============================================================================
# Sourced by top_route.tcl ahead of the global route, on placement
# parasitics, and again by eco.tcl on the routed database with the
# extracted parasitics loaded; both times ahead of timing repair, with the
# func SDC read. Run r14's tree, timed at its
# global route with placement parasitics at the slow corner, missed the
# skew limits of the checks document (section 2.5) three ways:
# - clk_core: 0.919 ns with the slices' registers in. Top registers started
#   at 4.977 ns and the slices' registers ended at 5.895 ns.
# - shift phase 3: 1.012 ns. The clk_cfg registers take phase 3 in shift
#   mode through the cfg mux, and the 19 buffers that pad clk_cfg to
#   clk_core's insertion delay stand behind that mux: in shift mode they
#   delay clk_cfg's registers 0.9 ns behind phase 3's other registers.
# - clk_core to clk_cfg over the crossing register pairs: -0.381 to
#   +0.177 ns against 0.3 ns.
# The repair, in this order:
# 1. clk_core's early subtrees are padded into a window below its latest
#    sink, as the clock-tree stage does (clock_balance.tcl), in one round.
# 2. Of the cfg pad chain, as many buffers move ahead of the mux's
#    functional input as bring the clk_cfg registers to the middle of the
#    phase 3 group's range behind its own mux. Both muxes take phase 3 from
#    the same buffer net, so the mux outputs stand for the phase's source.
# 3. Buffers are added ahead of the functional input, or taken from there,
#    until the crossing pairs' skew is centred on zero. This changes clk_cfg
#    in func mode only.
# Every figure is taken before the first edit: once a net's pins change,
# its extracted parasitics no longer fit it. The padding's effect on the
# crossing pairs and on phase 3 is then counted from the padding planned.
# In a trial on run r14's global route, the crossing pairs' skew measured in
# the session after the edits was 0.25 ns off the skew check's. Cells added
# or rewired are listed in ::eco_touched, so that eco.tcl legalizes them and
# reroutes their nets.

source [file dirname [info script]]/clock_balance.tcl

# The window of 0.58 ns gave 0.806 ns in the skew check of run r18b's final
# top, against a limit of 0.8. The route stage pads into 0.5 ns, on
# placement parasitics, where hold repair is cheap. On run r21's routed top
# the ECO's first try at 0.5 ns took 85 pads in its first round and 130 in
# its second; hold repair then put in 576 and 726 buffers, which
# legalization moved up to 700 um among the held cells, and setup fell to
# -8.9 ns before the second round's repair. The ECO pads into 0.7 ns, the
# skew check's aim.
set clock_eco_window [expr { [info exists ::env(ROUTE_STAGE)] ? 0.5 : 0.7 }]
set clock_eco_pad    sg13g2_buf_4
set ::eco_touched    [dict create]

proc eco_touch { inst } {
  dict set ::eco_touched [$inst getName] 1
}

# The root (a clock mux) above a node of the last clock_tree_map, and the
# padding planned on the way up
proc sink_root { sink } {
  set node $sink
  while { [dict get $::tree_parent $node] != "" } {
    set node [dict get $::tree_parent $node]
  }
  return $node
}
proc planned_delay { sink } {
  set delay 0.0
  set node $sink
  while { $node != "" } {
    if { [dict exists $::eco_plan $node] } {
      set delay [expr { $delay + [dict get $::eco_plan $node] }]
    }
    set node [dict get $::tree_parent $node]
  }
  return $delay
}

# Range of the sinks below a root, relative to the root's output arrival,
# with the padding planned
proc root_range { root } {
  set origin [pin_arrival $root X]
  set low 1e9
  set high -1e9
  dict for { sink arrival } $::tree_arrival {
    if { [sink_root $sink] != $root } {
      continue
    }
    lassign $arrival early late
    set added [planned_delay $sink]
    set low  [expr { min($low, $early + $added - $origin) }]
    set high [expr { max($high, $late + $added - $origin) }]
  }
  if { $low > $high } {
    error "clock eco: no sinks below $root"
  }
  return [list $low $high]
}

# Source latencies are left out of every arrival here, as in the skew check;
# the SDC's own lines are set again at the end.
set latency_lines [source_latency_lines]
foreach clock [all_clocks] {
  set_clock_latency -source 0 $clock
}

set slice_insertion [view_insertion $::env(SLICE_VIEWS)/srch_slice_slow.lib]
set block [ord::get_db_block]
set pairs [crossing_pairs $slice_insertion]

# =============================================================================
# 1. clk_core's early subtrees: the plan
# =============================================================================
clock_tree_map clk_core $slice_insertion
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
# a small buffer at the node's input, which drives that one pin
set ::balance_step    0.09
set ::balance_buffer  sg13g2_buf_2
set floor [expr { $high - $clock_eco_window }]
set ::eco_plan [dict create]
foreach root $roots {
  foreach entry [padding_plan $root $floor 0.0] {
    lassign $entry node delay
    # a subtree short of the floor by less than half a step still gets one
    set count [expr { max(1, int(round($delay / $::balance_step))) }]
    dict set ::eco_plan $node [expr { $count * $::balance_step }]
  }
}
puts [format "clock eco: clk_core sinks %.3f to %.3f ns, %d subtrees below %.3f" $low $high [dict size $::eco_plan] $floor]

# the padding that each clk_core register or slice gets
set added [dict create]
dict for { sink arrival } $::tree_arrival {
  dict set added [instance_of $sink] [planned_delay $sink]
}

# =============================================================================
# 2. clk_cfg's pad chain against phase 3: the count
# =============================================================================
set mux  [$block findInst u_cfg_mux/u_cell]
set group_mux {g_group_clock\[3\].u_mux/u_cell}
if { $mux == "NULL" || [$block findInst $group_mux] == "NULL" } {
  error "clock eco: cfg mux or phase 3 group mux not found"
}
set chain [cfg_chain $mux]
set count [llength $chain]
if { $count == 0 } {
  error "clock eco: no pad buffers behind the cfg mux"
}
set step [expr { ([pin_arrival [[lindex $chain end] getName] X] - [pin_arrival u_cfg_mux/u_cell X]) / $count }]

set core_range [root_range $group_mux]
# pad_node tells a sink from a tree cell by the map; the edits below need
# clk_core's, after clk_cfg's is taken
set core_arrival $::tree_arrival
set ::eco_plan_core $::eco_plan
set ::eco_plan [dict create]
clock_tree_map clk_cfg {0 0}
set cfg_range [root_range u_cfg_mux/u_cell]
set late [expr { ([lindex $cfg_range 0] + [lindex $cfg_range 1]) / 2.0
                 - ([lindex $core_range 0] + [lindex $core_range 1]) / 2.0 }]
set moved [expr { max(0, min($count, int(round($late / $step)))) }]
puts [format "clock eco: behind their muxes, phase 3 group %.3f to %.3f ns, clk_cfg %.3f to %.3f ns; %d of %d pads of %.3f ns move ahead of the cfg mux" \
  {*}$core_range {*}$cfg_range $moved $count $step]

# =============================================================================
# 3. Crossing pairs centred: the count
# =============================================================================
set cross_low 1e9
set cross_high -1e9
foreach pair $pairs {
  lassign $pair skew core
  set skew [expr { $skew - ([dict exists $added $core] ? [dict get $added $core] : 0.0) }]
  set cross_low  [expr { min($cross_low, $skew) }]
  set cross_high [expr { max($cross_high, $skew) }]
}
set shift [expr { -($cross_low + $cross_high) / 2.0 }]
set extra [expr { int(round($shift / $step)) }]
puts [format "clock eco: %d crossing pairs, clk_cfg less clk_core %.3f to %.3f ns with the padding; %+d pads ahead of the cfg mux" \
  [llength $pairs] $cross_low $cross_high $extra]
puts [format "clock eco: expected, clk_cfg less clk_core %.3f to %.3f ns" \
  [expr { $cross_low + $extra * $step }] [expr { $cross_high + $extra * $step }]]

# =============================================================================
# Edits
# =============================================================================
# 1. clk_core padding
set ::tree_arrival $core_arrival
set core_pads 0
dict for { node delay } $::eco_plan_core {
  puts [format "clock eco pad %-60s %.3f ns" $node $delay]
  incr core_pads [pad_node $node $delay $::balance_step "eco_[incr ::balance_index]"]
}
puts "clock eco: clk_core padding buffers $core_pads"

# 2. F -> pad 0 .. pad moved-1 -> mux A0, mux X -> pad moved .. -> tree
if { $moved > 0 } {
  set a0      [$mux findITerm A0]
  set func    [$a0 getNet]
  set x_net   [[$mux findITerm X] getNet]
  set first   [lindex $chain 0]
  set last    [lindex $chain [expr { $moved - 1 }]]
  set out_net [[$last findITerm X] getNet]
  $a0 disconnect
  [$first findITerm A] disconnect
  [$first findITerm A] connect $func
  if { $moved < $count } {
    set next [lindex $chain $moved]
    [$next findITerm A] disconnect
    [$next findITerm A] connect $x_net
  } else {
    # the whole chain moves: the tree hangs on the mux output again
    foreach iterm [$out_net getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm disconnect
        $iterm connect $x_net
      }
    }
  }
  $a0 connect $out_net
  eco_touch $mux
  foreach pad $chain {
    eco_touch $pad
  }
}

# 3. buffers added ahead of the functional input, or taken from there
set a0 [$mux findITerm A0]
if { $extra > 0 } {
  add_pads_ahead $a0 $extra $clock_eco_pad cfg_eco
} elseif { $extra < 0 } {
  if { [remove_pads_ahead $a0 [expr { -$extra }] "*clkbuf_cfg_pad_*"] < -$extra } {
    error "clock eco: no pad buffer ahead of the cfg mux to take away"
  }
}

# insert_buffer names a buffer inside the module of its load pin
foreach inst [$block getInsts] {
  if { [string match "*clkbuf_balance_eco_*" [$inst getName]] || [string match "*clkbuf_cfg_eco_*" [$inst getName]] } {
    eco_touch $inst
  }
}

foreach command $latency_lines {
  eval $command
}
puts "clock eco: cells touched [dict size $::eco_touched]"
