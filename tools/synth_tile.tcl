# ============================================================================
# synth_tile.tcl : gatesyn script for the gpe_tile partition
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs from tools.mk
# ----------------------------------------------------------------------------

set top          $::env(SYNTH_TOP)
set rtl_files    $::env(SYNTH_RTL)
set sdc_file     $::env(SYNTH_SDC)
set sdc_dir      $::env(SYNTH_SDC_DIR)
set cell_libs    $::env(SYNTH_LIBS)
set macro_libs   [expr {[info exists ::env(SYNTH_MACRO_LIBS)] ? $::env(SYNTH_MACRO_LIBS) : ""}]
set out_dir      $::env(SYNTH_OUT)
set thread_count $::env(SYNTH_THREADS)

file mkdir $out_dir
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first file sets the units (ps, fF); the macros' views come last.
foreach lib $cell_libs {
  read_liberty $lib
}
foreach lib $macro_libs {
  read_liberty $lib
}

# Every flop must have an SDFH twin for the scan swap after the floorplan, so
# only DFFHQN* stays: DFFHQx4 drives Q, DFFLQ* clocks on the falling edge and
# DFFASRHQN* has asynchronous pins. Scan flops come from the swap, and clock
# gates only from the RTL's own wrapper instances.
set_dont_use {
  DFFHQx4_*
  DFFLQ*
  DFFASRHQN*
  DHLx*
  DLLx*
  SDF*
  ICG*
  *xp33_ASAP7*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $top {*}$rtl_files

# Registers pair by name with the RTL for the equivalence check and the
# sign-off register check, and store their value, never its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SLVT twins are priced half again larger, so they are taken only on paths
# that need them. The share is counted after synthesis against its limit.
set_layout_estimate -figures {leak_price 0.5}

read_sdc -read_dir $sdc_dir $sdc_file

# Instantiated clock gates stay, including those whose enable is constant,
# so that the equivalence check pairs them with the RTL's.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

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
