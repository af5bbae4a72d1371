# =============================================================================
# eco.tcl : Timing repair on the routed database
# =============================================================================

source [file dirname [info script]]/common.tcl

# common.tcl sets four threads for every stage. The top's routing stages take
# the count that make gives them: in run r14 the 12 threads given on the
# command line were overridden, and the detailed route ran on four.
if { [info exists ::env(ROUTE_THREADS)] } {
  set_thread_count $::env(ROUTE_THREADS)
}

source [file dirname [info script]]/views.tcl
if { $level == "srch_top" } {
  source [file dirname [info script]]/eco_top.tcl
}
source [file dirname [info script]]/eco_procs.tcl

read_db $build_dir/routed.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_estimates
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

file mkdir $build_dir/reports

set spef $build_dir/reports/routed.spef
extract_spef $build_dir/routed.odb $spef

# Sign-off times the slow corner with the extracted capacitance times 1.12
# and the fast corner with 0.88, so the repair here is given the same.
read_scaled_spef $spef
puts "routed"
report_corners

# =============================================================================
# Repair
# =============================================================================
# Only the cells that repair adds or resizes may move. Every other cell is
# held firm through legalization, and the nets of the changed cells are
# rerouted.
set block [ord::get_db_block]
set before [snapshot]

global_route -start_incremental

# The top's trees get their skew repaired here, ahead of timing repair, so
# that setup and hold are repaired against the arrivals that sign-off sees.
# It runs with the func SDC's case analysis in place: with the shift select
# free, clk_test reaches every register through the clock muxes, and a dry
# run on run r14's global route read crossing pairs 11 ns apart and padded
# 1,083 subtrees. Cells that clock_eco.tcl adds or rewires are rerouted with
# the rest.
set ::eco_touched [dict create]
if { $level == "srch_top" } {
  eco_relayer_port_antennas
  source [file dirname [info script]]/clock_eco.tcl
}

# The func SDC holds scan_mode and the shift select low. Left free, the
# scan-mode reset bypass and the shift paths are repaired as well, which
# sign-off times in the capture and shift modes.
unset_case_analysis [get_ports scan_mode]
if { $level == "srch_top" } {
  unset_case_analysis [get_pins $shift_select_pin]
  # no path through the shift select in this session, as in top_route.tcl
  set_false_path -through [get_pins $shift_select_pin]
} else {
  unset_case_analysis [get_ports scan_en]
}

set reset_buffers [upsize_reset_tree]
puts "reset tree buffers resized: $reset_buffers"

# Long nets across the table bar and the spine exceed the slew and capacitance limits only
# once extracted. repair_design warns that the parasitics are not its own
# estimate (EST-0027) and repairs most of them all the same.
repair_design -slew_margin 10 -cap_margin 10
if { $level == "srch_top" } {
  eco_repeat_long_nets
}

# What it leaves is mended by hand (eco_procs.tcl, mend_electrical).
mend_electrical

# A register that the tree hangs on a trunk net sees the trunk's slow edge at
# its clock pin. Over 250 ps at the slow corner it gets a leaf buffer of its
# own, which keeps it under sign-off's 150 ps at the typical corner. At the
# top the wires take a larger share of the slew: on run r20's final top the
# typical slew at a register clock pin was up to 0.83 times the slow one,
# and a lockup latch read 153 ps typical at 200 ps slow. The top's bound is
# 150 ps / 0.83 with a tenth off, 160 ps.
set clock_pin_slew [expr { $level == "srch_top" ? 0.16 : 0.25 }]
set leaf_buffers 0
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if { ![[$inst getMaster] isBlock] && [get_property $pin slew_max_rise] > $clock_pin_slew } {
    lassign [$inst getLocation] x y
    incr leaf_buffers
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin \
      -buffer_name clock_pin_buffer_$leaf_buffers -net_name clock_pin_net_$leaf_buffers \
      -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
  }
}
puts "table pin buffers: $::pin_buffers, load split buffers: $::cap_buffers, clock pin buffers: $leaf_buffers"

puts "reset tree buffers resized after repair_design: [upsize_reset_tree]"
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
puts "reset tree buffers resized after setup repair: [upsize_reset_tree]"

# Sign-off found 0.049 ns of fast-corner hold missing on a path that this
# stage had passed at a margin of 0.08 ns (run r11), so the slice's margin
# is 0.13. At the top, 0.13 ns here took 1,982 hold buffers, and the router
# then started over the whole top (run r15b). On run r21's routed top, 0.05
# ns took 448 buffers, of which about 60 brought the worst hold slack to
# zero and about 190 to 0.02 ns: the top takes 0.02 ns in both rounds, and
# run r20's sign-off passed hold by 0.031 ns at the fast corner.
set ::eco_hold_margin [expr { $level == "srch_top" ? 0.02 : 0.05 }]
if { $level == "srch_top" } {
  repair_hold $::eco_hold_margin
} else {
  repair_hold 0.13
}
puts "reset tree buffers resized after hold repair: [upsize_reset_tree]"
mend_electrical
puts "after hold repair: table pin buffers $::pin_buffers, load split buffers $::cap_buffers"
if { $level == "srch_top" } {
  eco_split_fanout
}

reroute_changes $before
set ::eco_touched [dict create]

# =============================================================================
# Second round: hold on the rerouted database
# =============================================================================
# The first round times its new and moved cells on estimated wires and the
# rest on the routed ones, and rerouting then moves clock wires too: in run
# r14 sign-off found 0.028 ns of fast-corner hold missing on a path that the
# round had left at its 0.13 ns margin. The rerouted database is extracted
# again and its hold repaired once more.
if { [info exists ::env(ECO_SECOND_ROUND)] && $::env(ECO_SECOND_ROUND) == "0" } {
  puts "second round left out (ECO_SECOND_ROUND = 0)"
  check_antennas -report_file $build_dir/reports/eco_antennas.rpt
  check_placement -verbose
  flatten_clone_names
  save_stage eco
  exit
}
set eco_spef $build_dir/reports/eco_round1.spef
write_db $build_dir/eco_round1.odb
extract_spef $build_dir/eco_round1.odb $eco_spef
file delete $build_dir/eco_round1.odb
read_scaled_spef $eco_spef
puts "after the first round"
report_corners

# Sign-off's extraction read one register output at 315 fF that this
# stage's had under its 300 fF limit (run r14), so capacitance is repaired
# here to a fifth below the limit.
set before [snapshot]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 20
upsize_reset_tree
if { $level == "srch_top" } {
  eco_repeat_long_nets
}
# Setup is repaired again on the extracted wires: the first round's repair
# reached -0.609 ns in its own view, and the finished top read -1.41 ns in
# sign-off (run r18).
if { $level == "srch_top" } {
  eco_balance_core $clock_eco_window
  eco_useful_skew
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
}
repair_hold $::eco_hold_margin
mend_electrical
if { $level == "srch_top" } {
  eco_split_fanout
}
reroute_changes $before
check_antennas -report_file $build_dir/reports/eco_antennas.rpt

check_placement -verbose
flatten_clone_names
save_stage eco
