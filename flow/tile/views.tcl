# ============================================================================
# views.tcl : abstract and timing view of the routed tile
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]

# The tile is routed, so the port budgets count from the mean register
# arrival of its tree.
set ::clock_tree_built 1
load_stage

# One view a session: the LEF, or the Liberty cell of one corner.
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
  write_timing_model -library_name gpe_tile_$corner -cell_name gpe_tile $lib_file

  # The top balances its registers to the tile's clock pin plus this mean
  # arrival, which has no input driver in it.
  set insertion [mean_clock_arrival clk]
  with_output_to_variable latency { report_clock_latency }
  set channel [open [report_file clock_insertion_$corner.txt] w]
  puts $channel [format "corner %s mean_register_arrival_ps %.1f" $corner $insertion]
  puts -nonewline $channel $latency
  close $channel
  puts [format "views: %s mean register arrival %.1f ps" $corner $insertion]
}
