# ============================================================================
# corners.tcl : corners, clock arrivals and SRAM clock taps
# ============================================================================

# Paths come from make: CORNER_LIBS_SS and CORNER_LIBS_FF (cells, the tile's
# view of that corner and the SRAM views), and TILE_LIB_SS, TILE_LIB_FF.

set ::corners {SS FF}

# Every stage from the clock tree on: the database of the stage before,
# timed at both corners. Behind the tree, the port budgets follow it.
proc load_stage_corners {{tree_built 0}} {
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach lib [stage_env CORNER_LIBS_$corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db [stage_env STAGE_IN]
  if {$tree_built} {
    set ::clock_tree_built 1
  }
  load_constraints
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# The constraints again, now with the tree's latencies for the port budgets
proc reload_constraints {} {
  set ::clock_tree_built 1
  foreach sdc [stage_env STAGE_SDC] {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
}

# Mean of the early and late arrival of a rising clock edge at a pin, in ps
proc clock_arrival {pin corner {clock clk}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    utl::error FLW 80 "no rising $clock edge at $pin at $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# The tile's clock insertion delay at a corner and clock slew at its pin,
# from its timing view: the mean of its minimum and maximum clock tree path,
# each read from its table at that slew
proc tile_insertion {corner slew} {
  if {![info exists ::tile_view_text($corner)]} {
    set channel [open [stage_env TILE_LIB_$corner] r]
    set ::tile_view_text($corner) [read $channel]
    close $channel
  }
  set text $::tile_view_text($corner)
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : $kind;"
    append pattern {.*?cell_rise\(([^)]*)\)[^\{]*\{[^\}]*values\(([^)]*)\)}
    if {![regexp $pattern $text -> template numbers]} {
      utl::error FLW 81 "the $corner view of the tile has no $kind"
    }
    set numbers [string map {\" " " , " " \\ " "} $numbers]
    if {[llength $numbers] == 1} {
      lappend values [lindex $numbers 0]
      continue
    }
    if {![regexp "lu_table_template\\($template\\) \\{\[^\\}\]*index_1\\((\[^)\]*)\\)" $text -> index]} {
      utl::error FLW 84 "the $corner view of the tile has no template $template"
    }
    set index [string map {\" " " , " "} $index]
    lappend values [interpolate $index $numbers $slew]
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc interpolate {index numbers x} {
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1} {incr i} {
    if {$x <= [lindex $index [expr {$i + 1}]]} {
      break
    }
  }
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $numbers $i]
  set y1 [lindex $numbers [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / double($x1 - $x0)}]
}

# Tile registers: the tile's clock pin plus its insertion delay at the
# pin's slew (the late slew for the slow corner, the early one for the fast)
proc tile_register_arrival {tile corner} {
  set pin [get_pins [sta_pin $tile clk]]
  set slew [get_property $pin [expr {$corner eq "SS" ? "slew_max_rise" : "slew_min_rise"}]]
  return [expr {[clock_arrival [sta_pin $tile clk] $corner] + [tile_insertion $corner $slew]}]
}

# Tiles by lane, tile 0 in the north
proc tiles_by_lane {block} {
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "gpe_tile" && [regexp {\[(\d+)} [$inst getName] -> lane]} {
      dict set tiles $lane $inst
    }
  }
  return $tiles
}

# The SRAMs of each lane: the two that stand level with its tile
proc lane_srams {block tile} {
  set found {}
  set row [[$tile getBBox] yMin]
  foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]] && [[$inst getBBox] yMin] == $row} {
      lappend found $inst
    }
  }
  if {[llength $found] != 2} {
    utl::error FLW 82 "[$tile getName]: expected two SRAMs level with it, found [llength $found]"
  }
  return $found
}

# STA's name of an instance pin: odb keeps the escaped name
proc sta_pin {inst pin} {
  return "[$inst getName]/$pin"
}

# Setup and hold at each corner, one line each
proc corner_summary {prefix} {
  set lines {}
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    lappend lines [format "%s %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $prefix $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  set channel [open [report_file $prefix.corners.txt] w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}

# How far each SRAM clock pin is ahead of its lane's tile registers
proc report_sram_offsets {srams tiles file_name} {
  set lines {}
  lappend lines [format "%-8s %-30s %10s %10s %10s %10s" lane sram "SS tile" "SS early" "FF tile" "FF early"]
  set worst {}
  foreach entry $srams {
    lassign $entry lane sram
    set tile [dict get $tiles $lane]
    set row [format "%-8s %-30s" $lane [string map {\\ ""} [$sram getName]]]
    foreach corner $::corners {
      set register [tile_register_arrival $tile $corner]
      set early [expr {$register - [clock_arrival [sta_pin $sram clk] $corner]}]
      append row [format " %10.1f %10.1f" $register $early]
      dict lappend worst $corner $early
    }
    lappend lines $row
  }
  foreach corner $::corners {
    set values [dict get $worst $corner]
    lappend lines [format "%s: SRAM clock early by %.1f to %.1f ps" $corner \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  set channel [open [report_file $file_name] w]
  puts $channel [join $lines \n]
  close $channel
  puts [join [lrange $lines end-1 end] \n]
  return $worst
}

# Top registers against the tile registers
proc report_balance {tiles file_name} {
  set lines {}
  foreach corner $::corners {
    set tile_arrivals {}
    dict for {lane tile} $tiles {
      lappend tile_arrivals [tile_register_arrival $tile $corner]
    }
    set tile_mean [expr {[tcl::mathop::+ {*}$tile_arrivals] / double([llength $tile_arrivals])}]
    set top_mean [mean_clock_arrival clk $corner]
    lappend lines [format "%s: clk registers of the top at %.1f ps, tile registers at %.1f ps (%.1f to %.1f)" \
      $corner $top_mean $tile_mean [tcl::mathfunc::min {*}$tile_arrivals] [tcl::mathfunc::max {*}$tile_arrivals]]
  }
  set channel [open [report_file $file_name] w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}


# An ungated tree net: a path of buffers and inverters back to the clk
# port, with an even count of inversions
proc ungated_clock_net {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        return [expr {$inversions % 2 == 0}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc drives_tile {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "gpe_tile"} {
      return 1
    }
  }
  return 0
}

# The outputs of the clk tree's buffers, with the arrival at the driver
# and its place. The SRAM and tile clock branches are left out, and so are
# the nets at the tile clock pins, whose arrivals are balanced already.
proc clock_tree_taps {block} {
  set taps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match sram_clock_* $name]
        || [string match sram_feed_* $name] || [string match tile_clock_* $name]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ![sta::is_clock [get_pins [sta_pin $inst Y]]]} {
      continue
    }
    if {![ungated_clock_net $net] || [drives_tile $net]} {
      continue
    }
    set box [$inst getBBox]
    lappend taps [list $net [clock_arrival [sta_pin $inst Y] SS] \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $taps
}

# The driver of an instance pin's net, or nothing
proc pin_driver {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
  }
  return ""
}

# The two stages of an SRAM clock branch: the buffer at the pin and the
# first stage that feeds it
proc sram_branch {sram} {
  set buffer [pin_driver $sram clk]
  if {$buffer eq "" || ![string match sram_clock_* [$buffer getName]]} {
    utl::error FLW 86 "[$sram getName]: no SRAM clock buffer at its pin"
  }
  set feed [pin_driver $buffer A]
  if {$feed eq "" || ![string match sram_feed_* [$feed getName]]} {
    utl::error FLW 87 "[$sram getName]: no first stage ahead of [$buffer getName]"
  }
  return [list $buffer $feed]
}

# Worst slew of an SRAM clock branch: the tap net, both stages and the pin
proc sram_branch_slew {sram} {
  lassign [sram_branch $sram] buffer feed
  set worst 0.0
  foreach pin [list [sta_pin $feed A] [sta_pin $feed Y] [sta_pin $buffer Y]] {
    set worst [tcl::mathfunc::max $worst [clock_net_slew [get_pins $pin]]]
  }
  return $worst
}

# The first stages of the SRAM clocks are sized again on routed wires: each
# branch whose pin is more than 4 ps off its aim, or over the slew aim, is
# tried in every cell of the list, on the parasitics in hand. Of the cells
# that keep the branch within the slew aim, the one nearest the aim is kept.
# Returns the first stages that changed.
proc resize_sram_buffers {block tiles offset cells slew_aim} {
  set errors {}
  set slews {}
  set changed {}

  dict for {lane tile} $tiles {
    set aim [expr {[tile_register_arrival $tile SS] - $offset}]
    foreach sram [lane_srams $block $tile] {
      set feed [lindex [sram_branch $sram] 1]
      set name [$feed getName]
      set start [[$feed getMaster] getName]
      set best [list $start [expr {[clock_arrival [sta_pin $sram clk] SS] - $aim}] [sram_branch_slew $sram]]
      if {abs([lindex $best 1]) > 4.0 || [lindex $best 2] > $slew_aim} {
        unset_dont_touch [get_cells $name]
        foreach cell $cells {
          replace_cell [get_cells $name] $cell
          set error [expr {[clock_arrival [sta_pin $sram clk] SS] - $aim}]
          set slew [sram_branch_slew $sram]
          if {$slew > $slew_aim} {
            continue
          }
          if {[lindex $best 2] > $slew_aim || abs($error) < abs([lindex $best 1]) - 1.0} {
            set best [list $cell $error $slew]
          }
        }
        replace_cell [get_cells $name] [lindex $best 0]
        if {[lindex $best 0] ne $start} {
          lappend changed $feed
        }
        set_dont_touch [get_cells $name]
      }
      lappend errors [format %.1f [lindex $best 1]]
      lappend slews [format %.1f [lindex $best 2]]
    }
  }
  puts "SRAM clock errors at SS: [join $errors { }] ps, [llength $changed] first stages changed"
  puts "SRAM clock branch slews: [join $slews { }] ps"
  return $changed
}

# Worst endpoints by path group at each corner. The flow's constraints leave
# scan_en free, so its paths are put in a group of their own here, for the
# report alone.
proc report_groups {prefix} {
  file delete [report_file $prefix.groups.rpt]
  group_path -name scan_enable -from [get_ports scan_en]
  foreach corner $::corners {
    foreach delay {max min} {
      report_checks -scenes $corner -path_delay $delay -group_path_count 5 -format end \
        >> [report_file $prefix.groups.rpt]
    }
  }
}
