# ============================================================================
# 3_final.tcl : ECO database, netlist, parasitics and timing
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. top corners.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]

# Paths come from make: STAGE_IN (the spliced DEF), STAGE_OUT (database),
# ECO_MAP (the spare map) and the corner libraries.

define_corners {*}$::corners
foreach corner $::corners {
  foreach lib [stage_env CORNER_LIBS_$corner] {
    read_liberty -corner $corner $lib
  }
}
read_lef [stage_env KIT_TECH_LEF]
foreach lef [stage_env KIT_LEFS] {
  read_lef $lef
}
read_def [stage_env STAGE_IN]
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set out   [file rootname [stage_env STAGE_OUT]]

# ----------------------------------------------------------------------------
# Database and netlist
# ----------------------------------------------------------------------------

write_db $out.odb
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

report_stage_timing eco
corner_summary eco
report_checks -path_delay min -group_path_count 5 -format end > [report_file eco.hold_end.rpt]
report_clock_skew > [report_file eco_skew.rpt]

# Paths into and out of the used spare flops, and the stream handshake
set flops {}
set channel [open [stage_env ECO_MAP] r]
foreach line [split [read $channel] \n] {
  if {[regexp {^(spare_\w+_sdff\d+),} $line -> name]} {
    lappend flops $name
  }
}
close $channel
set report [report_file eco_spare_flops.rpt]
file delete $report
foreach name [lsort -unique $flops] {
  foreach corner $::corners {
    foreach delay {max min} {
      report_checks -scenes $corner -path_delay $delay -to [get_pins $name/D] -fields {slew cap} >> $report
      report_checks -scenes $corner -path_delay $delay -from [get_pins $name/CLK] -fields {slew cap} >> $report
    }
  }
}
report_checks -path_delay max -through [get_ports m_axis_tready] -fields {slew cap} > [report_file eco_tready.rpt]
report_spares
