# =============================================================================
# check_skew.tcl : Clock latency at every register clock pin
# =============================================================================

set level    $::env(CHECK_LEVEL)
set mode     $::env(CHECK_MODE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# =============================================================================
# Views and constraints
# =============================================================================
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach size { 512x64 512x32 512x16 64x64 } {
  read_liberty $sram_dir/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
if { $level == "srch_top" } {
  read_liberty $::env(CHECK_SLICE_LIB)
}
read_db $::env(CHECK_DATABASE)
read_sdc flow/sdc/${level}_$mode.sdc
source $platform/setRC.tcl

# The source latency of clk_cfg stands for the clock generator's spread at
# the ports, not for the tree, so it is left out here.
foreach clock [all_clocks] {
  set_clock_latency -source 0 $clock
}
set_propagated_clock [all_clocks]

# A routed database is timed with its extracted parasitics, scaled for the
# slow corner as sign-off scales them; a placed one with placement estimates.
if { [info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) != "" } {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}

# =============================================================================
# Latencies
# =============================================================================
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match "clkbuf*" [$inst getName]] } {
    incr buffers
  }
}
puts "TREE $buffers"

# A slice's clock pin is a register pin of its view; it counts below with
# the slice's own latency, not as a sink of its own.
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if { [get_property [$pin instance] ref_name] == "srch_slice" } {
      continue
    }
    puts "SINK $name [get_full_name $pin] [get_property $pin arrival_max_rise]"
  }
}

# Slice clock pins at the top; the slice's own latency is added later
if { $level == "srch_top" } {
  foreach cell [get_cells -filter "ref_name == srch_slice" *] {
    if { ![regexp {g_slice\\?\[(\d)\\?\]} [get_full_name $cell] -> index] } {
      error "slice [get_full_name $cell] has no index"
    }
    set clock [expr { $mode == "shift" ? "clk_shift$index" : "clk_core" }]
    foreach pin [get_pins -of_objects $cell] {
      if { [get_property $pin lib_pin_name] == "clk" } {
        puts "BLOCK $clock [get_full_name $cell] [get_property $pin arrival_max_rise]"
      }
    }
  }
}

# Register pairs that exchange data across clk_core and clk_cfg: the skew
# that counts between the two trees is the one that a crossing path sees.
if { $mode == "func" && [llength [get_clocks -quiet clk_cfg]] > 0 } {
  foreach { from to } { clk_core clk_cfg clk_cfg clk_core } {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
                    -group_path_count 1000000 -endpoint_path_count 64 -unique_paths_to_endpoint] {
      puts "CROSS $from $to [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [expr { [$path target_clk_delay] * 1e9 }]"
    }
  }
}
