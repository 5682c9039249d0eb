# ============================================================================
# clock_slew.tcl : slew at every pin of the clock trees
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]

# One level, corner and mode a session, on the final database with that
# corner's parasitics. Paths come from make: STAGE_IN, KIT_LIBS, KIT_RC_TCL,
# STAGE_SDC, SLEW_SPEF, SLEW_LABEL, SLEW_LIMIT (ps) and SLEW_REPORT.
set label  [stage_env SLEW_LABEL]
set limit  [stage_env SLEW_LIMIT]
set report [stage_env SLEW_REPORT]
foreach name {STAGE_IN SLEW_SPEF STAGE_SDC} {
  if {![file readable [stage_env $name]]} {
    error "clock slew: $name ([stage_env $name]) cannot be read"
  }
}
if {![string is double -strict $limit] || $report eq ""} {
  error "clock slew: SLEW_LIMIT and SLEW_REPORT must be set"
}

read_timing_libraries
read_db [stage_env STAGE_IN]
read_spef [stage_env SLEW_SPEF]
set ::clock_tree_built 1
foreach sdc [stage_env STAGE_SDC] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Pins by class
# ----------------------------------------------------------------------------

# Flop clock pins are judged against the limit. The SRAM clock pins, whose
# slew the SRAM's own view bounds, and the pins inside the tree (buffers,
# gates and the tile clock pins at the top) are reported.
proc pin_class {pin} {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match fakeram* $master]} {
    return sram
  }
  if {[get_property $pin direction] eq "input" && [regexp {^(SDF|DFF|DHL|DLL)} $master]} {
    return register
  }
  return tree
}

set worst [dict create]
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set class [pin_class $pin]
  set slew [get_property $pin slew_max]
  dict incr count $class
  if {![dict exists $worst $class] || $slew > [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slew [get_full_name $pin]]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set failed 0
set lines {}
foreach class {register sram tree} {
  if {![dict exists $worst $class]} {
    if {$class eq "register"} {
      lappend lines [format "%-28s %-8s %6d  no pin found: FAIL" $label $class 0]
      set failed 1
    }
    continue
  }
  lassign [dict get $worst $class] slew pin
  set verdict reported
  if {$class eq "register"} {
    set verdict [expr {$slew <= $limit ? "pass" : "FAIL"}]
    if {$slew > $limit} {
      set failed 1
    }
  }
  lappend lines [format "%-28s %-8s %6d %8.1f ps  %-8s %s" $label $class [dict get $count $class] $slew $verdict $pin]
}

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$failed} {
  puts "clock slew $label: FAIL, a flop clock pin is over $limit ps"
  exit 1
}
puts "clock slew $label: PASS"
