# ============================================================================
# stage.tcl : loading and saving of one layout stage
# ============================================================================

# Paths come from make: KIT_TECH_LEF, KIT_LEFS, KIT_LIBS, KIT_RC_TCL,
# STAGE_SDC, STAGE_IN (netlist or database), STAGE_OUT (database) and
# STAGE_REPORTS (folder).

proc stage_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc read_timing_libraries {} {
  foreach lib [stage_env KIT_LIBS] {
    read_liberty $lib
  }
}

# Floorplan only: technology, cells and the synthesized netlist
proc load_netlist {top} {
  read_lef [stage_env KIT_TECH_LEF]
  foreach lef [stage_env KIT_LEFS] {
    read_lef $lef
  }
  read_timing_libraries
  read_verilog [stage_env STAGE_IN]
  link_design $top
  load_constraints
}

# Every later stage: the database of the stage before
proc load_stage {} {
  read_timing_libraries
  read_db [stage_env STAGE_IN]
  load_constraints
}

proc load_constraints {} {
  foreach sdc [stage_env STAGE_SDC] {
    read_sdc $sdc
  }
  source [stage_env KIT_RC_TCL]
}

proc save_stage {{with_def 1}} {
  set out [stage_env STAGE_OUT]
  file mkdir [file dirname $out]
  write_db $out
  if {$with_def} {
    write_def [file rootname $out].def
  }
}

proc report_file {name} {
  set folder [stage_env STAGE_REPORTS]
  file mkdir $folder
  return [file join $folder $name]
}

# Setup timing summary at the end of a stage
proc report_stage_timing {prefix} {
  report_worst_slack -max > [report_file $prefix.wns.rpt]
  report_tns > [report_file $prefix.tns.rpt]
  report_checks -path_delay max -group_path_count 10 -format summary \
    > [report_file $prefix.paths_end.rpt]
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} \
    > [report_file $prefix.paths.rpt]
  puts "timing $prefix: wns [format %.1f [sta::worst_slack -max]] tns [format %.1f [sta::total_negative_slack -max]]"
}
