# ============================================================================
# endpoint_list.tcl : setup endpoints under a slack threshold, as CSV
# ============================================================================

# Run by sta (every level) or openroad (tile and top from a database), one
# corner a session. Paths come from the environment: ENDPOINT_LEVEL (tile,
# top or flat), ENDPOINT_MODE, ENDPOINT_CORNER, ENDPOINT_SDC, ENDPOINT_LIBS,
# ENDPOINT_NETLIST or ENDPOINT_DB, ENDPOINT_SPEF, ENDPOINT_TILE_NETLIST and
# ENDPOINT_TILE_SPEF (flat only), ENDPOINT_DESIGN (the top cell, from the
# level if unset), ENDPOINT_THRESHOLD in ps and ENDPOINT_CSV.

source [file join [file dirname [info script]] stage.tcl]

set started   [clock milliseconds]
set level     [stage_env ENDPOINT_LEVEL]
set mode      [stage_env ENDPOINT_MODE func]
set corner    [stage_env ENDPOINT_CORNER SS]
set threshold [stage_env ENDPOINT_THRESHOLD 173]
set csv_file  [stage_env ENDPOINT_CSV]

if {$level ni {tile top flat}} {
  error "endpoint list: ENDPOINT_LEVEL must be tile, top or flat, not '$level'"
}
if {$csv_file eq ""} {
  error "endpoint list: ENDPOINT_CSV is not set"
}
set design [stage_env ENDPOINT_DESIGN [expr {$level eq "tile" ? "gpe_tile" : "gpe_top"}]]

set inputs [list ENDPOINT_SDC ENDPOINT_SPEF]
if {$level eq "flat"} {
  lappend inputs ENDPOINT_NETLIST ENDPOINT_TILE_NETLIST ENDPOINT_TILE_SPEF
} elseif {[stage_env ENDPOINT_DB] ne ""} {
  lappend inputs ENDPOINT_DB
} else {
  lappend inputs ENDPOINT_NETLIST
}
foreach name $inputs {
  foreach path [stage_env $name] {
    if {![file readable $path]} {
      error "endpoint list: $name ($path) cannot be read"
    }
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

define_corners $corner
foreach lib [stage_env ENDPOINT_LIBS] {
  read_liberty -corner $corner $lib
}

if {$level eq "flat"} {
  read_verilog [stage_env ENDPOINT_TILE_NETLIST]
  read_verilog [stage_env ENDPOINT_NETLIST]
  link_design $design
} elseif {[stage_env ENDPOINT_DB] ne ""} {
  read_db [stage_env ENDPOINT_DB]
} else {
  read_verilog [stage_env ENDPOINT_NETLIST]
  link_design $design
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# Each tile's parasitics go under its instance.
proc read_parasitics {level} {
  read_spef [stage_env ENDPOINT_SPEF]
  if {$level ne "flat"} {
    return
  }
  set tiles [get_cells -filter "ref_name == gpe_tile" *]
  if {[llength $tiles] != 8} {
    error "endpoint list: expected 8 tiles, found [llength $tiles]"
  }
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] [stage_env ENDPOINT_TILE_SPEF]
  }
}

# The port budgets take as reference the register nearest the mean clock
# arrival when the SDC is read, so the parasitics must be in by then: read
# before them, the top's reference moved by 9 ps at SS. The SPEF is read
# again after the SDC because a load set after it is timed wrongly until then.
read_parasitics $level
set ::clock_tree_built 1
foreach sdc [stage_env ENDPOINT_SDC] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_parasitics $level
report_parasitic_annotation
foreach clock [all_clocks] {
  puts [format "mean register clock arrival %s %s: %.1f ps" [get_name $clock] $corner \
    [mean_clock_arrival [get_name $clock]]]
}

# ----------------------------------------------------------------------------
# Launch clock arrival
# ----------------------------------------------------------------------------

# Late arrival of the rising edge of clock at the clock pin of the
# instance that launches from pin, or "" for a port or a cell without one.
proc launch_arrival {pin clock} {
  if {[$pin is_top_level_port] || $clock eq ""} {
    return ""
  }
  set found ""
  foreach other [get_pins -of_objects [$pin instance]] {
    if {[get_property $other direction] ne "input" || ![sta::is_clock $other]} {
      continue
    }
    set vertex [lindex [$other vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock} [$path tag] -> name] && $name eq $clock} {
        set time [sta::time_sta_ui [$path arrival]]
        if {$found eq "" || $time > $found} {
          set found $time
        }
      }
    }
    $paths finish
  }
  return $found
}

# ----------------------------------------------------------------------------
# Endpoints under the threshold
# ----------------------------------------------------------------------------

proc number {value} {
  if {$value eq ""} {
    return ""
  }
  return [format %.2f $value]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return ""
  }
  return [get_name $clock]
}

# One row a path: its endpoint, startpoint, slack and the parts of its delay
proc write_row {channel path_end pass} {
  global level corner mode
  set points [get_property $path_end points]
  set start_pin [[lindex $points 0] pin]
  set end_pin [$path_end pin]
  set start_clock [clock_name [get_property $path_end startpoint_clock]]
  set end_clock [clock_name [get_property $path_end endpoint_clock]]

  # Cell arcs join two pins of one instance, every other step is a wire.
  set logic 0.0
  set wire 0.0
  set cells 0
  set previous ""
  foreach point $points {
    set pin [$point pin]
    set arrival [sta::time_sta_ui [$point arrival]]
    if {$previous ne ""} {
      lassign $previous last_pin last_arrival
      set step [expr {$arrival - $last_arrival}]
      if {![$pin is_top_level_port] && ![$last_pin is_top_level_port]
          && [$pin instance] eq [$last_pin instance]} {
        set logic [expr {$logic + $step}]
        incr cells
      } else {
        set wire [expr {$wire + $step}]
      }
    }
    set previous [list $pin $arrival]
  }

  # A path out of a tile's timing view can start at its clock pin, so the
  # output pin it leaves by is named too.
  set through ""
  if {![$start_pin is_top_level_port] && [string match */clk [get_full_name $start_pin]]
      && [get_property [$start_pin instance] ref_name] eq "gpe_tile"} {
    set through [get_full_name [[lindex $points 1] pin]]
  }

  set start_arrival [sta::time_sta_ui [[lindex $points 0] arrival]]
  set launch [launch_arrival $start_pin $start_clock]
  set clock_to_q [expr {$launch eq "" ? "" : $start_arrival - $launch}]

  set row [list \
    [get_full_name $end_pin] \
    [get_full_name $start_pin] \
    [number [sta::time_sta_ui [$path_end slack]]] \
    $level $corner $mode $pass $through $end_clock $start_clock \
    [number $launch] \
    [number $start_arrival] \
    [number $clock_to_q] \
    [number $logic] \
    [number $wire] \
    $cells \
    [number [sta::time_sta_ui [$path_end target_clk_delay]]] \
    [number [sta::time_sta_ui [$path_end margin]]] \
    [number [sta::time_sta_ui [$path_end data_required_time]]] \
    [number [sta::time_sta_ui [$path_end data_arrival_time]]]]
  puts $channel [join $row ,]
  return "[get_full_name $end_pin] [get_full_name $start_pin]"
}

file mkdir [file dirname $csv_file]
set channel [open $csv_file w]
puts $channel [join {endpoint startpoint slack level corner mode pass through clock start_clock
  launch_clock start_arrival clock_to_q logic wire cells capture_clock margin
  required arrival} ,]

# The worst path of every endpoint under the threshold. The path ends of a
# query are freed by the next one, so each list is written out first.
set path_ends [find_timing_paths -path_delay max -group_path_count 10000000 \
  -endpoint_path_count 1 -slack_max $threshold -sort_by_slack]
set endpoint_count [llength $path_ends]
set worst_slack [expr {$endpoint_count ? [number [sta::time_sta_ui [[lindex $path_ends 0] slack]]] : "-"}]
set written {}
foreach path_end $path_ends {
  dict set written [write_row $channel $path_end worst] 1
}

# An endpoint is listed once, by its worst path, which can hide a second
# cause at a port under the threshold. So the worst path of each endpoint
# from the input ports, and through the tiles' pins, is listed too.
proc write_interface {channel path_ends} {
  upvar written written
  set count 0
  foreach path_end $path_ends {
    set key "[get_full_name [$path_end pin]] [get_full_name [[lindex [get_property $path_end points] 0] pin]]"
    if {[dict exists $written $key]} {
      continue
    }
    dict set written [write_row $channel $path_end interface] 1
    incr count
  }
  return $count
}

set interface_count [write_interface $channel [find_timing_paths -path_delay max \
  -from [all_inputs -no_clocks] -group_path_count 10000000 -endpoint_path_count 1 \
  -slack_max $threshold]]

set tile_pins {}
foreach tile [get_cells -quiet -filter "ref_name == gpe_tile" *] {
  foreach pin [get_pins -of_objects $tile] {
    if {[string match */clk [get_full_name $pin]]} {
      continue
    }
    if {$level eq "flat" || [get_property $pin direction] eq "output"} {
      lappend tile_pins $pin
    }
  }
}
if {[llength $tile_pins]} {
  incr interface_count [write_interface $channel [find_timing_paths -path_delay max \
    -through $tile_pins -group_path_count 10000000 -endpoint_path_count 1 \
    -slack_max $threshold]]
}
close $channel

set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
puts [format "endpoint list %s %s %s: %d endpoints under %s ps, %d more paths from ports and tile pins, worst %s ps, %.0f s" \
  $level $mode $corner $endpoint_count $threshold $interface_count $worst_slack $seconds]
