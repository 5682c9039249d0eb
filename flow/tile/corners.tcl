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

# The layout tool's setup repair may place the cells again where that
# shortens the wires, and then takes the slice registers along. Each one
# that left its site goes back to it, and the legalization that follows
# moves its neighbours instead.
proc restore_slice_sites {} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set channel [open [stage_env SLICE_MAP]]
  set sites [dict create]
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "register,*" $line]} {
      continue
    }
    lassign [split $line ","] name x y
    dict set sites $name [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
  close $channel
  set found 0
  set moved 0
  foreach inst [$block getInsts] {
    set name [string map {"\\" ""} [lindex [split [$inst getName] "\$"] 0]]
    if {![dict exists $sites $name] || ![[$inst getMaster] isSequential]} {
      continue
    }
    incr found
    lassign [dict get $sites $name] x y
    lassign [$inst getLocation] now_x now_y
    if {abs($now_x - $x) > 2 * $dbu || abs($now_y - $y) > 2 * $dbu} {
      $inst setLocation $x $y
      incr moved
    }
  }
  if {$found != [dict size $sites]} {
    utl::error FLW 48 "[expr {[dict size $sites] - $found}] slice registers of the map are not in the design"
  }
  puts "slices: $moved of $found registers put back on their sites"
}
