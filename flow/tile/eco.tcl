# ============================================================================
# eco.tcl : timing and slew repair on the routed tile
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] handoff.tcl]

load_stage_corners
set_repair_cells

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics of the sign-off run
# ----------------------------------------------------------------------------

# The repair judges the layout by the sign-off extraction of each corner, so
# that it mends what sign-off saw.
foreach corner {SS FF} {
  read_spef -corner $corner [file join [stage_env ECO_PARASITICS] $corner.spef]
}
report_corner_timing eco_start

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Cells as they stand, to find the nets that the edits touch
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10

# Only new and resized cells move: the others are locked around legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Wires of every net on a new, resized or moved cell are routed anew.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed anew"

global_route -end_incremental

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M6 \
  -output_drc [report_file eco.drc.rpt] \
  -verbose 1

set antenna_violations [check_antennas -report_file [report_file eco.antenna.rpt]]
puts "antennas after the ECO route: $antenna_violations"

fill_rows
write_handoff eco
