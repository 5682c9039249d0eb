# ============================================================================
# corners.tcl : slow and fast corners for the repair stages
# ============================================================================

# Stages from the clock tree on repair setup at SS and hold at SS and FF in
# one session. KIT_LIBS holds the SS libraries and KIT_LIBS_FF the FF ones.
proc load_stage_corners {} {
  define_corners SS FF
  foreach lib [stage_env KIT_LIBS] {
    read_liberty -corner SS $lib
  }
  foreach lib [stage_env KIT_LIBS_FF] {
    read_liberty -corner FF $lib
  }
  read_db [stage_env STAGE_IN]
  if {[stage_env CLOCK_TREE_BUILT 0]} {
    set ::clock_tree_built 1
  }
  load_constraints
  set_wire_rc -clock -layer M5
}

# Repair keeps to LVT and RVT, so that the SLVT share stays as synthesis left
# it. Flops stay swappable and the weakest drives stay out of the rows.
proc set_repair_cells {} {
  set_dont_use {
    *_ASAP7_75t_SL
    DFFHQx4_*
    DFFLQ*
    DFFASRHQN*
    DHLx*
    DLLx*
    ICG*
    *xp33_ASAP7*
  }
}

# Setup at SS and hold at both corners, with the clock tree's figures
proc report_corner_timing {prefix} {
  report_stage_timing $prefix
  set text ""
  foreach corner {SS FF} {
    set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] max]}]
    set hold  [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]
    append text [format "%-3s setup %8.1f  hold %8.1f\n" $corner $setup $hold]
  }
  set channel [open [report_file $prefix.corners.rpt] w]
  puts -nonewline $channel $text
  close $channel
  puts -nonewline $text
}
