# =============================================================================
# eco_last.tcl : The top's last ECO round, on the ECO's own result
# =============================================================================
# The ECO's second round (eco.tcl) repairs setup and hold on its extracted
# first round, then legalizes and reroutes its changes. In run r22 its own
# view read +0.031 ns of setup, and the finished top -0.289 ns at the slow
# corner and -0.085 ns of hold at the fast one: legalization had moved 8 of
# the round's 38 useful-skew buffers over 30 um, and undoing them took the
# delay back from the tracker's pn_i and pn_q registers that setup repair
# had counted on. This stage reads the ECO's database, extracts it, and
# repairs what is left the same way, with the useful-skew buffers allowed
# the 100 um of the other delay cells, in up to three passes. In a trial
# of one pass on r22's ECO it left setup at -0.152 ns and hold at -0.084 ns
# on one scan input. Of the clocks, each pass sets only clk_cfg against the
# phase 3 group and against clk_core (eco_top.tcl, eco_cfg_plan), ahead of
# its repairs, since the rounds before move both after their clock ECO.

source [file dirname [info script]]/common.tcl
if { [info exists ::env(ROUTE_THREADS)] } {
  set_thread_count $::env(ROUTE_THREADS)
}
source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/eco_top.tcl
source [file dirname [info script]]/eco_procs.tcl
source [file dirname [info script]]/clock_balance.tcl
# new useful-skew buffers are named after the second round's
set ::skew_buffers 1000

# Hold buffers and load-split buffers may move 150 um here: in run r22 the
# one hold miss left (-0.084 ns at the fast corner, a tracker ring scan
# input) had its buffer undone at 104 um, and the PN table's read-data
# pins kept 67.5 and 65.7 fF against 64 fF when their load-split buffers
# were undone at 30 um. A trial of this stage on r22's ECO with the two
# kinds at 150 um closed the hold miss and one of the two pins.
set ::eco_far_move_limit 150.0
proc eco_move_limit { name } {
  if { [regexp {(^|/)(hold[0-9]+|load_split_buffer_[0-9]+)$} $name] } {
    return $::eco_far_move_limit
  }
  if { [regexp {(^|/)(clock_pin_buffer_[0-9]+|clock_skew_buffer_[0-9]+|clkbuf_\S+)$} $name] } {
    return $::eco_delay_move_limit
  }
  return $::eco_move_limit
}

# Clock gate enables get 0.1 ns more setup margin in this stage's view (a
# pin's uncertainty replaces the clock's, so its hold figure of 0.05 ns is
# set again). In run r22 this stage repaired the report FIFO's entry gates
# to +0.080 ns and the reroute of its changes took 0.09 ns from them:
# sign-off read -0.010 ns on entry 3. The SDC and sign-off are unchanged.
proc eco_gate_margin { } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match "sg13g2_*lgcp_*" [[$inst getMaster] getName]] } {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  set_clock_uncertainty -setup 0.35 $pins
  set_clock_uncertainty -hold 0.05 $pins
  puts "clock gate enables with 0.1 ns more setup margin: [llength $pins]"
}

# A size-1 cell on a path within the margin whose one load is a buffer
# far from it gets that buffer moved beside it, so that the buffer drives
# the wire. The tracker's finger-select gates (sg13g2_a22oi_1, which has no
# larger size) each drive one 8x buffer in the datapath 220 to 245 um away:
# after run r24's last stage _1616_ drove 60 fF with a 0.81 ns edge and
# the finish read -0.079 ns on delta[17]; a fourth pass on that result
# changed nothing. A fourth pass that moved the buffers of _1616_ and
# _1610_ (218 and 244 um) beside them read +0.038 ns in the finish.
proc eco_pull_single_loads { } {
  # the paths are read first: a pin's slack or slew updates the timing,
  # which frees the path objects
  set names [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 40 \
                  -unique_paths_to_endpoint -slack_max $::eco_last_setup_margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { ![$pin is_top_level_port] && [get_property $pin direction] == "output" } {
        dict set names [get_full_name $pin] 1
      }
    }
  }
  set moved 0
  set unmatched 0
  foreach name [dict keys $names] {
    set pin [sta::find_pin $name]
    if { $pin == "NULL" || $pin == "" } {
      incr unmatched
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isSequential] || ![regexp {_1$} [$master getName]] } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { $slew < 0.5 } {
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
    if { $distance < 20 } {
      continue
    }
    $buffer setLocation $dx $dy
    $buffer setPlacementStatus PLACED
    dict set ::eco_touched [$buffer getName] 1
    incr moved
    puts [format "single load: %s moved %.1f um to %s (%s, %.3f ns)" \
      [$buffer getName] $distance $name [$master getName] $slew]
  }
  puts "single loads moved: $moved ([dict size $names] output pins read, $unmatched not found by name)"
  return $moved
}

read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
eco_gate_margin
source $platform/setRC.tcl
set_routing_estimates
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
file mkdir $build_dir/reports

# as in eco.tcl: the scan and shift paths are repaired too
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_pins $shift_select_pin]
set_false_path -through [get_pins $shift_select_pin]

# Setup repair swaps no pins here. This view reads every net from the
# extraction, and a swap leaves the two nets' parasitics on the old pins:
# on the final top of run r23's 0.13 ns trial, which the finish read at
# -0.154 ns on delta[17], eight swaps read it at +0.062 ns in this view
# and left 16 drivers partly annotated. On run r23's ECO result, this
# stage read -0.285 ns at its second pass's extraction with swaps and
# -0.171 ns without, and the finish -0.160 and -0.085 ns.
#
# Its setup margin is 0.2 ns: a new net is timed here without wire (the
# repair warns EST-0027, no estimated parasitics) until the next pass's
# extraction, so the repair stops short of what the reroute gives. On run
# r23's ECO result without swaps, the finish read -0.085 ns at a margin of
# 0.05 ns and -0.034 ns at 0.2 ns.
set ::eco_last_setup_margin 0.2
#
# Up to three passes, each on the extraction of the one before; a later
# one runs only while setup or hold fails in the repair's view or clk_cfg
# is to be set again. In run r22 two passes left the second's reroute unmeasured, and sign-off read
# -0.010 ns where that pass had repaired to +0.080 ns.
set passes 3
set odb $build_dir/eco.odb
for { set pass 1 } { $pass <= $passes } { incr pass } {
  set spef $build_dir/reports/eco_last_$pass.spef
  extract_spef $odb $spef
  if { $pass > 1 } {
    file delete $odb
  }
  read_scaled_spef $spef
  puts "eco_last pass $pass, with scan, shift and BIST free"
  report_corners
  set setup [worst_slack -max]
  set hold  [worst_slack -min]
  set cfg_plan [eco_cfg_plan]
  # After the first pass, buffers are only added at the shift input. A
  # buffer is taken out only ahead of the session's first detailed route:
  # in run r36 the third pass took out a pad that the second had put in and
  # routed, and the detailed router stopped on signal 11 in its pin access
  # (FlexPA) when it rerouted the changes. The crossing pairs are set in the
  # first pass alone: the other edits of a pass moved them by 0.018 ns in
  # run r36, and the second pass's pad, planned to bring their worst value
  # from 0.403 to 0.394 ns, turned the third pass's plan round at 0.412 ns.
  if { $pass > 1 } {
    set cfg_plan [list [expr { max(0, [lindex $cfg_plan 0]) }] 0]
    puts "cfg centring: pass $pass applies $cfg_plan"
  }
  if { $pass > 1 && $setup >= 0 && $hold >= 0 && $cfg_plan == {0 0} } {
    break
  }

  set ::eco_touched [dict create]
  set before [snapshot]
  global_route -start_incremental
  eco_cfg_apply $cfg_plan $pass
  upsize_reset_tree
  repair_design -slew_margin 10 -cap_margin 20
  eco_repeat_long_nets
  eco_useful_skew
  eco_pull_single_loads
  repair_timing -setup -setup_margin $::eco_last_setup_margin -repair_tns 100 -skip_pin_swap -verbose
  repair_hold 0.02
  mend_electrical
  eco_split_fanout
  reroute_changes $before
  if { $pass < $passes } {
    set odb $build_dir/eco_last_pass.odb
    write_db $odb
  }
}
check_antennas -report_file $build_dir/reports/eco_last_antennas.rpt

check_placement -verbose
flatten_clone_names
save_stage eco_last
