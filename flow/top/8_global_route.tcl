# ============================================================================
# 8_global_route.tcl : global routing and repair on its wires
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_stage_corners 1

set block [ord::get_db_block]

set_dont_use {
  DFFHQx4_*
  DFFLQ*
  DFFASRHQN*
  DHLx*
  DLLx*
  ICG*
  *xp33_ASAP7*
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Signals on M2 to M7, clocks on M4 to M7. The tile abstracts block M1 to
# M6, so nets cross the tiles on M7 alone. M8 and M9 carry the grid.
set_routing_layers -signal M2-M7 -clock M4-M7

# The lower layers give up more of their tracks to pin access and the
# rails, the upper ones to the grid's straps.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set guide_file [file rootname [stage_env STAGE_OUT]].guide
global_route \
  -guide_file $guide_file \
  -congestion_iterations 50 \
  -congestion_report_file [report_file global_route_congestion.rpt] \
  -verbose

estimate_parasitics -global_routing
report_stage_timing global_route_before_repair
corner_summary global_route_before_repair

# ----------------------------------------------------------------------------
# Repair on the routed estimate
# ----------------------------------------------------------------------------

# The SRAM and tile clock buffers keep what the tree stage tuned.
foreach inst [$block getInsts] {
  if {[string match sram_clock_* [$inst getName]] || [string match tile_clock_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 0 -hold_missed_only
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]
detailed_placement
check_placement -verbose
global_route -end_incremental -guide_file $guide_file \
  -congestion_report_file [report_file global_route_congestion_final.rpt]
global_connect

puts "global route: hold repair added $hold_buffers cells"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage_timing global_route
corner_summary global_route
report_checks -path_delay min -group_path_count 5 -format end > [report_file global_route.hold_end.rpt]
report_clock_skew > [report_file global_route_skew.rpt]

save_stage
report_groups global_route
