# ============================================================================
# 5_global_place.tcl : port buffers and timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]

load_stage

# ----------------------------------------------------------------------------
# Cells for repair
# ----------------------------------------------------------------------------

# The top reads LVT and RVT alone. Flops stay swappable for scan and the
# weakest drives stay out of the rows.
set_dont_use {
  DFFHQx4_*
  DFFLQ*
  DFFASRHQN*
  DHLx*
  DLLx*
  ICG*
  *xp33_ASAP7*
}

set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

buffer_ports

# Stream data is held for no time after the mean clock arrival, but its port
# registers capture with 8 ps of uncertainty, their hold time and 5% late
# on a clock path of about 200 ps at FF. That takes about 40 ps from port to
# register, so each stream data port gets a delay cell as its buffer rather
# than a fast buffer followed by hold buffers.
set block [ord::get_db_block]
set stream_delay_cells 0
foreach bterm [$block getBTerms] {
  if {![string match {s_axis_tdata*} [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      replace_cell [get_cells [[$iterm getInst] getName]] HB3xp67_ASAP7_75t_R
      incr stream_delay_cells
    }
  }
}
puts "global place: $stream_delay_cells stream port buffers made delay cells"

global_placement -timing_driven -density 0.65

estimate_parasitics -placement
repair_design

# Repair drops its buffers along the nets, some over the tiles, so the
# cells are legalized into the rows.
detailed_placement
check_placement -verbose

# Port and repair buffers join the supply nets, and the grid then reaches
# every placed cell.
global_connect
check_power_grid -net VDD -error_file [report_file global_place_grid_VDD.rpt]
check_power_grid -net VSS -error_file [report_file global_place_grid_VSS.rpt]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_stage_timing global_place
report_design_area

set dbu   [$block getDefUnits]
set cell_area  0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set free_area [expr {$core_area - $macro_area}]
set lines {}
lappend lines [format "core area      %10.1f um2" $core_area]
lappend lines [format "macro area     %10.1f um2" $macro_area]
lappend lines [format "cells          %10d (taps included)" $cells]
lappend lines [format "cell area      %10.1f um2" $cell_area]
lappend lines [format "utilization    %10.1f %% outside the macros" [expr {100 * $cell_area / $free_area}]]
lappend lines [format "utilization    %10.1f %% of the core, macros included" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]
set report [open [report_file global_place_area.txt] w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

save_stage
