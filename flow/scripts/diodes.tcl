# =============================================================================
# diodes.tcl : Antenna diodes placed before the global route
# =============================================================================
# OpenROAD's check_antennas does not see the wire and gates inside a hardened
# slice, nor the part of an SRAM's input wire that lies inside the macro (up
# to 41% of the Metal ratio limit of 200). Nets across those edges can then
# break the rule in the stream while check_antennas passes. Each such pin
# gets an sg13g2_antennanp beside it, placed before the global route so that
# the router joins it on the lowest metal, and each gate on such a net gets
# one beside its input. detailed_placement legalizes them afterwards.

set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::diode_count  0

proc diode_place { net x y prefix } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::diode_master ${prefix}_[incr ::diode_count]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  return $inst
}

proc diode_is_diode { inst } {
  return [expr { [$inst getMaster] == $::diode_master }]
}

# The point for a diode beside the pin of a macro: just outside the macro's
# edge that the pin lies on, past the halo, at the pin's place along it.
proc diode_point_at_macro_pin { iterm halo } {
  set inst  [$iterm getInst]
  set ibox  [$inst getBBox]
  set pbox  [$iterm getBBox]
  set w     [$::diode_master getWidth]
  set h     [$::diode_master getHeight]
  set px    [expr { ([$pbox xMin] + [$pbox xMax]) / 2 }]
  set py    [expr { ([$pbox yMin] + [$pbox yMax]) / 2 }]
  set sides [list \
    [expr { $py - [$ibox yMin] }] bottom \
    [expr { [$ibox yMax] - $py }] top \
    [expr { $px - [$ibox xMin] }] left \
    [expr { [$ibox xMax] - $px }] right]
  set best [lindex [lsort -integer -stride 2 -index 0 $sides] 1]
  switch $best {
    bottom { return [list $px [expr { [$ibox yMin] - $halo - $h }]] }
    top    { return [list $px [expr { [$ibox yMax] + $halo }]] }
    left   { return [list [expr { [$ibox xMin] - $halo - $w }] $py] }
    right  { return [list [expr { [$ibox xMax] + $halo }] $py] }
  }
}

# The point for a diode beside a standard cell's input: at the cell's right
# edge, on its row.
proc diode_point_at_cell { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [$box xMax] [$box yMin]]
}

# A diode beside each input pin of each instance of a macro master that the
# filter accepts ("sram" or "block"), on signal nets only. Returns the count.
proc diodes_at_macro_inputs { kind halo prefix } {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      continue
    }
    set is_sram [string match RM_IHPSG13_* [$master getName]]
    if { ($kind == "sram") != $is_sram } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || ![$iterm isInputSignal] || [$net getSigType] != "SIGNAL" } {
        continue
      }
      if { [diode_pin_is_clock $iterm] } {
        continue
      }
      lassign [diode_point_at_macro_pin $iterm $halo] x y
      diode_place $net $x $y $prefix
      incr count
    }
  }
  return $count
}

# A diode beside each standard-cell input on a net. Returns the count.
proc diodes_at_cell_loads { net prefix } {
  set count 0
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if { ![$load isInputSignal] || [[$inst getMaster] isBlock] || [diode_is_diode $inst] } {
      continue
    }
    lassign [diode_point_at_cell $load] x y
    diode_place $net $x $y $prefix
    incr count
  }
  return $count
}

# Clock pins are left to the tree's own rules: a diode there only adds load.
proc diode_pin_is_clock { iterm } {
  set net [$iterm getNet]
  if { [$net getSigType] == "CLOCK" } {
    return 1
  }
  set name [[$iterm getMTerm] getName]
  return [expr { [string match *CLK $name] || $name == "clk" }]
}
