# ============================================================================
# 2_power_grid.tcl : tile supply rails, straps and pins
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]

load_stage

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# The M6 straps are the tile's supply pins, which the top joins from M7.
define_pdn_grid -name tile_grid -voltage_domains CORE -pins M6

# Rails on M1 and M2 along the rows, as wide as the cells' own rails
add_pdn_stripe -grid tile_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile_grid -layer M2 -width 0.018 -followpins

# Upright M5 straps every 8.1 um and M6 straps every 5.4 um. With M5 every
# 10.8 um the rails between straps gave 0.54% of static drop at the clock
# root, over the tile's 0.5% share. The floorplan keeps M5 pins clear of
# these straps, so the two stages must agree on pitch and offset.
add_pdn_stripe -grid tile_grid -layer M5 -width 0.12 -spacing 0.072 \
  -pitch 8.1 -offset 2.7 -extend_to_boundary
add_pdn_stripe -grid tile_grid -layer M6 -width 0.288 -spacing 0.096 \
  -pitch 5.4 -offset 1.35 -extend_to_boundary

add_pdn_connect -grid tile_grid -layers {M1 M2}
add_pdn_connect -grid tile_grid -layers {M2 M5}
# pdngen's default via arrays between upper straps break the cut spacing of
# the kit's deck, so the cuts are spread.
add_pdn_connect -grid tile_grid -layers {M5 M6} -cut_pitch 0.078

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net VDD -floorplanning -error_file [report_file power_grid_VDD.rpt]
check_power_grid -net VSS -floorplanning -error_file [report_file power_grid_VSS.rpt]

save_stage
