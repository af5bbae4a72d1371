# =============================================================================
# top_chains.tcl : Top scan chains through the slices
# =============================================================================

# Sourced by place.tcl after global placement. Chain c belongs to phase
# p = c / 4: a share of top phase group p, then chain c mod 4 of slice p.

set block [ord::get_db_block]
set db    [ord::get_db]

proc location_x { inst } {
  return [lindex [$inst getLocation] 0]
}

proc new_net { name } {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [new_net "[$inst getName]_scan_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

# =============================================================================
# Phase groups
# =============================================================================
# A flop's group is the clock mux it hangs from; the clk_cfg mux shifts on
# phase 3.
for { set p 0 } { $p < 4 } { incr p } {
  set group($p) {}
}
foreach flop [scan_flops] {
  set root [scan_root $flop]
  if { [string match "u_cfg_mux*" $root] } {
    set p 3
  } elseif { ![regexp {g_group_clock\\?\[(\d)\\?\]} $root -> p] } {
    error "scan flop [$flop getName] has no phase group"
  }
  lappend group($p) $flop
  set phase_of($flop) $p
}

# =============================================================================
# Shares
# =============================================================================
# Every chain takes the same number of top flops. The shift phases overlap by
# half (they rise at 0, 10, 20 and 30 ns of a 40 ns frame and stay high for
# 20 ns), so a flop hands its bit to a flop of the next phase through a
# lockup latch that is transparent while the launching phase is low: the next
# phase rises while the launching one is still high. Two phases on, the
# latch opens as the capturing phase rises, and three phases on it has
# passed the new bit already; without a latch any later phase takes the new
# bit. In run r14 chains 7, 14 and 15, which went from phase 0 flops into
# phase 1 and 3 logic, each lost one bit in the scan shift simulation.
# A group larger than its four shares therefore lends its surplus, its
# westmost flops, to the chains of the next phase only. What a phase receives
# leads its chains, followed by a lockup latch, and of its own flops it
# passes on what its chains cannot hold.
set total 0
for { set p 0 } { $p < 4 } { incr p } {
  set group($p) [lsort -command { apply { { a b } { expr { [location_x $a] - [location_x $b] } } } } $group($p)]
  incr total [llength $group($p)]
}
set chains 16
for { set c 0 } { $c < $chains } { incr c } {
  set share($c) [expr { ($c + 1) * $total / $chains - $c * $total / $chains }]
  set own($c) {}
  set borrowed($c) {}
}

set received {}
for { set p 0 } { $p < 4 } { incr p } {
  set room 0
  for { set c [expr { 4 * $p }] } { $c < 4 * $p + 4 } { incr c } {
    incr room $share($c)
  }
  set kept [expr { $room - [llength $received] }]
  if { $kept < 4 } {
    error "phase $p receives [llength $received] flops for chains that hold $room"
  }
  set lent [expr { [llength $group($p)] - $kept }]
  if { $lent < 0 } {
    error "phase $p has [llength $group($p)] flops for $kept places: it would borrow from two phases back"
  }
  if { $p == 3 && $lent > 0 } {
    error "phase 3 has $lent flops left over"
  }
  set passed [lrange $group($p) 0 [expr { $lent - 1 }]]
  set group($p) [lrange $group($p) $lent end]

  # the received flops and the kept ones, spread evenly over the four chains
  set count [llength $received]
  set next_received 0
  set next_own 0
  for { set i 0 } { $i < 4 } { incr i } {
    set c [expr { 4 * $p + $i }]
    set take [expr { ($i + 1) * $count / 4 - $i * $count / 4 }]
    set borrowed($c) [lrange $received $next_received [expr { $next_received + $take - 1 }]]
    incr next_received $take
    set own_count [expr { $share($c) - $take }]
    set own($c) [lrange $group($p) $next_own [expr { $next_own + $own_count - 1 }]]
    incr next_own $own_count
    if { [llength $own($c)] == 0 } {
      error "chain $c has no flop of its own phase $p"
    }
  }
  puts "phase $p: [llength $received] flops received, [llength $group($p)] kept, $lent passed on"
  set received $passed
}

# =============================================================================
# Stitching
# =============================================================================
set tie_master   [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster $flow_setting(LOCKUP_LATCH)]
set latches 0
set lengths {}

for { set c 0 } { $c < $chains } { incr c } {
  set p [expr { $c / 4 }]
  set source_net [[$block findBTerm "scan_in\[$c\]"] getNet]
  set slice [slice_instance $p]
  set slice_pin [$slice findITerm "scan_in\[[expr { $c % 4 }]\]"]
  $slice_pin disconnect

  set previous ""
  foreach flop [concat $borrowed($c) $own($c)] {
    if { $previous != "" && $phase_of($flop) != $phase_of($previous) } {
      if { $phase_of($flop) != $phase_of($previous) + 1 } {
        error "chain $c crosses from phase $phase_of($previous) to phase $phase_of($flop)"
      }
      # lockup latch, transparent while the launching phase is low
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$c"]
      set tie   [odb::dbInst_create $block $tie_master "scan_lockup_${c}_tie"]
      [$latch findITerm D] connect $source_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect [output_net $tie L_HI]
      $latch setLocation {*}[$flop getLocation]
      $tie setLocation {*}[$flop getLocation]
      $latch setPlacementStatus PLACED
      $tie setPlacementStatus PLACED
      set source_net [output_net $latch Q]
      incr latches
    }
    [$flop findITerm SCD] connect $source_net
    set source_net [output_net $flop Q]
    set previous $flop
  }
  if { $phase_of($previous) != $p } {
    error "chain $c enters slice $p from a flop of phase $phase_of($previous)"
  }
  $slice_pin connect $source_net
  lappend lengths [expr { [llength $borrowed($c)] + [llength $own($c)] }]
}

puts "scan chains, top flops each: $lengths"
puts "lockup latches: $latches"
