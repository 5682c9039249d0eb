# ============================================================================
# handoff_sdc.tcl : hand-off constraints with resolved port budgets
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]

# Paths come from make: STAGE_IN (.odb, .def with KIT_TECH_LEF and
# KIT_LEFS, or .v), CORNER_LIBS_SS and CORNER_LIBS_FF, HANDOFF_SPEF_SS and
# HANDOFF_SPEF_FF, STAGE_SDC (the constraints to read), HANDOFF_SDC (the
# file to write) and HANDOFF_REPORT (stem of the reports).

# One corner and one step a session. The write step resolves the sign-off
# constraints, the source step times them as sign-off reads them, and the
# handoff step times the written file alone.
set step   [stage_env HANDOFF_STEP]
set corner [stage_env HANDOFF_CORNER SS]
set level  [stage_env HANDOFF_LEVEL]
set report [stage_env HANDOFF_REPORT]

if {$step ni {write source handoff}} {
  error "handoff sdc: HANDOFF_STEP must be write, source or handoff, not '$step'"
}
if {$corner ni {SS FF}} {
  error "handoff sdc: HANDOFF_CORNER must be SS or FF, not '$corner'"
}
foreach name [list STAGE_IN CORNER_LIBS_$corner HANDOFF_SPEF_$corner STAGE_SDC] {
  foreach path [stage_env $name] {
    if {![file readable $path]} {
      error "handoff sdc: $name ($path) cannot be read"
    }
  }
  if {[stage_env $name] eq ""} {
    error "handoff sdc: $name is not set"
  }
}
if {$report eq "" || ($step eq "write" && [stage_env HANDOFF_SDC] eq "")} {
  error "handoff sdc: HANDOFF_REPORT and, to write, HANDOFF_SDC must be set"
}

# The hand-off carries the sign-off constraints with their input driver,
# which the timing views leave out.
if {[info exists ::env(GPE_TIMING_VIEWS)]} {
  error "handoff sdc: GPE_TIMING_VIEWS is set, which drops the input driver"
}
file mkdir [file dirname $report]

proc write_lines {path lines} {
  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
}

# ----------------------------------------------------------------------------
# Design, one corner
# ----------------------------------------------------------------------------

define_corners $corner
foreach lib [stage_env CORNER_LIBS_$corner] {
  read_liberty -corner $corner $lib
}

set design [stage_env STAGE_IN]
switch [file extension $design] {
  .odb {
    read_db $design
  }
  .def {
    read_lef [stage_env KIT_TECH_LEF]
    foreach lef [stage_env KIT_LEFS] {
      read_lef $lef
    }
    read_def $design
  }
  .v {
    read_verilog $design
    link_design $level
  }
  default {
    error "handoff sdc: STAGE_IN ($design) is no database, DEF or netlist"
  }
}
read_spef [stage_env HANDOFF_SPEF_$corner]

# ----------------------------------------------------------------------------
# Port delays deferred until the constraints are read
# ----------------------------------------------------------------------------

# The write step takes every port delay aside while the constraints are
# read and sets it afterwards, in the same order. A delay against a
# reference pin is set as a plain number: the pin's clock arrival at this
# corner, late for -max and early for -min, is added to an input budget and
# taken off an output budget, as OpenSTA times the reference pin. The
# arrivals are read with every constraint in place.
set ::deferred_delays {}

proc defer_delay {command words} {
  lappend ::deferred_delays [list $command $words]
}

proc delay_words {words} {
  set options {}
  set flags {}
  set positional {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {$word in {-clock -reference_pin}} {
      dict set options $word [lindex $words [incr i]]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      lappend flags $word
    } else {
      lappend positional $word
    }
  }
  if {[llength $positional] != 2} {
    error "handoff sdc: cannot read the delay and objects of '$words'"
  }
  return [list $options $flags {*}$positional]
}

# Early and late arrival of the clock's rising edge at a pin, from its edge
proc clock_latency {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "handoff sdc: no rising $clock edge at [get_full_name $pin]"
  }
  set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  return [list [expr {$early - $edge}] [expr {$late - $edge}]]
}

proc set_deferred_delays {} {
  set rows {}
  foreach deferred $::deferred_delays {
    lassign $deferred command words
    lassign [delay_words $words] options flags delay objects
    if {![dict exists $options -reference_pin]} {
      ::$command {*}$words
      continue
    }
    if {![dict exists $options -clock] || "-clock_fall" in $flags} {
      error "handoff sdc: a reference pin needs -clock on its rising edge: $command $words"
    }
    set clock [get_name [lindex [get_clocks [dict get $options -clock]] 0]]
    set pin [lindex [dict get $options -reference_pin] 0]
    lassign [clock_latency $pin $clock] early late
    set sides [lsearch -all -inline -regexp $flags {^-(min|max)$}]
    if {![llength $sides]} {
      set sides {-max -min}
    }
    set kept [lsearch -all -inline -not -regexp $flags {^-(min|max)$}]
    foreach side $sides {
      set latency [expr {$side eq "-max" ? $late : $early}]
      set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
      set value [expr {$delay + $sign * $latency}]
      ::$command -clock $clock $side {*}$kept [format %.3f $value] $objects
      lappend rows [format "%-16s %-4s %-5s %9.3f %9.3f %9.3f %4d  %s" \
        $command $side $clock $delay $latency $value [llength $objects] [get_full_name $pin]]
    }
  }
  return $rows
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The sign-off constraints count their port budgets from the routed tree's
# mean register arrival, so the session behaves as a flow stage after the
# tree. The written file is read alone, as an integrator would read it.
if {$step in {write source}} {
  set ::clock_tree_built 1
}
if {$step eq "write"} {
  foreach command {set_input_delay set_output_delay} {
    rename ::$command ::original_$command
    proc ::$command {args} "defer_delay $command \$args"
  }
}

read_sdc [stage_env STAGE_SDC]

if {$step eq "write"} {
  foreach command {set_input_delay set_output_delay} {
    rename ::$command {}
    rename ::original_$command ::$command
  }
  set rows [set_deferred_delays]
}
if {$step in {write source}} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Write: every budget a number at this corner
# ----------------------------------------------------------------------------

# The numbers hold the clock latencies of HANDOFF_CORNER and are exact at
# that corner alone, so each corner gets its own file. Sign-off counts the
# FF budgets from the FF arrivals, which on the release 1.0 layouts are 75
# to 97 ps shorter at the tile and 34 to 158 ps at the top, so an SS file
# timed at FF would be that much optimistic on input hold and output setup.
if {$step eq "write"} {
  set out [stage_env HANDOFF_SDC]
  file mkdir [file dirname $out]
  write_sdc -no_timestamp -digits 3 $out.next

  set channel [open $out.next r]
  set text [read $channel]
  close $channel
  set head [list \
    "# $level: [file tail [stage_env STAGE_SDC]] as read on [file tail $design] with [file tail [stage_env HANDOFF_SPEF_$corner]]" \
    "# Port delays include the $corner clock arrival at the register nearest the mean," \
    "# late for -max and early for -min, so they hold at $corner alone." \
    "# Units are ps and fF."]
  set channel [open $out w]
  puts $channel [join $head \n]
  puts -nonewline $channel $text
  close $channel
  file delete $out.next

  set lines [list [format "%-16s %-4s %-5s %9s %9s %9s %4s  %s" command side clock budget latency written ports "reference pin"]]
  lappend lines {*}$rows
  write_lines $report.budgets.txt $lines
  puts "handoff sdc: [llength $rows] budgets resolved at $corner, written to $out"
  exit 0
}

# ----------------------------------------------------------------------------
# Slack by clock and by port
# ----------------------------------------------------------------------------

# Worst setup and hold slack in ps of paths captured by each clock, and of
# paths from each input port or to each output port, or "none"
proc path_slack {delay args} {
  set worst none
  foreach end [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq "none"} {
    return none
  }
  return [format %.3f $worst]
}

write_sdc -no_timestamp -digits 3 $report.as_read.sdc

set lines {}
lappend lines [format "design all %.3f %.3f" [sta::worst_slack -max] [sta::worst_slack -min]]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  lappend lines "clock $clock [path_slack max -to [get_clocks $clock]] [path_slack min -to [get_clocks $clock]]"
}
set names [lmap port [get_ports *] {get_full_name $port}]
foreach name [lsort -dictionary $names] {
  set port [get_ports $name]
  if {[sta::is_clock_src [sta::get_port_pin $port]]} {
    continue
  }
  set direction [get_property $port direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  lappend lines "port $name $direction [path_slack max $side $port] [path_slack min $side $port]"
}
write_lines $report.slacks.txt $lines
puts "handoff sdc: $step slacks at $corner written to $report.slacks.txt"
