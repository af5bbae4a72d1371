# =============================================================================
# rebuffer_chains.tcl : Take out chains of rebuffer cells
# =============================================================================
# Setup repair strings 1x rebuffer cells in series on side paths and then
# stops on them (twelve, 1.6 ns, ahead of u_tracker/u_datapath/delta[11] on
# the top's tree of run r14). Every rebuffer cell that drives or is driven
# by another is taken out, so that repair starts again from the logic.
# place.tcl holds the same walk from before this file; it moves here when
# placement runs again.
proc remove_rebuffer_chains { } {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match "*rebuffer*" [$inst getName]] } {
      continue
    }
    set neighbours [concat [[[$inst findITerm A] getNet] getITerms] [[[$inst findITerm X] getNet] getITerms]]
    foreach iterm $neighbours {
      if { [$iterm getInst] != $inst && [string match "*rebuffer*" [[$iterm getInst] getName]] } {
        lappend chained [$inst getName]
        break
      }
    }
  }
  # remove_buffers with no names would strip every buffer, the tree too
  if { [llength $chained] > 0 } {
    remove_buffers {*}$chained
  }
  return [llength $chained]
}
