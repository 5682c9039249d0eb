# ============================================================================
# view_check.tcl : top's views timed back against flat timing
# ============================================================================

# One step a session, chosen by VIEW_CHECK_STEP (flat, view or compare), and
# one corner a session. Paths come from make, and every step writes to
# STAGE_REPORTS.

source [file join [file dirname [info script]] .. common stage.tcl]

set step [stage_env VIEW_CHECK_STEP]

proc require_files {names} {
  foreach name $names {
    if {[stage_env $name] eq ""} {
      error "view check: $name is not set"
    }
    foreach path [stage_env $name] {
      if {![file readable $path]} {
        error "view check: $name ($path) cannot be read"
      }
    }
  }
}

proc file_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_lines {path lines} {
  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
}

# One line a data port: worst setup and hold slack in ps at one scene, or
# "none" where no constrained path starts or ends at the port
proc port_slacks {scene corner} {
  set names {}
  foreach port [get_ports *] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} {
      lappend names [get_full_name $port]
    }
  }
  set lines {}
  foreach name [lsort -dictionary $names] {
    set port [get_ports $name]
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set row [list slack $corner $name]
    foreach delay {max min} {
      set worst ""
      foreach end [find_timing_paths $side $port -scenes $scene -path_delay $delay \
                     -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        lappend row none
      } else {
        lappend row [format %.2f $worst]
      }
    }
    lappend lines [join $row " "]
  }
  return $lines
}

# ----------------------------------------------------------------------------
# Flat timing of the routed top through every tile's netlist
# ----------------------------------------------------------------------------

# The same netlists and parasitics as the flat timing check, with one corner
# a session: with both corners in one session, the fast corner's net loads
# came out smaller than with the fast libraries alone, and its port paths up
# to about 10 ps shorter. The port budgets are counted from the clock edge at the port, as
# in the view session, where no register is seen from which to take the mean
# clock arrival, so the constraints are read before the clocks are propagated.
# The arrival that the sign-off budgets start from is reported beside them.
if {$step eq "flat"} {
  set corner [stage_env VIEW_CORNER]
  require_files [list CORNER_LIBS_$corner TOP_NETLIST TOP_SPEF_$corner TILE_NETLIST TILE_SPEF_$corner VIEW_CHECK_SDC]

  foreach lib [stage_env CORNER_LIBS_$corner] {
    read_liberty $lib
  }
  read_verilog [stage_env TILE_NETLIST]
  read_verilog [stage_env TOP_NETLIST]
  link_design gpe_top

  # Each tile's parasitics under its instance
  set tiles {}
  foreach {match name} [regexp -all -inline -line {^\s*gpe_tile\s+\\(\S+)} [file_text [stage_env TOP_NETLIST]]] {
    lappend tiles [string map {[ \[ ] \]} $name]
  }
  if {[llength $tiles] != 8} {
    error "view check: expected 8 tiles, found [llength $tiles]"
  }
  read_spef [stage_env TOP_SPEF_$corner]
  foreach tile $tiles {
    read_spef -path $tile [stage_env TILE_SPEF_$corner]
  }

  # The constraints after the parasitics, as in sign-off and the flat timing
  # check, so that the budgets' reference register is chosen on the
  # extracted clock arrivals
  read_sdc [stage_env VIEW_CHECK_SDC]
  set_propagated_clock [all_clocks]
  set references {}
  foreach clock {clk fclk} {
    lappend references $clock [lindex [at_mean_arrival $clock] end]
  }

  set lines {}
  foreach port [get_ports *] {
    lappend lines "port [get_full_name $port] [get_property $port direction]"
  }
  foreach {clock pin} $references {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "view check: no rising $clock edge at [get_full_name $pin]"
    }
    lappend lines "reference $clock $corner $early $late [get_full_name $pin]"
  }
  lappend lines {*}[port_slacks [sta::cmd_scene] $corner]
  write_lines [report_file view_check_flat_$corner.txt] $lines
  puts "view check: flat $corner ports written"
}

# ----------------------------------------------------------------------------
# Views: abstract and Liberty of one corner under a wrapper
# ----------------------------------------------------------------------------

# The wrapper's ports carry the names of the abstract's pins, so the func
# constraints apply to it unchanged.
proc write_wrapper {master path} {
  set buses {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(.*)\[(\d+)\]$} [$mterm getName] -> base bit]} {
      dict lappend buses $base [list $direction $bit]
    } else {
      dict lappend buses [$mterm getName] [list $direction ""]
    }
  }
  set declarations {}
  set connections {}
  dict for {name bits} $buses {
    set direction [lindex $bits 0 0]
    if {[lindex $bits 0 1] eq ""} {
      lappend declarations "  $direction $name;"
    } else {
      set indices [lmap bit $bits {lindex $bit 1}]
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\]"
      lappend declarations "  $direction $range $name;"
    }
    lappend connections "    .$name\($name\)"
  }
  set lines [list "module gpe_top_wrapper ([join [dict keys $buses] {, }]);"]
  lappend lines {*}$declarations "  gpe_top block (" [join $connections ",\n"] "  );" "endmodule"
  write_lines $path $lines
}

if {$step eq "view"} {
  require_files {KIT_TECH_LEF KIT_LIBS VIEW_LEF VIEW_LIB VIEW_CHECK_SDC}
  set corner [stage_env VIEW_CORNER]

  read_lef [stage_env KIT_TECH_LEF]
  read_lef [stage_env VIEW_LEF]
  read_timing_libraries
  read_liberty [stage_env VIEW_LIB]

  set master [[ord::get_db] findMaster gpe_top]
  if {$master eq "NULL"} {
    error "view check: [stage_env VIEW_LEF] has no macro gpe_top"
  }
  set wrapper [report_file view_check_wrapper_$corner.v]
  write_wrapper $master $wrapper
  read_verilog $wrapper
  link_design gpe_top_wrapper

  # The clock reaches the block's pin through the port's driver, as it
  # reaches the top's clock tree in the flat session.
  read_sdc [stage_env VIEW_CHECK_SDC]
  set_propagated_clock [all_clocks]

  set lines {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend lines "lef [$mterm getName] [string tolower [$mterm getIoType]]"
    }
  }
  set cell [get_lib_cells -quiet */gpe_top]
  if {[llength $cell] != 1} {
    error "view check: [stage_env VIEW_LIB] has no cell gpe_top"
  }
  # Buses are listed beside their bits and are left out.
  set pins [dict create]
  foreach pin [get_lib_pins -of_objects $cell] {
    dict set pins [get_name $pin] [get_property $pin direction]
  }
  dict for {name direction} $pins {
    if {[llength [dict filter $pins key "$name\\\[*"]] == 0} {
      lappend lines "lib $name $direction"
    }
  }
  lappend lines {*}[port_slacks [sta::cmd_scene] $corner]
  write_lines [report_file view_check_view_$corner.txt] $lines
  puts "view check: $corner view ports written"
}

# ----------------------------------------------------------------------------
# Comparison by port
# ----------------------------------------------------------------------------

# Ports by group: the bus name, with the fclk scan chain on its own
proc port_group {name} {
  if {[regexp {^(scan_in|scan_out)\[32\]$} $name]} {
    return $name
  }
  regsub {\[\d+\]$} $name "" base
  return $base
}

proc read_records {path} {
  if {![file readable $path]} {
    error "view check: $path cannot be read"
  }
  set records {}
  foreach line [split [file_text $path] \n] {
    if {$line ne ""} {
      lappend records $line
    }
  }
  return $records
}

proc worst {values} {
  set numbers [lsearch -all -inline -not $values none]
  if {![llength $numbers]} {
    return none
  }
  return [tcl::mathfunc::min {*}$numbers]
}

proc cell {value} {
  if {$value eq "none"} {
    return [format %9s -]
  }
  return [format %9.1f $value]
}

if {$step eq "compare"} {
  set corners [stage_env VIEW_CHECK_CORNERS "SS FF"]
  set tolerance [stage_env VIEW_CHECK_TOLERANCE]
  if {![string is double -strict $tolerance]} {
    error "view check: VIEW_CHECK_TOLERANCE ($tolerance) is no number"
  }

  # The asynchronous resets are bound by set_max_delay -ignore_clock_latency
  # to their synchronizers, which no Liberty view can hold: the view times
  # them by a setup arc to the clock pin, with the clock insertion taken
  # off. Their difference is reported, and the integration notes give the
  # bound that the chip must keep for them, but it is not judged here.
  set asynchronous {rst_n frst_n}
  set failures {}
  set unjudged {}
  set rows {}
  set references {}
  foreach corner $corners {
    set ports [dict create]
    set flat [dict create]
    foreach record [read_records [report_file view_check_flat_$corner.txt]] {
      switch [lindex $record 0] {
        port      { dict set ports [lindex $record 1] [lindex $record 2] }
        reference { lappend references $record }
        slack     { dict set flat [lindex $record 2] [lrange $record 3 4] }
        default   { error "view check: unknown line in the $corner flat report: $record" }
      }
    }
    if {![dict size $ports] || ![dict size $flat]} {
      error "view check: the $corner flat report lists no ports or no slacks"
    }

    set lef [dict create]
    set lib [dict create]
    set view [dict create]
    foreach record [read_records [report_file view_check_view_$corner.txt]] {
      switch [lindex $record 0] {
        lef     { dict set lef [lindex $record 1] [lindex $record 2] }
        lib     { dict set lib [lindex $record 1] [lindex $record 2] }
        slack   { dict set view [lindex $record 2] [lrange $record 3 4] }
        default { error "view check: unknown line in the $corner view report: $record" }
      }
    }

    # Pins against the design's ports
    dict for {name direction} $ports {
      foreach {kind pins} [list LEF $lef Liberty $lib] {
        if {![dict exists $pins $name]} {
          lappend failures "$corner $name: missing from the $kind view"
        } elseif {[dict get $pins $name] ne $direction} {
          lappend failures "$corner $name: $direction in the design, [dict get $pins $name] in the $kind view"
        }
      }
    }
    foreach {kind pins} [list LEF $lef Liberty $lib] {
      foreach name [dict keys $pins] {
        if {![dict exists $ports $name]} {
          lappend failures "$corner $name: in the $kind view but no port of the design"
        }
      }
    }

    # Slacks against flat timing, port by port
    set groups [dict create]
    dict for {name flat_slacks} $flat {
      set view_slacks {none none}
      if {[dict exists $view $name]} {
        set view_slacks [dict get $view $name]
      }
      foreach kind {setup hold} flat_slack $flat_slacks view_slack $view_slacks {
        set difference none
        if {$flat_slack ne "none" && $view_slack eq "none"} {
          lappend failures "$corner $name: $kind timed flat ($flat_slack ps) but not by the view"
        } elseif {$flat_slack ne "none"} {
          set difference [expr {$view_slack - $flat_slack}]
          set text [format "%s %s: %s slack %.1f ps from the view, %.1f ps flat, optimistic by %.1f ps" \
            $corner $name $kind $view_slack $flat_slack $difference]
          if {$name in $asynchronous} {
            lappend unjudged $text
          } elseif {$difference > $tolerance} {
            lappend failures $text
          }
        }
        dict lappend groups [port_group $name] $kind,view $view_slack $kind,flat $flat_slack $kind,difference $difference
      }
    }

    dict for {group values} $groups {
      set row [format "%-6s %-16s" $corner $group]
      foreach kind {setup hold} {
        set view_values [dict get $values $kind,view]
        set flat_values [dict get $values $kind,flat]
        set differences [lsearch -all -inline -not [dict get $values $kind,difference] none]
        append row [cell [worst $view_values]] [cell [worst $flat_values]]
        if {[llength $differences]} {
          append row [cell [tcl::mathfunc::max {*}$differences]] [cell [tcl::mathfunc::min {*}$differences]]
        } else {
          append row [cell none] [cell none]
        }
      }
      lappend rows $row
    }
  }

  set lines {}
  lappend lines "Views of gpe_top against flat timing, func mode, budgets from the clock edge at the port"
  lappend lines "Tolerance: the view may be at most $tolerance ps more optimistic than flat timing."
  lappend lines ""
  lappend lines [format "%-6s %-16s %9s %9s %9s %9s %9s %9s %9s %9s" "" "" setup setup "view -" "view -" hold hold "view -" "view -"]
  lappend lines [format "%-6s %-16s %9s %9s %9s %9s %9s %9s %9s %9s" corner group view flat "flat max" "flat min" view flat "flat max" "flat min"]
  lappend lines {*}$rows
  lappend lines ""
  lappend lines "Register that the sign-off budgets start from, clock arrival early and late (ps):"
  foreach record $references {
    lassign $record - clock corner early late pin
    lappend lines [format "  %-5s %-3s %8.1f %8.1f  %s" $clock $corner $early $late $pin]
  }
  lappend lines ""
  lappend lines "Not judged, asynchronous resets bound by set_max_delay -ignore_clock_latency:"
  lappend lines {*}[lmap text $unjudged {string cat "  " $text}]
  lappend lines ""
  if {[llength $failures]} {
    lappend lines "Failures:" {*}[lmap failure $failures {string cat "  " $failure}]
    lappend lines "" "view check: FAIL, [llength $failures] failures"
  } else {
    lappend lines "view check: PASS, [dict size $ports] ports at [join $corners { and }]"
  }
  write_lines [report_file view_check.txt] $lines
  puts [join $lines \n]
  if {[llength $failures]} {
    exit 1
  }
}
