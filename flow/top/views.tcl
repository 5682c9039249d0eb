# ============================================================================
# views.tcl : abstract and timing view of the routed top
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]

set ::clock_tree_built 1
load_stage

# One view a session: the LEF, or the Liberty cell of one corner
set lef_file [stage_env VIEW_LEF]
if {$lef_file ne ""} {
  file mkdir [file dirname $lef_file]
  write_abstract_lef -bloat_occupied_layers $lef_file
}

set lib_file [stage_env VIEW_LIB]
if {$lib_file ne ""} {
  set corner [stage_env VIEW_CORNER]
  file mkdir [file dirname $lib_file]
  read_spef [stage_env VIEW_SPEF]
  write_timing_model -library_name gpe_top_$corner -cell_name gpe_top $lib_file
  puts "views: gpe_top $corner written"
}
