# ============================================================================
# interrupt.tcl : interrupt ECO on the routed top
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. top corners.tcl]

# Paths come from make: STAGE_IN (the frozen top's final database),
# STAGE_OUT, ECO_CONES (the new logic, from scripts/eco_cones.py), ECO_SDC
# (the patched flow constraints), ECO_NAMES (the report of every name that
# the ECO adds or removes).

# ----------------------------------------------------------------------------
# Frozen database
# ----------------------------------------------------------------------------

define_corners {*}$::corners
foreach corner $::corners {
  foreach lib [stage_env CORNER_LIBS_$corner] {
    read_liberty -corner $corner $lib
  }
}
read_db [stage_env STAGE_IN]

set db    [ord::get_db]
set block [ord::get_db_block]
source [stage_env ECO_CONES]

set prefix eco_irq_
set added_cells {}
set removed_fillers {}
set touched_nets {}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The layout keeps the brackets of a flattened name escaped, as its netlist
# reader wrote them.
proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The incremental router follows every edit from here on.
global_route -start_incremental

# ----------------------------------------------------------------------------
# irq port and pin
# ----------------------------------------------------------------------------

# The AHB-Lite group runs west to east on the north edge at one pitch. irq
# takes the next slot east of its last pin, on its layer and with its shape.
set group {}
foreach bterm [$block getBTerms] {
  if {[regexp {^h} [$bterm getName]]} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend group [list [lindex [center $box] 0] $bterm $box]
      }
    }
  }
}
set group [lsort -integer -index 0 $group]
lassign [lindex $group end] last_x last_bterm last_box
set pitch [expr {$last_x - [lindex $group end-1 0]}]
set layer [[$last_box getTechLayer] getName]
set width [expr {[$last_box xMax] - [$last_box xMin]}]
set height [expr {[$last_box yMax] - [$last_box yMin]}]
set pin_x [expr {$last_x + $pitch}]
set pin_y [lindex [center $last_box] 1]

set irq_net [odb::dbNet_create $block irq]
set irq_port [odb::dbBTerm_create $irq_net irq]
$irq_port setIoType OUTPUT
$irq_port setSigType SIGNAL
set units [$block getDbUnitsPerMicron]
place_pin -pin_name irq -layer $layer \
  -location [list [expr {double($pin_x) / $units}] [expr {double($pin_y) / $units}]] \
  -pin_size [list [expr {double($width) / $units}] [expr {double($height) / $units}]] \
  -force_to_die_boundary
set irq_box [lindex [[lindex [$irq_port getBPins] 0] getBoxes] 0]
puts [format "eco: irq on %s at (%.3f, %.3f), %.3f um east of %s" $layer \
  [expr {double([lindex [center $irq_box] 0]) / $units}] [expr {double([lindex [center $irq_box] 1]) / $units}] \
  [expr {double($pitch) / $units}] [$last_bterm getName]]
lappend touched_nets $irq_net

# ----------------------------------------------------------------------------
# New cells and nets
# ----------------------------------------------------------------------------

# Boundary nets are the frozen layout's own: a register's output net, or
# the net behind an input port's buffer.
set net_map {}
foreach entry $eco_boundary {
  lassign $entry name kind source pin
  if {$kind eq "register"} {
    set inst [$block findInst [odb_name $source]]
    if {$inst eq "NULL"} {
      utl::error FLW 120 "no register $source in the frozen layout"
    }
    set net [[$inst findITerm $pin] getNet]
  } else {
    set net [[$block findBTerm $source] getNet]
    set loads [loads_of $net]
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 121 "boundary net $name: $source $pin is open"
  }
  dict set net_map $name $net
  lappend touched_nets $net
}

proc new_net {name} {
  global block net_map prefix touched_nets
  if {![dict exists $net_map $name]} {
    set net_name [odb_name $name]
    if {![string match u_ahb_regs.interrupt_read* $name]} {
      set net_name $prefix[string trim $name _]
    }
    if {[$block findNet $net_name] ne "NULL"} {
      utl::error FLW 122 "net $net_name exists already"
    }
    dict set net_map $name [odb::dbNet_create $block $net_name]
    lappend touched_nets [dict get $net_map $name]
  }
  return [dict get $net_map $name]
}

# Registers keep the resynthesized netlist's names, so that they pair with
# the RTL. Each becomes the SDFH twin of its cell, as every top flop did at
# the floorplan. Gates get the ECO's prefix.
set new_flops {}
set clock_of {}
foreach entry $eco_cells {
  lassign $entry name master clock pins
  if {$clock ne ""} {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive threshold]} {
      utl::error FLW 123 "$name is a $master, which has no scan twin"
    }
    set master "SDFHx${drive}_ASAP7_75t_$threshold"
    set inst_name [odb_name $name]
  } else {
    set inst_name $prefix[string trim $name _]
  }
  if {[$block findInst $inst_name] ne "NULL"} {
    utl::error FLW 124 "cell $inst_name exists already"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [new_net $net]
  }
  if {$clock ne ""} {
    lappend new_flops $inst
    dict set clock_of $inst $clock
  }
  lappend added_cells $inst
}

# The new output drives the port through a buffer, as every other output
# does.
set port_root ""
foreach root $eco_roots {
  lassign $root kind name
  if {$kind eq "port"} {
    set port_root [new_net $name]
  }
}
set port_buffer_master [[[driver_of [[$block findBTerm {hrdata[0]}] getNet]] getInst] getMaster]
set port_buffer [odb::dbInst_create $block $port_buffer_master ${prefix}port_buffer]
[$port_buffer findITerm A] connect $port_root
[$port_buffer findITerm Y] connect $irq_net
lappend added_cells $port_buffer

# ----------------------------------------------------------------------------
# Read terms into hrdata[3:0]
# ----------------------------------------------------------------------------

# Each new read term is ORed into the released driver of its hrdata bit,
# ahead of the port buffer. The released read path is not changed.
set or_master [$db findMaster OR2x2_ASAP7_75t_R]
for {set bit 0} {$bit < 4} {incr bit} {
  set buffer_input [[[driver_of [[$block findBTerm "hrdata\[$bit\]"] getNet]] getInst] findITerm A]
  set released [$buffer_input getNet]
  set gate [odb::dbInst_create $block $or_master ${prefix}hrdata_or_$bit]
  set joined [odb::dbNet_create $block ${prefix}hrdata_$bit]
  $buffer_input disconnect
  [$gate findITerm A] connect $released
  [$gate findITerm B] connect [new_net "u_ahb_regs.interrupt_read\[$bit\]"]
  [$gate findITerm Y] connect $joined
  $buffer_input connect $joined
  lappend added_cells $gate
  lappend touched_nets $released $joined
}

# ----------------------------------------------------------------------------
# Placement in the filler
# ----------------------------------------------------------------------------

# Every site near the register block holds a cell or a filler. A new cell
# goes to the nearest run of filler sites that is wide enough, in a row near
# the mean of its placed neighbours' pins. Only the fillers under it are
# removed, and only the gaps they leave are filled again, so that no
# released cell moves.
proc pin_center {iterm} {
  return [center [$iterm getBBox]]
}

proc placed_neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [[$other getInst] isPlaced]} {
        lappend points [pin_center $other]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        lappend points [center [lindex [$bpin getBoxes] 0]]
      }
    }
  }
  return $points
}

# Rows and their occupied intervals (fillers count as free) inside a window
proc row_occupancy {block window} {
  lassign $window x0 y0 x1 y1
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set occupied {}
  set fillers {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fillers $inst
    } else {
      lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [list $rows $occupied $fillers]
}

proc nearest_spot {rows occupied width target} {
  lassign $target target_x target_y
  set best {}
  set best_cost -1
  foreach entry $rows {
    lassign $entry row row_x0 row_y0 row_x1 row_y1
    set site [[$row getSite] getWidth]
    set taken {}
    foreach box $occupied {
      lassign $box x0 y0 x1 y1
      if {$y1 > $row_y0 && $y0 < $row_y1} {
        lappend taken [list $x0 $x1]
      }
    }
    set start $row_x0
    foreach interval [concat [lsort -integer -index 0 $taken] [list [list $row_x1 $row_x1]]] {
      lassign $interval taken_x0 taken_x1
      set end [expr {min($taken_x0, $row_x1)}]
      if {$end - $start >= $width} {
        set x [expr {max($start, min($end - $width, $target_x - $width / 2))}]
        set x [expr {$row_x0 + (($x - $row_x0) / $site) * $site}]
        if {$x < $start} {
          incr x $site
        }
        if {$x + $width <= $end} {
          set cost [expr {abs($x + $width / 2 - $target_x) + abs(($row_y0 + $row_y1) / 2 - $target_y)}]
          if {$best_cost < 0 || $cost < $best_cost} {
            set best [list $row $x $row_y0]
            set best_cost $cost
          }
        }
      }
      set start [expr {max($start, $taken_x1)}]
    }
  }
  return $best
}

# Window around the released cells that the new logic joins
set xs {}
set ys {}
dict for {name net} $net_map {
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isPlaced]} {
      lassign [pin_center $iterm] x y
      lappend xs $x
      lappend ys $y
    }
  }
}
set margin [expr {20 * $units}]
set die [$block getDieArea]
set window [list [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $margin)}] \
                 [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - $margin)}] \
                 [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $margin)}] \
                 [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + $margin)}]]
lassign [row_occupancy $block $window] rows occupied fillers

# Places one new cell at the nearest filler run to a point, and removes the
# fillers under it
proc place_in_filler {inst target} {
  global rows occupied fillers removed_fillers
  set spot [nearest_spot $rows $occupied [[$inst getMaster] getWidth] $target]
  if {$spot eq ""} {
    utl::error FLW 126 "no room for [$inst getName] near the register block"
  }
  lassign $spot row x y
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

  set kept {}
  foreach filler $fillers {
    set filler_box [$filler getBBox]
    if {[$filler_box xMax] > [$box xMin] && [$filler_box xMin] < [$box xMax]
        && [$filler_box yMax] > [$box yMin] && [$filler_box yMin] < [$box yMax]} {
      lappend removed_fillers [$filler getName]
      odb::dbInst_destroy $filler
    } else {
      lappend kept $filler
    }
  }
  set fillers $kept
}

proc mean_point {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# The port buffer next to its pin, then the cells with the most placed
# neighbours first
place_in_filler $port_buffer [center $irq_box]
set unplaced [lsearch -all -inline -not -exact $added_cells $port_buffer]
while {[llength $unplaced]} {
  set best ""
  set best_points {}
  foreach inst $unplaced {
    set points [placed_neighbours $inst]
    if {$best eq "" || [llength $points] > [llength $best_points]} {
      set best $inst
      set best_points $points
    }
  }
  if {[llength $best_points] == 0} {
    utl::error FLW 125 "[$best getName] has no placed neighbour"
  }
  place_in_filler $best [mean_point $best_points]
  set unplaced [lsearch -all -inline -not -exact $unplaced $best]
}
puts "eco: [llength $added_cells] cells placed, [llength $removed_fillers] fillers removed under them"

# ----------------------------------------------------------------------------
# Clock, scan enable and chain 32
# ----------------------------------------------------------------------------

# An ungated fclk leaf: a buffer's output net that leads back through
# buffers and inverters, with an even count of inversions, to the fclk port
proc fclk_leaf {net} {
  set inversions 0
  set first 1
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "fclk"} {
        return [expr {!$first && $inversions % 2 == 0}]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return 0
    }
    set first 0
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Each new flop takes the clock and scan enable nets of the nearest released
# fclk flop on an ungated leaf. No clock cell is resized or added.
set released_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $new_flops $inst] < 0} {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net ne "NULL" && [fclk_leaf $clock_net]} {
      lappend released_flops $inst
    }
  }
}
set clock_nets {}
foreach flop $new_flops {
  set here [center [$flop getBBox]]
  set nearest ""
  foreach other $released_flops {
    set gap [distance $here [center [$other getBBox]]]
    if {$nearest eq "" || $gap < $nearest_gap} {
      set nearest $other
      set nearest_gap $gap
    }
  }
  set clock_net [[$nearest findITerm CLK] getNet]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
  lappend clock_nets $clock_net
  lappend touched_nets [[$nearest findITerm SE] getNet]
  puts [format "eco: %s on fclk leaf %s (driver %s), %.1f um from %s" [$flop getName] [$clock_net getName] \
    [[[driver_of $clock_net] getInst] getName] [expr {double($nearest_gap) / $units}] [$nearest getName]]
}
set clock_nets [lsort -unique $clock_nets]

# Chain 32 leaves the register block through a string of buffers to its
# gate with scan_en at the south edge. The new flops join it at the north
# end, between the last released flop and the first of those buffers.
set chain_end [[$block findInst scan_out_gate_32] findITerm A]
set trunk_input $chain_end
while {1} {
  set driver [driver_of [$trunk_input getNet]]
  set driver_master [[[$driver getInst] getMaster] getName]
  if {![regexp {^(BUF|HB|INV)} $driver_master]} {
    break
  }
  if {[llength [loads_of [$trunk_input getNet]]] != 1} {
    break
  }
  set trunk_input [[$driver getInst] findITerm A]
}
# The released end may be a flop's output or a repair buffer that also
# drives functional loads: either way it carries the last flop's value.
set last_cell [[driver_of [$trunk_input getNet]] getInst]
set last_flop $last_cell
while {![string match SDFH* [[$last_flop getMaster] getName]]} {
  if {![regexp {^(BUF|HB|INV)} [[$last_flop getMaster] getName]]} {
    utl::error FLW 127 "chain 32 does not end on a flop or its buffers: [$last_flop getName]"
  }
  set last_flop [[driver_of [[$last_flop findITerm A] getNet]] getInst]
}

# Nearest first from the released end
set previous [$trunk_input getNet]
lappend touched_nets $previous
set here [center [$last_flop getBBox]]
set left $new_flops
set order {}
while {[llength $left]} {
  set next ""
  foreach flop $left {
    set gap [distance $here [center [$flop getBBox]]]
    if {$next eq "" || $gap < $next_gap} {
      set next $flop
      set next_gap $gap
    }
  }
  lappend order $next
  set left [lsearch -all -inline -not -exact $left $next]
  set here [center [$next getBBox]]
}
foreach flop $order {
  [$flop findITerm SI] connect $previous
  set previous [[$flop findITerm QN] getNet]
}
$trunk_input disconnect
$trunk_input connect $previous
puts "eco: chain 32 from [$last_flop getName] (at [$last_cell getName]) through [llength $order] new flops into [[$trunk_input getInst] getName]"

# ----------------------------------------------------------------------------
# Refill, constraints and routing
# ----------------------------------------------------------------------------

set filler_masters {
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# The flow's names of the fillers that fill the gaps next to new cells
proc refill {} {
  global block filler_masters added_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  filler_placement -prefix ECO_FILLER_ $filler_masters
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added_fillers [$inst getName]
    }
  }
}

set added_fillers {}
refill
global_connect
check_placement -verbose

# The port exists now, so the patched constraints can be read.
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-M7 -clock M4-M7

# Routes the touched nets again, the clock leaves that gained a flop too:
# their wires go, and the incremental router and the detailed router put
# back what they need.
proc route_touched {nets} {
  foreach net [lsort -unique $nets] {
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc [report_file eco_route_drc.rpt] \
    -verbose 1
}

route_touched [concat $touched_nets $clock_nets]

# ----------------------------------------------------------------------------
# Timing of the new paths, repair on touched data nets
# ----------------------------------------------------------------------------

proc extract_and_time {} {
  extract_parasitics -ext_model_file [stage_env KIT_RC_RULES]
  set spef [file rootname [stage_env STAGE_OUT]]_eco.spef
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  reload_constraints
}

# Every pin of the added cells, and the ports they reach
proc eco_pins {} {
  global added_cells
  set pins {}
  foreach inst $added_cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend pins [get_pins [sta_pin $inst [[$iterm getMTerm] getName]]]
      }
    }
  }
  return $pins
}

proc eco_slack {corner delay} {
  set paths [find_timing_paths -through [eco_pins] -path_delay $delay -scenes $corner -group_path_count 1000 -endpoint_path_count 1]
  set worst {}
  foreach path $paths {
    lappend worst [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  return [lsort -real -index 0 $worst]
}

# Touched nets over a slew, capacitance or fanout limit
proc electrical_misses {} {
  global touched_nets
  set touched_names {}
  foreach net $touched_nets {
    if {$net ne "NULL"} {
      dict set touched_names [$net getName] $net
    }
  }
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  set misses {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+/\S+)\s} $line -> pin]} {
      set pin_net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
      if {[dict exists $touched_names [$pin_net getName]]} {
        lappend misses $pin_net
      }
    }
  }
  return [lsort -unique $misses]
}

# Hold: a delay cell ahead of each new or re-connected load that comes
# within the margin at FF. The margin covers the difference between this
# extraction and sign-off's. Slew: a buffer after the new driver of a net
# that misses a limit. Setup on the new paths must have room, since nothing
# on a released path is changed for them.
set hold_margin 5.0
set hold_buffers 0
set slew_buffers 0
for {set round 0} {$round < 4} {incr round} {
  extract_and_time
  set setup [eco_slack SS max]
  set hold [eco_slack FF min]
  set electrical [electrical_misses]
  puts [format "eco: round %d, new paths setup at SS %.1f ps (%s), hold at FF %.1f ps (%s), %d touched nets over a limit" \
    $round {*}[lindex $setup 0] {*}[lindex $hold 0] [llength $electrical]]
  set misses {}
  foreach entry $hold {
    lassign $entry slack endpoint
    if {$slack < $hold_margin} {
      lappend misses $endpoint
    }
  }
  if {[llength $misses] == 0 && [llength $electrical] == 0} {
    break
  }

  global_route -start_incremental
  lassign [row_occupancy $block $window] rows occupied fillers
  foreach net $electrical {
    set driver [[driver_of $net] getInst]
    if {[lsearch -exact $added_cells $driver] < 0} {
      utl::error FLW 129 "electrical limit missed on [$net getName], whose driver [$driver getName] is released"
    }
    set points {}
    foreach load [loads_of $net] {
      lappend points [pin_center $load]
    }
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
      -buffer_name ${prefix}slew -net_name ${prefix}slew_net]
    set inst [sta::sta_to_db_inst $buffer]
    $inst setPlacementStatus NONE
    place_in_filler $inst [mean_point $points]
    lappend added_cells $inst
    lappend touched_nets [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
    incr slew_buffers
  }
  foreach endpoint $misses {
    if {[llength [get_ports -quiet $endpoint]]} {
      utl::error FLW 130 "hold at port $endpoint within the margin"
    }
    set pin [get_pins $endpoint]
    set target [center [[sta::sta_to_db_pin $pin] getBBox]]
    set buffer [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list $endpoint] \
      -buffer_name ${prefix}hold -net_name ${prefix}hold_net]
    set inst [sta::sta_to_db_inst $buffer]
    $inst setPlacementStatus NONE
    place_in_filler $inst $target
    lappend added_cells $inst
    lappend touched_nets [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
    incr hold_buffers
  }
  refill
  global_connect
  route_touched $touched_nets
}
if {[lindex $setup 0 0] < 0.0 || [lindex $hold 0 0] < $hold_margin || [llength $electrical] > 0} {
  utl::error FLW 128 "the new paths miss timing or a limit after repair"
}
puts "eco: $hold_buffers hold buffers, $slew_buffers slew buffers"
check_placement -verbose

# ----------------------------------------------------------------------------
# Database, netlist, parasitics
# ----------------------------------------------------------------------------

file delete [file rootname [stage_env STAGE_OUT]]_eco.spef
save_stage

set out [file rootname [stage_env STAGE_OUT]]
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $out.v

extract_parasitics -ext_model_file [stage_env KIT_RC_RULES]
foreach corner {SS TT FF} {
  write_spef ${out}_$corner.spef
}
foreach corner $::corners {
  read_spef -corner $corner ${out}_$corner.spef
}
reload_constraints
report_stage_timing eco
corner_summary eco

# ----------------------------------------------------------------------------
# Names for the record and the frozen check
# ----------------------------------------------------------------------------

set channel [open [stage_env ECO_NAMES] w]
foreach inst $added_cells {
  puts $channel "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
foreach name $removed_fillers {
  puts $channel "removed_filler $name"
}
foreach name $added_fillers {
  puts $channel "added_filler $name [[[$block findInst $name] getMaster] getName]"
}
foreach net [lsort -unique $touched_nets] {
  if {$net ne "NULL"} {
    puts $channel "touched_net [$net getName]"
  }
}
foreach net $clock_nets {
  puts $channel "clock_leaf [$net getName]"
}
close $channel
puts "eco: [llength $added_cells] cells added, [llength $removed_fillers] fillers removed, [llength $added_fillers] fillers added"
