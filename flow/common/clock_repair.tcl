# ============================================================================
# clock_repair.tcl : slew repair inside the clock trees
# ============================================================================

# Sizes in order of drive, for the buffers and clock gates of the trees
set ::clock_cell_steps {
  BUFx {2 3 4 4f 5 6f 8 10 12 12f 16f 24}
  ICGx {1 2 3 4 5}
}

# Worst late slew of a pin or port, both edges, at every corner loaded
proc clock_pin_slew {pin} {
  return [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
}

# Worst slew on a net: its driver and every pin it drives
proc clock_net_slew {driver} {
  set worst [clock_pin_slew $driver]
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne ""} {
    foreach pin [get_pins -quiet -of_objects $net] {
      set worst [tcl::mathfunc::max $worst [clock_pin_slew $pin]]
    }
  }
  return $worst
}

# The next larger cell of the same kind and threshold, or nothing
proc clock_cell_step_up {master} {
  if {![regexp {^(BUFx|ICGx)([0-9a-z]+)_(ASAP7_75t_[A-Z]+)$} $master -> kind size suffix]} {
    return ""
  }
  set sizes [dict get $::clock_cell_steps $kind]
  set index [lsearch -exact $sizes $size]
  if {$index < 0} {
    return ""
  }
  foreach larger [lrange $sizes [expr {$index + 1}] end] {
    if {[get_lib_cells -quiet */$kind${larger}_$suffix] ne ""} {
      return $kind${larger}_$suffix
    }
  }
  return ""
}

# Every clock net whose worst pin is over the aim (ps) gets a driver one
# size larger, round after round, until none is over or none can grow. A
# clock port over the aim gets a buffer beside it, which takes its loads.
# Cells named in keep are left as they are. On extracted wires, give
# estimate 0, so that the parasitics read stay. Returns the changed cells.
proc repair_clock_slew {aim {keep {}} {estimate 1}} {
  set changed {}
  set block [ord::get_db_block]
  for {set round 0} {$round < 6} {incr round} {
    set over 0
    set grown 0
    foreach clock [all_clocks] {
      foreach port [get_property $clock sources] {
        if {[clock_net_slew $port] <= $aim} {
          continue
        }
        incr over
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $port]]
        set bterm [$block findBTerm [get_full_name $port]]
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set dbu [$block getDefUnits]
        set place [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        set name "clock_port_[get_full_name $port]"
        set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $loads \
          -buffer_name $name -net_name ${name}_net -location $place]
        lappend changed [get_full_name $buffer]
        incr grown
      }
    }
    foreach pin [get_pins -hierarchical *] {
      if {[get_property $pin direction] ne "output" || ![sta::is_clock $pin]} {
        continue
      }
      if {[clock_net_slew $pin] <= $aim} {
        continue
      }
      incr over
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[lsearch -exact $keep $name] >= 0} {
        continue
      }
      set larger [clock_cell_step_up [get_property $cell ref_name]]
      if {$larger eq ""} {
        continue
      }
      replace_cell $cell $larger
      lappend changed $name
      incr grown
    }
    if {$estimate} {
      estimate_parasitics -placement
    }
    puts "clock slew repair: round $round, $over nets over $aim ps, $grown cells changed"
    if {$grown == 0} {
      break
    }
  }
  return [lsort -unique $changed]
}
