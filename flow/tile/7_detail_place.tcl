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
# Spare cells
# ----------------------------------------------------------------------------

# Fixed before legalization, so that no later legalization moves them
source [file join [file dirname [info script]] .. common spares.tcl]
create_spares [stage_env SPARE_PLAN]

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

# ----------------------------------------------------------------------------
# SLVT on critical register paths
# ----------------------------------------------------------------------------

# The margin leaves room for the skew and wires to come, and the share
# leaves room for the later stages within the 28% limit.
source [file join [file dirname [info script]] vt_swap.tcl]
swap_critical_to_slvt detail_place 20 24

report_stage_timing detail_place
report_design_area

save_stage
