# ============================================================================
# 7_detail_place.tcl : legal placement of every cell
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]

load_stage

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Slice registers movable again
# ----------------------------------------------------------------------------

# They are already on legal sites, so legalization moves them only where a
# neighbour needs the room.
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "detail place: $released slice registers released"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose

# New cells join the supplies by the rules of the grid stage
global_connect

estimate_parasitics -placement
report_stage_timing detail_place
report_design_area

save_stage
