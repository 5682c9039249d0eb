# ============================================================================
# 1_floorplan.tcl : tile outline, rows, tracks, taps and pins
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]

load_netlist gpe_tile

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The die is as tall as the SRAM macros beside it in the top (42 um): 156
# rows, of which the outer two are left as margin for the rails. The width
# was set by the first synthesis at 62% starting utilization (1,232 sites)
# and is frozen since, because the top's floorplan and both speed grades
# share this outline.
set site ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite asap7sc7p5t]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width    [expr {[$site getWidth] / double($dbu)}]
set row_height    [expr {[$site getHeight] / double($dbu)}]
set die_rows      156
set core_rows     [expr {$die_rows - 2}]
set core_sites    1232
set side_margin   [expr {10 * $site_width}]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set core_height [expr {$core_rows * $row_height}]
set core_width  [expr {$core_sites * $site_width}]
set die_width   [expr {$core_width + 2 * $side_margin}]
set die_height  [expr {$die_rows * $row_height}]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $side_margin $row_height [expr {$side_margin + $core_width}] [expr {$row_height + $core_height}]]

puts [format "floorplan: cell area %.1f um2, die %.3f x %.3f um, core %d rows of %d sites, starting utilization %.1f%%" \
  $cell_area $die_width $die_height $core_rows $core_sites [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Tracks and layers
# ----------------------------------------------------------------------------

source [stage_env KIT_TRACKS_TCL]

set_routing_layers -signal M2-M6 -clock M4-M6

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Every cell must lie within 30 um of a tap along both wells.
tapcell \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -tap_prefix     TAP_ \
  -endcap_prefix  ENDCAP_ \
  -distance       20

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary $names]
}

# Bit-ordered groups on one edge each, following the data flow: stream and
# pair SRAM in from the west, results and prefix SRAM out to the east, the
# exchange tree north (from tiles with lower numbers) and south.
set edge_groups {
  left   {in_valid in_pair[*]}
  left   {pair_ce pair_we pair_addr[*]}
  left   {pair_wdata[*]}
  left   {pair_rdata[*]}
  right  {out_valid out_stall out_result[*]}
  right  {prefix_ce prefix_we prefix_addr[*]}
  right  {prefix_wdata[*]}
  right  {prefix_rdata[*]}
  top    {exch_in_l1[*]}
  top    {exch_in_l2[*]}
  top    {exch_in_l3[*]}
  bottom {exch_out[*]}
  bottom {rst_n scan_en tile_id[*]}
}

foreach {edge patterns} $edge_groups {
  set names [port_names $patterns]
  if {[llength $names] == 0} {
    utl::error FLW 1 "no port matches $patterns"
  }
  set_io_pin_constraint -pin_names $names -region $edge:*
  set_io_pin_constraint -group -order -pin_names $names
}

# Clock at the middle of the west edge
place_pin -pin_name clk -layer M4 \
  -location [list 0 [expr {$die_height / 2}]] -force_to_die_boundary

# Scan ports under the quarters of the die, where the chains that run through
# each quarter begin and end.
set chain_count 4
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set quarter [expr {$die_width / $chain_count}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 \
    -location [list [expr {($chain + 0.25) * $quarter}] 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 \
    -location [list [expr {($chain + 0.75) * $quarter}] 0] -force_to_die_boundary
}

# M5 pins on the north and south edges keep clear of the M5 supply straps of
# the grid stage (a VDD and VSS pair every 8.1 um from 2.7 um, 0.312 um
# wide), which run to the die edge. Pins packed right beside a pair left the
# router spacing and short markers that it could not clear. The free stretch
# between two exclusions (6.8 um) still holds a 65-pin exchange group.
set strap_exclusions {}
for {set strap 2.7} {$strap < $die_width} {set strap [expr {$strap + 8.1}]} {
  set begin [format %.3f [expr {max(0.0, $strap - 0.3)}]]
  set end   [format %.3f [expr {min($die_width, $strap + 1.0)}]]
  lappend strap_exclusions -exclude top:$begin-$end -exclude bottom:$begin-$end
}

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks \
  {*}$strap_exclusions

save_stage
