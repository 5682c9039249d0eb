# ============================================================================
# 9_global_route.tcl : global route, timing repair and antennas
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_stage_corners
set_repair_cells

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Signals stay on M2 to M6 and reach the cell pins on M1. M6 also holds the
# supply straps, which are the tile's pins, and the top crosses on M7.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M3 0.30
set_global_routing_layer_adjustment M4-M6 0.15

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

global_route \
  -congestion_report_file [report_file global_route.congestion.rpt] \
  -critical_nets_percentage 10

estimate_parasitics -global_routing
report_corner_timing global_route_built

# ----------------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5

# SLVT on the register paths that setup repair left within a margin above
# its own, which the later stages keep because they only repair what misses.
# It runs ahead of hold repair, so that hold is repaired on the final cells.
source [file join [file dirname [info script]] vt_swap.tcl]
swap_critical_to_slvt global_route 15 27

repair_timing -hold -hold_margin 10
restore_slice_sites
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental \
  -congestion_report_file [report_file global_route_repair.congestion.rpt]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's LEF states no antenna rules, so the check is expected to find
# nothing. Jumpers are the only cure, because the kit has no diode cell.
set antenna_violations [check_antennas -report_file [report_file global_route.antenna.rpt]]
puts "antennas after global route: $antenna_violations"
if {$antenna_violations > 0} {
  repair_antennas -jumper_only
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_corner_timing global_route
report_clock_skew > [report_file global_route.skew.rpt]
report_design_area

save_stage
