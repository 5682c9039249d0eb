# ============================================================================
# views.tcl : abstract and timing view of the placed tile
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]

load_stage

# One view a session: the LEF, or the Liberty cell of one corner.
set lef_file [stage_env VIEW_LEF]
if {$lef_file ne ""} {
  file mkdir [file dirname $lef_file]
  write_abstract_lef -bloat_occupied_layers $lef_file
}

set lib_file [stage_env VIEW_LIB]
if {$lib_file ne ""} {
  file mkdir [file dirname $lib_file]
  estimate_parasitics -placement
  write_timing_model -library_name gpe_tile_[stage_env VIEW_CORNER] -cell_name gpe_tile $lib_file
}
