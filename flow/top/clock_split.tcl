# ============================================================================
# clock_split.tcl : a buffer for the far loads of a clock net at full drive
# ============================================================================

# A routed clock net can reach some of its loads over a detour, so that
# those pins are over the slew aim however strong the driver is. Each clock
# net whose worst pin is over the aim (ps) and whose driver is at its
# largest size (repair_clock_slew can grow it no more) gets a buffer ahead
# of the loads over the aim, placed at their centre. Where every load is
# over, the half farthest from the driver takes the buffer. Drivers named
# in keep are left as they are. Returns the new buffers.
proc split_clock_nets {aim {keep {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set added {}
  set drivers {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]} {
      lappend drivers $pin
    }
  }
  foreach pin $drivers {
    if {[clock_net_slew $pin] <= $aim} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[lsearch -exact $keep $name] >= 0} {
      continue
    }
    if {[clock_cell_step_up [get_property $cell ref_name]] ne ""} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set loads {}
    foreach load [get_pins -quiet -of_objects $net] {
      if {[get_property $load direction] eq "input"} {
        lappend loads $load
      }
    }
    if {[llength $loads] < 2} {
      continue
    }
    set driver_box [[$block findInst $name] getBBox]
    set dx [expr {([$driver_box xMin] + [$driver_box xMax]) / 2.0}]
    set dy [expr {([$driver_box yMin] + [$driver_box yMax]) / 2.0}]
    set over {}
    set by_distance {}
    foreach load $loads {
      set box [[$block findInst [get_full_name [get_cells -of_objects $load]]] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      lappend by_distance [list $load [expr {abs($x - $dx) + abs($y - $dy)}] $x $y]
      if {[clock_pin_slew $load] > $aim} {
        lappend over [list $load $x $y]
      }
    }
    if {[llength $over] == [llength $loads]} {
      set far [lrange [lsort -real -decreasing -index 1 $by_distance] 0 [expr {[llength $loads] / 2 - 1}]]
      set over [lmap entry $far {list [lindex $entry 0] [lindex $entry 2] [lindex $entry 3]}]
    }
    set pins [lmap entry $over {lindex $entry 0}]
    set x [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap entry $over {lindex $entry 1}]]] / [llength $over] / $dbu}]
    set y [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap entry $over {lindex $entry 2}]]] / [llength $over] / $dbu}]
    set buffer_name "clock_split_[llength $added]_[regsub -all {[^A-Za-z0-9_]} $name _]"
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins \
      -buffer_name $buffer_name -net_name ${buffer_name}_net -location [list $x $y]]
    lappend added [get_full_name $buffer]
    puts [format "clock split: %s at full drive, %d of %d loads over %.0f ps behind %s" \
      $name [llength $pins] [llength $loads] $aim [get_full_name $buffer]]
  }
  return $added
}
