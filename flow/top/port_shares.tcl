# ============================================================================
# port_shares.tcl : tile and top shares of each tile port group
# ============================================================================

# Run by sta, one corner a session: setup at SS, hold at FF. Paths come from
# the environment: SHARES_LEVEL (tile alone or flat), SHARES_CORNER,
# SHARES_SDC, SHARES_LIBS, SHARES_NETLIST, SHARES_SPEF, SHARES_TILE_NETLIST
# and SHARES_TILE_SPEF (flat only) and SHARES_CSV.

source [file join [file dirname [info script]] .. common stage.tcl]

set started [clock milliseconds]
set level   [stage_env SHARES_LEVEL]
set corner  [stage_env SHARES_CORNER SS]
set csv_file [stage_env SHARES_CSV]
set delay   [expr {$corner eq "FF" ? "min" : "max"}]

if {$level ni {tile flat}} {
  error "port shares: SHARES_LEVEL must be tile or flat, not '$level'"
}
if {$csv_file eq ""} {
  error "port shares: SHARES_CSV is not set"
}
set inputs [list SHARES_SDC SHARES_NETLIST SHARES_SPEF]
if {$level eq "flat"} {
  lappend inputs SHARES_TILE_NETLIST SHARES_TILE_SPEF
}
foreach name $inputs {
  foreach path [stage_env $name] {
    if {![file readable $path]} {
      error "port shares: $name ($path) cannot be read"
    }
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

define_corners $corner
foreach lib [stage_env SHARES_LIBS] {
  read_liberty -corner $corner $lib
}
if {$level eq "flat"} {
  read_verilog [stage_env SHARES_TILE_NETLIST]
  read_verilog [stage_env SHARES_NETLIST]
  link_design gpe_top
} else {
  read_verilog [stage_env SHARES_NETLIST]
  link_design gpe_tile
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

proc read_parasitics {level} {
  read_spef [stage_env SHARES_SPEF]
  if {$level ne "flat"} {
    return
  }
  foreach tile [get_cells -filter "ref_name == gpe_tile" *] {
    read_spef -path [get_full_name $tile] [stage_env SHARES_TILE_SPEF]
  }
}

# Parasitics before the SDC, so that its reference register is chosen on
# annotated clock arrivals, and again after it for the port loads.
read_parasitics $level
set ::clock_tree_built 1
foreach sdc [stage_env SHARES_SDC] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_parasitics $level

# ----------------------------------------------------------------------------
# Tiles and their mean register clock arrival
# ----------------------------------------------------------------------------

if {$level eq "flat"} {
  set tiles {}
  foreach tile [get_cells -filter "ref_name == gpe_tile" *] {
    regexp {\[(\d+)\]} [get_full_name $tile] -> lane
    dict set tiles $lane "[get_full_name $tile]/"
  }
  if {[dict size $tiles] != 8} {
    error "port shares: expected 8 tiles, found [dict size $tiles]"
  }
} else {
  set tiles [dict create - ""]
}

# Late arrival of the rising clk edge at setup, early at hold, averaged
# over the edge-triggered registers of each tile. Clock gates are no sinks.
# The clock paths exist only once the design is timed.
sta::worst_slack -max
set arrival_sum {}
set arrival_count {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set instance [$pin instance]
  set cell_name [get_name [$instance cell]]
  if {[string match fakeram* $cell_name] || [string match ICG* $cell_name]} {
    continue
  }
  set name [get_full_name $pin]
  set lane ""
  dict for {key prefix} $tiles {
    if {[string equal -length [string length $prefix] $prefix $name]} {
      set lane $key
    }
  }
  if {$lane eq ""} {
    continue
  }
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $delay]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ clk \^ \(clock} [$path tag]]} {
      set time [sta::time_sta_ui [$path arrival]]
      if {$found eq "" || ($delay eq "max" ? $time > $found : $time < $found)} {
        set found $time
      }
    }
  }
  $paths finish
  if {$found ne ""} {
    if {![dict exists $arrival_sum $lane]} {
      dict set arrival_sum $lane 0.0
    }
    dict set arrival_sum $lane [expr {[dict get $arrival_sum $lane] + $found}]
    dict incr arrival_count $lane
  }
}
set mean_arrival {}
dict for {lane count} $arrival_count {
  dict set mean_arrival $lane [expr {[dict get $arrival_sum $lane] / $count}]
  puts [format "tile %s: %d registers, mean clk arrival %.1f ps (%s)" $lane $count \
    [dict get $mean_arrival $lane] [expr {$delay eq "max" ? "late" : "early"}]]
}

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set input_groups {
  in_valid in_pair out_stall exch_in_l1 exch_in_l2 exch_in_l3 tile_id rst_n
  pair_rdata prefix_rdata
}
set output_groups {
  out_valid out_result exch_out scan_out
  pair_ce pair_we pair_addr pair_wdata prefix_ce prefix_we prefix_addr prefix_wdata
}

# The path's point just inside the tile: the first one for an input, the
# last one for an output. A port of the tile alone counts as outside.
proc crossing_point {points prefix direction} {
  set inside {}
  set index 0
  foreach point $points {
    set pin [$point pin]
    if {![$pin is_top_level_port] && [string equal -length [string length $prefix] $prefix [get_full_name $pin]]} {
      lappend inside $index
    }
    incr index
  }
  if {![llength $inside]} {
    return ""
  }
  return [lindex $points [lindex $inside [expr {$direction eq "input" ? 0 : "end"}]]]
}

# The pattern takes the brackets of the instance name escaped. No port name
# of the tile starts with another group's name.
proc group_pins {prefix group} {
  if {$prefix eq ""} {
    return [get_ports -quiet "${group}*"]
  }
  return [get_pins -quiet "[string map {[ \\[ ] \\]} $prefix]${group}*"]
}

# Bits, indices and register suffixes are dropped from the far end's name,
# so the paths of one leg fall together.
proc far_name {pin} {
  set name [get_full_name $pin]
  regsub {\$_\w+?_(?=/)} $name {} name
  regsub {/[^/]+$} $name {} name
  regsub -all {\[\d+\]$} $name {} name
  if {[$pin is_top_level_port]} {
    regsub -all {\[\d+\]} $name {} name
  }
  return $name
}

file mkdir [file dirname $csv_file]
set channel [open $csv_file w]
puts $channel [join {level corner check tile group direction far_end paths worst_slack
  pin_arrival mean_clock share bound worst_start worst_end} ,]

foreach direction {input output} {
  set groups [expr {$direction eq "input" ? $input_groups : $output_groups}]
  foreach group $groups {
    dict for {lane prefix} $tiles {
      set pins [group_pins $prefix $group]
      if {![llength $pins]} {
        puts $channel [join [list $level $corner $delay $lane $group $direction "no pin" 0 "" "" "" "" "" "" ""] ,]
        continue
      }
      set path_ends [find_timing_paths -path_delay $delay -through $pins \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
      if {![llength $path_ends]} {
        puts $channel [join [list $level $corner $delay $lane $group $direction "no timed path" 0 "" "" "" "" "" "" ""] ,]
        continue
      }

      # Per leg: the worst slack, the latest (setup) or earliest (hold)
      # arrival just inside the tile, and the bound on that arrival that the
      # tightest path sets
      set legs {}
      foreach path_end $path_ends {
        set points [get_property $path_end points]
        set point [crossing_point $points $prefix $direction]
        if {$point eq ""} {
          continue
        }
        set far [expr {$direction eq "input" ? [far_name [[lindex $points 0] pin]] : [far_name [$path_end pin]]}]
        set arrival [sta::time_sta_ui [$point arrival]]
        set slack [sta::time_sta_ui [$path_end slack]]
        set bound [expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}]
        set start [get_full_name [[lindex $points 0] pin]]
        set end [get_full_name [$path_end pin]]
        if {![dict exists $legs $far]} {
          dict set legs $far [list 0 $slack $arrival $bound $start $end]
        }
        lassign [dict get $legs $far] count worst latest tightest worst_start worst_end
        if {$slack < $worst} {
          set worst $slack
          set worst_start $start
          set worst_end $end
        }
        if {$delay eq "max"} {
          set latest [expr {max($latest, $arrival)}]
          set tightest [expr {min($tightest, $bound)}]
        } else {
          set latest [expr {min($latest, $arrival)}]
          set tightest [expr {max($tightest, $bound)}]
        }
        dict set legs $far [list [incr count] $worst $latest $tightest $worst_start $worst_end]
      }

      set mean [dict get $mean_arrival $lane]
      dict for {far values} $legs {
        lassign $values count worst latest tightest start end
        puts $channel [join [list $level $corner $delay $lane $group $direction $far $count \
          [format %.2f $worst] [format %.2f $latest] [format %.2f $mean] \
          [format %.2f [expr {$latest - $mean}]] [format %.2f [expr {$tightest - $mean}]] $start $end] ,]
      }
    }
  }
}
close $channel

puts [format "port shares %s %s: %.0f s" $level $corner [expr {([clock milliseconds] - $started) / 1000.0}]]
