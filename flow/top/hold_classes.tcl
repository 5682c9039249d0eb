# ============================================================================
# hold_classes.tcl : hold buffers of the routed top by path class
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]

# One corner, FF, where hold binds. Paths come from make: CORNER_LIBS_FF,
# STAGE_IN (routed database), HOLD_SPEF, STAGE_SDC and STAGE_REPORTS.
define_corners FF
foreach lib [stage_env CORNER_LIBS_FF] {
  read_liberty -corner FF $lib
}
read_db [stage_env STAGE_IN]
read_spef -corner FF [stage_env HOLD_SPEF]
set ::clock_tree_built 1
foreach sdc [stage_env STAGE_SDC] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

set classes {
  "stream inputs"
  "exchange"
  "SRAM ports"
  "shift inside the top"
  "shift between top and tile"
  "others"
}

proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return "port [get_full_name $pin]"
  }
  set cell [get_property [get_property $pin instance] ref_name]
  return "$cell [get_property $pin lib_pin_name]"
}

# A buffer's class follows the paths through it: where they start and end.
proc buffer_class {starts ends} {
  set end_kinds {}
  foreach pin $ends {
    lappend end_kinds [pin_kind $pin]
  }
  set start_kinds {}
  foreach pin $starts {
    lappend start_kinds [pin_kind $pin]
  }
  set shift_ends 1
  foreach kind $end_kinds {
    if {![string match "* SI" $kind] && ![string match "port scan_out*" $kind]} {
      set shift_ends 0
    }
  }
  if {[llength $end_kinds] == 0} {
    set shift_ends 0
  }
  if {[lsearch -glob $end_kinds "gpe_tile scan_in*"] >= 0
      || ($shift_ends && [lsearch -glob $start_kinds "gpe_tile *"] >= 0)} {
    return "shift between top and tile"
  }
  if {$shift_ends} {
    return "shift inside the top"
  }
  if {[lsearch -glob $start_kinds "port s_axis*"] >= 0} {
    return "stream inputs"
  }
  # A register's startpoint is its clock pin, so a path out of a tile
  # starts at the tile's clk.
  set into_exchange 0
  foreach pin $ends {
    if {![get_property $pin is_port] && [string match u_exchange.* [get_full_name [get_property $pin instance]]]} {
      set into_exchange 1
    }
  }
  if {[lsearch -glob $end_kinds "gpe_tile exch_in*"] >= 0
      || ($into_exchange && [lsearch -glob $start_kinds "gpe_tile *"] >= 0)} {
    return "exchange"
  }
  if {[lsearch -glob $end_kinds "fakeram*"] >= 0 || [lsearch -glob $start_kinds "fakeram*"] >= 0
      || [lsearch -glob $end_kinds "gpe_tile *rdata*"] >= 0} {
    return "SRAM ports"
  }
  return "others"
}

foreach class $classes {
  set count($class) 0
  set area($class)  0.0
  set ends($class)  {}
}

foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  set master [$inst getMaster]
  set output ""
  set input  ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      set output [get_pins $name/[$mterm getName]]
    } elseif {[$mterm getIoType] eq "INPUT"} {
      set input [get_pins $name/[$mterm getName]]
    }
  }
  set path_ends   [get_fanout -from $output -endpoints_only -flat]
  set path_starts [get_fanin -to $input -startpoints_only -flat]
  set class [buffer_class $path_starts $path_ends]
  incr count($class)
  set area($class) [expr {$area($class) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  lappend ends($class) {*}$path_ends
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Worst hold slack at FF over the ends that a class's buffers serve, and the
# mean clock arrival of those ends' registers (early and late averaged)
# against the mean register arrival of their clock. Ends in a tile or an
# SRAM have no register clock at the top and are left out of that mean.
foreach clock {clk fclk} {
  set mean($clock) [mean_clock_arrival $clock]
}
set total_count 0
set total_area  0.0
set lines {}
lappend lines [format "%-28s %8s %10s %14s %16s" class buffers area_um2 worst_hold_ps clock_vs_mean_ps]
foreach class $classes {
  set worst ""
  set arrivals {}
  foreach pin [lsort -unique $ends($class)] {
    set slack [get_property $pin slack_min]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {![get_property $pin is_port]} {
      set instance [get_property $pin instance]
      if {[string match gpe_tile [get_property $instance ref_name]] || [string match fakeram* [get_property $instance ref_name]]} {
        continue
      }
      set clock_pins [get_pins -of_objects $instance -filter "is_clock == 1"]
      foreach clock_pin $clock_pins {
        set late  [get_property $clock_pin arrival_max_rise]
        set early [get_property $clock_pin arrival_min_rise]
        set clock [get_full_name [get_property $clock_pin clocks]]
        if {[llength $clock] == 1 && [string is double -strict $late] && [string is double -strict $early]} {
          lappend arrivals [expr {($late + $early) / 2.0 - $mean($clock)}]
        }
      }
    }
  }
  set skew "-"
  if {[llength $arrivals]} {
    set skew [format %.1f [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]]
  }
  if {$worst eq ""} {
    set worst "-"
  } else {
    set worst [format %.1f $worst]
  }
  lappend lines [format "%-28s %8d %10.2f %14s %16s" $class $count($class) $area($class) $worst $skew]
  incr total_count $count($class)
  set total_area [expr {$total_area + $area($class)}]
}
lappend lines [format "%-28s %8d %10.2f" total $total_count $total_area]
lappend lines [format "mean register arrival at FF: clk %.1f ps, fclk %.1f ps" $mean(clk) $mean(fclk)]
lappend lines [format "worst hold at FF %.1f ps" [expr {1e12 * [sta::worst_slack_scene [sta::find_scene FF] min]}]]

set channel [open [report_file hold_classes.txt] w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
