# ============================================================================
# 4_power_grid.tcl : top supply grid from the cell rails to M9
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]

load_stage

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M9 straps are the block's supply pins.
define_pdn_grid -name top_grid -voltage_domains CORE -pins M9

# Rails on M1 and M2 along the rows, as in the tile
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -followpins

# M5 and M6 straps over the columns, channels and north band. The tiles
# block both layers, so these stop at the tile outlines.
add_pdn_stripe -grid top_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35

# M7 straps cross every tile and join its M6 supply pins.
add_pdn_stripe -grid top_grid -layer M7 -width 0.544 -spacing 0.96 -pitch 10.8 -offset 2.16

# M8 and M9 carry power only. M8 is dense over the whole die, since every
# lane holds two SRAMs.
add_pdn_stripe -grid top_grid -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.35

# The M9 straps stand in pairs of one net 12.5 um apart, centred under each
# column of bumps of that net, so that every 16 um pad covers two straps of
# its own net. The VDD columns are centred on the die as in
# bump_sources.tcl, and the VSS columns lie half a pitch east of them.
set core_x     [expr {[$core xMin] / double($dbu)}]
set die_width  [expr {[[$block getDieArea] xMax] / double($dbu)}]
set bump_pitch 50.0
set vdd_column [expr {($die_width - $bump_pitch * floor($die_width / $bump_pitch)) / 2}]
set m9_width   1.6
foreach {net column} [list VDD $vdd_column VSS [expr {$vdd_column + $bump_pitch / 2}]] {
  foreach side {-6.25 6.25} {
    set offset [expr {fmod($column + $side - $core_x + $bump_pitch, $bump_pitch)}]
    add_pdn_stripe -grid top_grid -layer M9 -width $m9_width -pitch $bump_pitch -offset $offset \
      -nets $net
  }
}

add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M6}
# pdngen's default via arrays between the upper straps break the cut
# spacing of the kit's deck, so their cuts are spread.
add_pdn_connect -grid top_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top_grid -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# The tile's own M6 straps are its supply pins. The top only drops vias on
# them from its M7 straps.
define_pdn_grid -name tile_grid -macro -cells {^gpe_tile$} -grid_over_boundary
add_pdn_connect -grid tile_grid -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The SRAM supply pins are M4 bars across the macro. Dense M5 to M7 over
# each macro carry its 4 to 6 mW, about 10 W/mm2, up to the M8 straps.
define_pdn_grid -name sram_grid -macro -cells {^fakeram} -grid_over_boundary
# The first straps start inside the outline, where the supply bars begin.
add_pdn_stripe -grid sram_grid -layer M5 -width 0.12  -spacing 0.42  -pitch 1.08 -offset 0.3
add_pdn_stripe -grid sram_grid -layer M6 -width 0.288 -spacing 0.25  -pitch 1.08 -offset 0.3
add_pdn_stripe -grid sram_grid -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}
add_pdn_connect -grid sram_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram_grid -layers {M7 M8} -cut_pitch 0.078

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net VDD -floorplanning -error_file [report_file power_grid_VDD.rpt]
check_power_grid -net VSS -floorplanning -error_file [report_file power_grid_VSS.rpt]

save_stage
