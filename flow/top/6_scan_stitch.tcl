# ============================================================================
# 6_scan_stitch.tcl : 33 top scan chains stitched by location
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]

load_stage

set block [ord::get_db_block]

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_location {block name} {
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

# Spare flops are tied and stay off the chains.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match "spare_*" [$inst getName]]} {
    continue
  }
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] $inst
  }
}

set domain {}
foreach clock {clk fclk} {
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $scan_flops $name]} {
      if {[dict exists $domain $name]} {
        utl::error FLW 64 "$name is clocked by both clk and fclk"
      }
      dict set domain $name $clock
    }
  }
}
foreach name [dict keys $scan_flops] {
  if {![dict exists $domain $name]} {
    utl::error FLW 65 "$name is clocked by neither clk nor fclk"
  }
}

# ----------------------------------------------------------------------------
# Units of the chains
# ----------------------------------------------------------------------------

# A synchronizer's first stage is followed at once by its second stage, so
# that no chain hands a first stage's output to any other flop or port.
# Every other flop is a unit of its own.
set second_stages {}
foreach name [dict keys $scan_flops] {
  if {[regexp {^(.*)\.stage2\$} $name -> prefix]} {
    dict set second_stages $prefix $name
  }
}
set units(clk)  {}
set units(fclk) {}
set paired {}
foreach name [dict keys $scan_flops] {
  if {[regexp {^(.*)\.stage2\$} $name]} {
    continue
  }
  set members [list $name]
  if {[regexp {^(.*)\.stage1\$} $name -> prefix]} {
    if {![dict exists $second_stages $prefix]} {
      utl::error FLW 66 "no second stage for $name"
    }
    set second [dict get $second_stages $prefix]
    if {[dict get $domain $second] ne [dict get $domain $name]} {
      utl::error FLW 67 "$name and $second are on different clocks"
    }
    lappend members $second
    dict set paired $second 1
  }
  set clock_pin [[dict get $scan_flops $name] findITerm CLK]
  lassign [pin_location $clock_pin] x y
  lappend units([dict get $domain $name]) [list $x $y $members [[$clock_pin getNet] getName]]
}
foreach name [dict values $second_stages] {
  if {![dict exists $paired $name]} {
    utl::error FLW 68 "$name has no first stage"
  }
}

proc unit_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

# Cuts units, in the order given, into parts of nearly equal flop count
proc cut_units {units parts} {
  set total [unit_count $units]
  set result {}
  set part {}
  set taken 0
  set index 0
  foreach unit $units {
    lappend part $unit
    incr taken [llength [lindex $unit 2]]
    if {$index < $parts - 1 && $taken >= ($index + 1) * $total / double($parts)} {
      lappend result $part
      set part {}
      incr index
    }
  }
  lappend result $part
  while {[llength $result] < $parts} {
    lappend result {}
  }
  return $result
}

# Nearest unit first, walked back from the point where the chain leaves the
# top's flops, so that the last hop into the tile is short. The chain takes
# every flop of one clock net before it moves to the next: a hop between
# two gated branches carries their skew, and each such hop needed hold
# buffers.
proc order_from_end {units x y} {
  set left $units
  set backward {}
  set group ""
  while {[llength $left]} {
    set best -1
    set best_distance -1
    set best_same 0
    set index 0
    foreach unit $left {
      set same [expr {[lindex $unit 3] eq $group}]
      set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
      if {$best < 0 || ($same && !$best_same) || ($same == $best_same && $distance < $best_distance)} {
        set best $index
        set best_distance $distance
        set best_same $same
      }
      incr index
    }
    set unit [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend backward $unit
    lassign $unit x y
    set group [lindex $unit 3]
  }
  set flops {}
  foreach unit [lreverse $backward] {
    lappend flops {*}[lindex $unit 2]
  }
  return $flops
}

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 69 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# A net that nothing reads goes, with the cells that only drove it.
proc remove_unread {block net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unread $block $input
    }
  }
}

# Threads the flops from the net in, and returns the net of the last one
proc thread_chain {block flops net_in} {
  set previous $net_in
  foreach name $flops {
    set inst [$block findInst $name]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      utl::error FLW 70 "$name drives nothing"
    }
  }
  return $previous
}

# ----------------------------------------------------------------------------
# Chain outputs gated by scan_en
# ----------------------------------------------------------------------------

# Each chain leaves the top through an AND with scan_en, so that scan_out is
# held low in the functional mode and no path reaches it there. The chain
# ends are then timed in the shift mode alone, with no exception.
proc scan_enable_net {block} {
  set port_net [[$block findBTerm scan_en] getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    utl::error FLW 74 "scan_en must drive its port buffer alone"
  }
  set buffer [[lindex $loads 0] getInst]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  utl::error FLW 75 "the scan_en port buffer drives nothing"
}

proc gate_chain_end {block chain_net chain x y} {
  set master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
  set gate [odb::dbInst_create $block $master "scan_out_gate_$chain"]
  set out  [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect [scan_enable_net $block]
  [$gate findITerm Y] connect $out
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  return $out
}

# ----------------------------------------------------------------------------
# clk chains through the tiles
# ----------------------------------------------------------------------------

# Tiles by lane, tile 0 in the north
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gpe_tile" && [regexp {\[(\d+)} [$inst getName] -> lane]} {
    dict set tiles $lane $inst
  }
}
if {[dict size $tiles] != 8} {
  utl::error FLW 71 "expected 8 tiles, found [dict size $tiles]"
}

# The clk flops are cut into eight bands of equal count from north to south,
# one for each lane, and each band into four parts from west to east, one
# for each of the tile's chains, whose pins also run west to east.
set bands [cut_units [lsort -integer -decreasing -index 1 $units(clk)] 8]
set lengths {}
set shares {}
for {set lane 0} {$lane < 8} {incr lane} {
  set tile  [dict get $tiles $lane]
  set parts [cut_units [lsort -integer -index 0 [lindex $bands $lane]] 4]
  for {set k 0} {$k < 4} {incr k} {
    set chain [expr {4 * $lane + $k}]

    # The port still drives the tile's chain, as in the RTL, so that the
    # tile's inputs stay those of the synthesized netlist. The top's flops
    # follow the tile, between its scan_out and the port's output buffer.
    set tile_output [$tile findITerm "scan_out\[$k\]"]
    set tile_net [$tile_output getNet]
    if {$tile_net eq "NULL"} {
      utl::error FLW 72 "scan_out\[$k\] of [$tile getName] is open"
    }
    set port_loads {}
    foreach iterm [$tile_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend port_loads $iterm
      }
    }
    if {[llength $port_loads] != 1 || [llength [$tile_net getBTerms]] != 0} {
      utl::error FLW 73 "scan_out\[$k\] of [$tile getName] must drive the port buffer alone"
    }
    set port_buffer [lindex $port_loads 0]
    lassign [pin_location $port_buffer] x y
    set flops [order_from_end [lindex $parts $k] $x $y]

    $port_buffer disconnect
    set last [thread_chain $block $flops $tile_net]
    $port_buffer connect [gate_chain_end $block $last $chain $x $y]

    lappend shares [llength $flops]
    lappend lengths "$chain:tile+[llength $flops]"
  }
}

# ----------------------------------------------------------------------------
# fclk chain
# ----------------------------------------------------------------------------

# scan_out[32] is tied off in the RTL: its tie cell goes.
set fabric_out [$block findBTerm "scan_out\[32\]"]
set old_net [$fabric_out getNet]
if {$old_net ne "NULL"} {
  $fabric_out disconnect
  remove_unread $block $old_net
}
lassign [port_location $block "scan_out\[32\]"] x y
set flops [order_from_end $units(fclk) $x $y]
set last [thread_chain $block $flops [port_net $block "scan_in\[32\]"]]

# The port was tied off, so it has no buffer yet: the gate drives one.
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "scan_out_buffer_32"]
[$port_buffer findITerm A] connect [gate_chain_end $block $last 32 $x $y]
set port_net [odb::dbNet_create $block "scan_out_port_32"]
[$port_buffer findITerm Y] connect $port_net
$fabric_out connect $port_net
$port_buffer setLocation $x $y
$port_buffer setPlacementStatus PLACED
lappend lengths "32:[llength $flops]"

global_connect

set min_share [tcl::mathfunc::min {*}$shares]
set max_share [tcl::mathfunc::max {*}$shares]
puts "scan stitch: top clk flops per clk chain $min_share to $max_share, fclk chain [llength $flops]"
set report [open [report_file scan_chains.txt] w]
puts $report "chain:top flops"
puts $report [join $lengths \n]
close $report

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# After the stitch, which would take the spare flops, and fixed, so that the
# legalizations of the later stages leave them where they are
source [file join [file dirname [info script]] .. common spares.tcl]
create_spares [stage_env SPARE_PLAN]

# The chain-end gates sit on their port buffers, and the spares on sites
# that placed cells may cover, so the stage ends legal.
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage_timing scan_stitch

# Netlist for the scan shift simulation and the equivalence check, without
# the taps, which have no function
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lappend taps [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $taps] [file rootname [stage_env STAGE_OUT]].v

save_stage
