# ============================================================================
# 10_final.tcl : fill, final database, netlist, parasitics and timing
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]

load_stage_corners 1

set block [ord::get_db_block]
set out   [file rootname [stage_env STAGE_OUT]]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only, of every threshold beside which cells stand: decap
# cells placed after routing can break spacing to the wires.
filler_placement {
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
save_stage

set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $out.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so the three corners' files hold
# the same resistance and capacitance.
extract_parasitics -ext_model_file [stage_env KIT_RC_RULES]
foreach corner {SS TT FF} {
  write_spef ${out}_$corner.spef
}
foreach corner $::corners {
  read_spef -corner $corner ${out}_$corner.spef
}
reload_constraints

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set tiles [tiles_by_lane $block]
set srams {}
dict for {lane tile} $tiles {
  foreach sram [lane_srams $block $tile] {
    lappend srams [list $lane $sram]
  }
}
report_sram_offsets $srams $tiles final_sram_offsets.txt
report_balance $tiles final_balance.txt
report_clock_skew > [report_file final_skew.rpt]

report_stage_timing final
corner_summary final
report_checks -path_delay min -group_path_count 5 -format end > [report_file final.hold_end.rpt]
report_design_area
report_spares
report_groups final
