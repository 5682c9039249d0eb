# ============================================================================
# 1_floorplan.tcl : top outline, lanes, macros and scan flops
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]

load_netlist gpe_top

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Rounds up to a multiple of step, in um
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# ----------------------------------------------------------------------------
# Macros by master
# ----------------------------------------------------------------------------

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# The lane of a tile is the first index in its name (u_lane[3].u_tile).
proc lane_index {inst} {
  if {![regexp {\[(\d+)} [$inst getName] -> index]} {
    utl::error FLW 10 "no lane index in [$inst getName]"
  }
  return $index
}

# The SRAM that a tile pin drives, found through the net
proc sram_on_pin {tile pin_name sram_master} {
  set net [[$tile findITerm $pin_name] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $sram_master} {
      return $inst
    }
  }
  return ""
}

set tile_master   gpe_tile
set pair_master   fakeram_256x64
set prefix_master fakeram7_256x32

set tiles {}
foreach inst [instances_of $tile_master] {
  lappend tiles [list [lane_index $inst] $inst]
}
set tiles [lsort -integer -index 0 $tiles]
set lane_count [llength $tiles]
if {$lane_count != 8} {
  utl::error FLW 11 "expected 8 instances of $tile_master, found $lane_count"
}

set lanes {}
foreach entry $tiles {
  lassign $entry lane tile
  set pair   [sram_on_pin $tile {pair_addr[0]} $pair_master]
  set prefix [sram_on_pin $tile {prefix_addr[0]} $prefix_master]
  if {$pair eq "" || $prefix eq ""} {
    utl::error FLW 12 "lane $lane: no SRAM on the address pins of [$tile getName]"
  }
  lappend lanes [list $lane $tile $pair $prefix]
  puts [format "lane %d: %s, %s, %s" $lane [$tile getName] [$pair getName] [$prefix getName]]
}

# ----------------------------------------------------------------------------
# Lane and die sizes
# ----------------------------------------------------------------------------

set site ""
foreach lib [$db getLibs] {
  set found [$lib findSite asap7sc7p5t]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

proc master_size {name} {
  set master [$::db findMaster $name]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}
lassign [master_size $tile_master]   tile_width   tile_height
lassign [master_size $pair_master]   pair_width   pair_height
lassign [master_size $prefix_master] prefix_width prefix_height

# Macro corners sit on the site grid and on the M4 and M5 tracks (48 nm),
# so that the tile and SRAM pins stay on the top's tracks.
set x_grid 0.432
set y_grid 0.048

# Widths from west to east. The feeder and collector columns hold the
# stream registers of each lane, and the gaps beside the SRAMs hold the
# wires between SRAM and tile pins and the hold buffers of the SRAM inputs.
set core_margin_x     [expr {20 * $site_width}]
set core_margin_y     [expr {4 * $row_height}]
set feeder_width      10.0
set sram_gap          4.0
set collector_width   8.0

# Heights from south to north. A lane is as tall as its tallest macro.
set lane_height       [snap_up [expr {max($tile_height, $pair_height, $prefix_height)}] $y_grid]
set channel_planned   6.0
set lane_pitch        [snap [expr {$lane_height + $channel_planned}] $y_grid]
set channel           [expr {$lane_pitch - $lane_height}]
if {$channel > 10.0} {
  utl::error FLW 15 "channels of $channel um exceed 10 um"
}
set south_margin      [snap $channel_planned $y_grid]
set north_band        15.0

set pair_x   [snap_up [expr {$core_margin_x + $feeder_width}] $x_grid]
set tile_x   [snap_up [expr {$pair_x + $pair_width + $sram_gap}] $x_grid]
set prefix_x [snap_up [expr {$tile_x + $tile_width + $sram_gap}] $x_grid]
set die_width [snap_up [expr {$prefix_x + $prefix_width + $collector_width + $core_margin_x}] $x_grid]

set lane_base   [snap_up [expr {$core_margin_y + $south_margin}] $y_grid]
set lanes_top   [expr {$lane_base + ($lane_count - 1) * $lane_pitch + $lane_height}]
set die_height  [snap_up [expr {$lanes_top + $north_band + $core_margin_y}] [expr {$row_height}]]

set core_rows   [expr {int(floor(($die_height - 2 * $core_margin_y) / $row_height + 1e-9))}]
set core_sites  [expr {int(floor(($die_width - 2 * $core_margin_x) / $site_width + 1e-9))}]
set core_top    [expr {$core_margin_y + $core_rows * $row_height}]
set core_right  [expr {$core_margin_x + $core_sites * $site_width}]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y $core_right $core_top]

source [stage_env KIT_TRACKS_TCL]

# Signals route on M2 to M7 and cross the tiles on M7 alone; M8 and M9
# carry power only.
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Lanes, tile 0 in the north
# ----------------------------------------------------------------------------

# The pair SRAM is mirrored so that its pins face east, onto the tile's
# west edge. The prefix SRAM keeps its pins on the west, facing the tile's
# east edge.
foreach entry $lanes {
  lassign $entry lane tile pair prefix
  set y [expr {$lane_base + ($lane_count - 1 - $lane) * $lane_pitch}]
  place_macro -macro_name [$pair getName]   -location [list $pair_x $y]   -orientation MY
  place_macro -macro_name [$tile getName]   -location [list $tile_x $y]   -orientation R0
  place_macro -macro_name [$prefix getName] -location [list $prefix_x $y] -orientation R0
}

# Every macro stays where its lane puts it, on the manufacturing grid.
set manufacturing_grid [[$db getTech] getManufacturingGrid]
foreach entry $lanes {
  foreach inst [lrange $entry 1 end] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] % $manufacturing_grid || [$box yMin] % $manufacturing_grid} {
      utl::error FLW 13 "[$inst getName] is off the manufacturing grid"
    }
  }
}

# Every signal pin of a macro on M4 or M5 must lie on a track of its layer.
foreach layer_name {M4 M5} {
  set layer [[$db getTech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set on_track [dict create]
  foreach coordinate [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}] {
    dict set on_track $coordinate 1
  }
  set off_track 0
  foreach entry $lanes {
    foreach inst [lrange $entry 1 end] {
      set origin [$inst getTransform]
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $layer} {
              continue
            }
            set rect [$box getBox]
            $origin apply $rect
            set centre [expr {$horizontal ? ([$rect yMin] + [$rect yMax]) / 2 : ([$rect xMin] + [$rect xMax]) / 2}]
            if {![dict exists $on_track $centre]} {
              incr off_track
            }
          }
        }
      }
    }
  }
  puts "pins off the $layer_name tracks: $off_track"
  if {$off_track} {
    utl::error FLW 14 "$off_track macro pins lie off the $layer_name tracks"
  }
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Every own flop of the top becomes the SDFH twin of its drive and threshold
# under the same name: D, CLK and QN keep their nets, SE joins scan_en, and
# SI stays open until the chains are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swaps {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $cell -> drive threshold]} {
    set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_$threshold"]
    if {$twin eq "NULL"} {
      utl::error FLW 16 "no scan twin for $cell"
    }
    lappend swaps [list $inst $twin]
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $cell]} {
    utl::error FLW 17 "[$inst getName] is a $cell, which has no scan twin"
  }
}

foreach swap $swaps {
  lassign $swap inst twin
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}
puts "scan swap: [llength $swaps] flops"

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines {}
lappend lines [format "die          %.3f x %.3f um" $die_width $die_height]
lappend lines [format "core         %.3f x %.3f um at (%.3f, %.3f)" \
  [expr {$core_right - $core_margin_x}] [expr {$core_top - $core_margin_y}] $core_margin_x $core_margin_y]
lappend lines [format "lane         %.3f um tall, pitch %.3f um" $lane_height $lane_pitch]
lappend lines [format "channel      %.3f um" $channel]
lappend lines [format "south margin %.3f um" [expr {$lane_base - $core_margin_y}]]
lappend lines [format "north band   %.3f um" [expr {$core_top - $lanes_top}]]
lappend lines [format "scan flops   %d" [llength $swaps]]
lappend lines [format "columns      feeder %.3f, pair gap %.3f, prefix gap %.3f, collector %.3f um" \
  [expr {$pair_x - $core_margin_x}] [expr {$tile_x - $pair_x - $pair_width}] \
  [expr {$prefix_x - $tile_x - $tile_width}] [expr {$core_right - $prefix_x - $prefix_width}]]
foreach entry $lanes {
  foreach inst [lrange $entry 1 end] {
    set box [$inst getBBox]
    lappend lines [format "%-32s %-16s %-3s (%.3f, %.3f) - (%.3f, %.3f)" [$inst getName] \
      [[$inst getMaster] getName] [$inst getOrient] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set report [open [report_file floorplan.txt] w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

save_stage
