# ============================================================================
# handoff.tcl : fill, database, netlist and parasitics of a routed tile
# ============================================================================

# Shared by the final stage and the ECO stage, which end the same way.

source [file join [file dirname [info script]] .. common spares.tcl]

# Plain fillers only, of each threshold implant so that a gap takes its
# neighbours' flavour. Decap cells placed after routing can break the
# spacing to wires on M1.
proc fill_rows {} {
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement -verbose
}

proc write_handoff {prefix} {
  set block [ord::get_db_block]
  set stem  [file rootname [stage_env STAGE_OUT]]

  # Database and DEF before extraction, which drops the router's patches
  save_stage

  set physical_cells {}
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type eq "CORE_WELLTAP" || $type eq "CORE_SPACER"} {
      lappend physical_cells [[$inst getMaster] getName]
    }
  }
  write_verilog -remove_cells [lsort -unique $physical_cells] $stem.v

  # The kit has one set of extraction rules, so the three corner files hold
  # the same parasitics. The top reads them by corner name.
  extract_parasitics -ext_model_file [stage_env KIT_RC_RULES]
  foreach corner {SS TT FF} {
    write_spef ${stem}_$corner.spef
  }

  foreach corner {SS FF} {
    read_spef -corner $corner ${stem}_$corner.spef
  }
  report_corner_timing $prefix
  report_clock_skew > [report_file $prefix.skew.rpt]
  foreach corner {SS FF} {
    report_clock_latency -corner $corner > [report_file $prefix.latency_$corner.rpt]
  }
  report_design_area
  report_spares
}
