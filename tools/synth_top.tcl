# ============================================================================
# synth_top.tcl : gatesyn script for gpe_top around its tiles
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs from tools.mk
# ----------------------------------------------------------------------------

set top          $::env(SYNTH_TOP)
set rtl_files    $::env(SYNTH_RTL)
set sdc_file     $::env(SYNTH_SDC)
set sdc_dir      $::env(SYNTH_SDC_DIR)
set cell_libs    $::env(SYNTH_LIBS)
set macro_libs   $::env(SYNTH_MACRO_LIBS)
set out_dir      $::env(SYNTH_OUT)
set thread_count $::env(SYNTH_THREADS)

# Set by flow/top/top.mk: LEFs for sizes and pins, and the hardened blocks
set lef_files    $::env(SYNTH_LEFS)
set black_boxes  $::env(SYNTH_BLACK_BOXES)

file mkdir $out_dir
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first file sets the units (ps, fF). The tile's view, when it exists,
# and the SRAM views come last, as the SRAM files are in ns.
foreach lib $cell_libs {
  read_liberty $lib
}
foreach lib $macro_libs {
  read_liberty $lib
}
foreach lef $lef_files {
  read_lef $lef
}

# Every flop must have an SDFH twin for the scan swap after the floorplan.
# No clock gating is inferred, so the RTL's own wrapper instances are the
# only clock gates.
set_dont_use {
  DFFHQx4_*
  DFFLQ*
  DFFASRHQN*
  DHLx*
  DLLx*
  SDF*
  *xp33_ASAP7*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The tiles are hardened apart: their RTL declares the ports and nothing of
# their body is built here.
set box_options {}
foreach box $black_boxes {
  lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options $rtl_files

# Registers pair by name with the RTL for the equivalence check and the
# sign-off register check, and store their value, never its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_sdc -read_dir $sdc_dir $sdc_file

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -effort medium -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -format end > $out_dir/paths_end.rpt
report_checks -path_count 5 > $out_dir/paths.rpt
report_wns > $out_dir/wns.rpt
report_tns > $out_dir/tns.rpt

write_netlist -flat $out_dir/netlist.v
