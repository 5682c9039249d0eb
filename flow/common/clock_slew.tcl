# ============================================================================
# clock_slew.tcl : slew at every pin of the clock trees
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]

# One level, corner and mode a session, on the final database with that
# corner's parasitics. Paths come from make: STAGE_IN, KIT_LIBS, STAGE_SDC,
# SLEW_SPEF, SLEW_LABEL, SLEW_LIMIT (ps), SLEW_CLASSES and SLEW_REPORT, and
# SLEW_NAMED, clock pins to list with their leaf.
set label   [stage_env SLEW_LABEL]
set limit   [stage_env SLEW_LIMIT]
set report  [stage_env SLEW_REPORT]
set classes [stage_env SLEW_CLASSES]
foreach name {STAGE_IN SLEW_SPEF STAGE_SDC} {
  if {![file readable [stage_env $name]]} {
    error "clock slew: $name ([stage_env $name]) cannot be read"
  }
}
if {![string is double -strict $limit] || $report eq "" || $classes eq ""} {
  error "clock slew: SLEW_LIMIT, SLEW_CLASSES and SLEW_REPORT must be set"
}

read_timing_libraries
read_db [stage_env STAGE_IN]
read_spef [stage_env SLEW_SPEF]
set ::clock_tree_built 1
foreach sdc [stage_env STAGE_SDC] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Every clock net must carry its extracted wires, else its slews are too
# good. Drivers off the clock trees may stand unannotated (unused outputs).
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation]} {
  error "clock slew: the parasitic annotation report cannot be read"
}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [sta::is_clock $pin]} {
    error "clock slew: $name of the clock trees, or unknown, has no extracted wires"
  }
}

# ----------------------------------------------------------------------------
# Pins by class
# ----------------------------------------------------------------------------

proc pin_class {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram* $master]} {
    return sram
  }
  if {$master eq "gpe_tile"} {
    return tile
  }
  if {[get_property $pin is_register_clock]} {
    return register
  }
  if {[get_property $pin direction] eq "output"} {
    return tree_output
  }
  return tree_input
}

# The worst of both edges at the late slew, which is the larger
proc pin_slew {pin} {
  return [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
}

proc judge {object class} {
  set slew [pin_slew $object]
  dict incr ::count $class
  if {![dict exists $::worst $class] || $slew > [lindex [dict get $::worst $class] 0]} {
    dict set ::worst $class [list $slew [get_full_name $object]]
  }
  if {$slew > $::limit} {
    lappend ::over [list $slew $class [get_full_name $object]]
  }
}

set worst [dict create]
set count [dict create]
set over  {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    judge $pin [pin_class $pin]
  }
}

# The clock ports, driven by the constraints' cell
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    judge $port port
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set failed 0
set lines {}
foreach class [concat port $classes] {
  if {![dict exists $worst $class]} {
    lappend lines [format "%-28s %-12s %6d  no pin found: FAIL" $label $class 0]
    set failed 1
    continue
  }
  lassign [dict get $worst $class] slew pin
  set verdict pass
  if {$slew > $limit} {
    set verdict FAIL
    set failed 1
  }
  lappend lines [format "%-28s %-12s %6d %8.1f ps  %-5s %s" $label $class [dict get $count $class] $slew $verdict $pin]
}
foreach class [dict keys $count] {
  if {$class ne "port" && [lsearch -exact $classes $class] < 0} {
    lappend lines [format "%-28s %-12s %6d  not expected at this level: FAIL" $label $class [dict get $count $class]]
    set failed 1
  }
}
foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
  lassign $item slew class pin
  lappend lines [format "%-28s over %.0f ps: %-12s %8.1f ps  %s" $label $limit $class $slew $pin]
}

# Named clock pins (an ECO's new sinks) with their leaf and its worst sink
foreach name [stage_env SLEW_NAMED] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend lines [format "%-28s named %s: no such pin: FAIL" $label $name]
    set failed 1
    continue
  }
  set net [get_nets -of_objects $pin]
  set leaf_worst 0.0
  set sinks 0
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set leaf_worst [tcl::mathfunc::max $leaf_worst [pin_slew $load]]
    incr sinks
  }
  lappend lines [format "%-28s named %-22s %8.1f ps  leaf %s, %d sinks, worst %.1f ps" \
    $label $name [pin_slew $pin] [get_full_name $net] $sinks $leaf_worst]
}

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$failed} {
  puts "clock slew $label: FAIL, [llength $over] clock pins over $limit ps"
  exit 1
}
puts "clock slew $label: PASS"
