# ============================================================================
# gpe_top_func.sdc : top-level constraints, functional mode
# ============================================================================

# Units are ps and fF.
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 943  [get_ports clk]
create_clock -name fclk -period 2000 [get_ports fclk]
set_clock_uncertainty -setup 28 [get_clocks {clk fclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk fclk}]

# Every pin of the clock trees, the SRAM and tile clock pins included,
# at every corner
set_max_transition 60 -clock_path [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds scan_en low, which also frees the clock gates' test enable.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10%.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# clk: input stream, west edge
# ----------------------------------------------------------------------------

set core [at_mean_arrival clk]

set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core -max 470 $stream_inputs
set_input_delay {*}$core -min 0   $stream_inputs

set_output_delay {*}$core -max 470 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0   [get_ports s_axis_tready]

# ----------------------------------------------------------------------------
# clk: output stream, east edge
# ----------------------------------------------------------------------------

set_input_delay {*}$core -max 380 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0   [get_ports m_axis_tready]

set result_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core -max 380 $result_outputs
set_output_delay {*}$core -min 0   $result_outputs

# ----------------------------------------------------------------------------
# fclk: AHB-Lite, north edge
# ----------------------------------------------------------------------------

set fabric [at_mean_arrival fclk]

set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hready hwdata*}]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0    $ahb_inputs

set ahb_outputs [get_ports {hreadyout hresp hrdata* irq}]
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0    $ahb_outputs

# ----------------------------------------------------------------------------
# Scan ports, south edge
# ----------------------------------------------------------------------------

# Chains 0 to 31 run on clk and chain 32 on fclk. Each chain leaves through
# an AND with scan_en, which this mode holds low, so no path reaches
# scan_out here and the shift mode times the chain ends.
set core_in_names  {}
set core_out_names {}
for {set chain 0} {$chain < 32} {incr chain} {
  lappend core_in_names  "scan_in\[$chain\]"
  lappend core_out_names "scan_out\[$chain\]"
}
set core_scan_in    [get_ports $core_in_names]
set core_scan_out   [get_ports $core_out_names]
set fabric_scan_in  [get_ports {scan_in[32]}]
set fabric_scan_out [get_ports {scan_out[32]}]

set_input_delay  {*}$core   -max 2000 $core_scan_in
set_input_delay  {*}$core   -min 0    $core_scan_in
set_output_delay {*}$core   -max 2000 $core_scan_out
set_output_delay {*}$core   -min 0    $core_scan_out
set_input_delay  {*}$fabric -max 2000 $fabric_scan_in
set_input_delay  {*}$fabric -min 0    $fabric_scan_in
set_output_delay {*}$fabric -max 2000 $fabric_scan_out
set_output_delay {*}$fabric -min 0    $fabric_scan_out

# scan_in carries data only while shifting at 5000, which is five clk
# cycles, and the shift mode times it. With scan_en low it reaches no
# function, which is checked by the bench run scan_noise on the final
# netlists of the top and the tile. Hold stays on the launching edge.
set_multicycle_path -setup 5 -from $core_scan_in
set_multicycle_path -hold  4 -from $core_scan_in
# Shifting at 5000 gives the fclk chain two fclk cycles. Checked by the
# bench run scan_noise, as for the clk chains.
set_multicycle_path -setup 2 -from $fabric_scan_in
set_multicycle_path -hold  1 -from $fabric_scan_in

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and frst_n are asynchronous and enter their own two-flop reset
# synchronizers, so there is no hold relation. Bound the wire to one period.
set reset_ports [get_ports {rst_n frst_n}]
set_max_delay 943 -ignore_clock_latency -from $reset_ports
# No hold relation for the same reason.
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Crossings between clk and fclk
# ----------------------------------------------------------------------------

# The two clocks are asynchronous. Each crossing enters the first stage of a
# two-flop synchronizer or the held word of a four-phase handshake, whose
# request is synchronized first. Bound each to one clk period so that the
# word is settled before the synchronized request reaches it.
set into_core [get_cells -hierarchical {
  *u_pending_sync*stage1*
  *u_config_cdc*u_request_sync*stage1*
  *u_config_cdc*dst_data*
  *u_report_cdc*u_acknowledge_sync*stage1*
}]
set_max_delay 943 -ignore_clock_latency -from [get_clocks fclk] -to $into_core
# No hold relation across asynchronous clocks.
set_false_path -hold -from [get_clocks fclk] -to $into_core

# Same scheme from clk to fclk.
set into_fabric [get_cells -hierarchical {
  *u_held_sync*stage1*
  *u_busy_sync*stage1*
  *u_report_cdc*u_request_sync*stage1*
  *u_report_cdc*dst_data*
  *u_config_cdc*u_acknowledge_sync*stage1*
}]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to $into_fabric
# No hold relation across asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to $into_fabric
