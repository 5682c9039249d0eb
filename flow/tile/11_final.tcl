# ============================================================================
# 11_final.tcl : filler, final database, netlist and parasitics
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] handoff.tcl]

load_stage_corners

fill_rows
write_handoff final
