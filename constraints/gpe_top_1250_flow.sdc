# ============================================================================
# gpe_top_1250_flow.sdc : 1,250 MHz top constraints for synthesis and layout
# ============================================================================

# Units are ps and fF.
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 800  [get_ports clk]
create_clock -name fclk -period 2000 [get_ports fclk]
set_clock_uncertainty -setup 28 [get_clocks {clk fclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk fclk}]

# Every pin of the clock trees, the SRAM and tile clock pins included,
# at every corner
set_max_transition 60 -clock_path [all_clocks]

# The tiles' timing views read hold at the tile inputs a few ps better than
# flat timing through the tiles' netlists does. Paths that end in a tile are
# repaired to 10 ps more, and paths between the top's own registers to the
# specification's 8 ps.
set tile_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == gpe_tile"] -filter "name == clk"]
set_clock_uncertainty -hold 18 $tile_clock_pins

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

# Timing views are written without the input driver, because the model
# would count it into every arc (set GPE_TIMING_VIEWS for that session).
if {![info exists ::env(GPE_TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# clk: input stream, west edge
# ----------------------------------------------------------------------------

set core [at_mean_arrival clk]

set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
# Layout margin: flat timing through the tiles' netlists read the path from
# s_axis_tvalid 9.3 ps worse than the top with the tiles' views (a later mean
# register arrival with the tiles' registers, and the flow's extraction), so
# the layout repairs the stream inputs against 12 ps more than the budget.
set_input_delay {*}$core -max 482 $stream_inputs
set_input_delay {*}$core -min 0   $stream_inputs

set_output_delay {*}$core -max 470 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0   [get_ports s_axis_tready]

# ----------------------------------------------------------------------------
# clk: output stream, east edge
# ----------------------------------------------------------------------------

# Layout margin, as for the stream inputs: flat timing read m_axis_tready to
# the collector's output clock gates 5.5 ps worse than the top with the
# tiles' views, for the same later mean register arrival.
set_input_delay {*}$core -max 392 [get_ports m_axis_tready]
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

# scan_en is left free here, so that shift paths get hold repair and
# scan_en gets its buffer tree. It changes only with the clocks stopped
# low, one shift period before the next rising edge of clk or fclk.
set_input_delay {*}$core -max 2000 [get_ports scan_en]
set_input_delay {*}$core -min 0    [get_ports scan_en]
# Six whole clk cycles to settle at the clk flops. Hold stays on the launching
# edge. Checked by the scan_en assertion of the scan shift simulation
# (make scan-top, make scan-tile).
set_multicycle_path -setup 6 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold  5 -from [get_ports scan_en] -to [get_clocks clk]
# clk and fclk share no period, so a multicycle cannot give the fclk flops
# their time: bound the path to 4000 instead, with no hold relation because
# scan_en changes only with the clocks low. Checked by the same assertion.
set_max_delay 4000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks fclk]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks fclk]
# scan_en reaches the scan outputs only through the chain end gates, and
# every mode holds it constant (0 in func, 1 in shift), so no transfer runs
# from scan_en to scan_out. Sign-off times both modes with scan_en held.
set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]

# Chains 0 to 31 run on clk and chain 32 on fclk. Each chain leaves through
# an AND with scan_en (the scan stitch adds it), so scan_out carries data in
# the shift mode alone.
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

# The chain ends stand in for the shift mode here: shifting at 5000 gives
# them six whole clk cycles. Hold stays on the launching edge. scan_in reaches no
# function while scan_en is low, which the bench run scan_noise checks on
# the final netlists, and the sign-off shift mode times both ends with no
# exception.
set_multicycle_path -setup 6 -from $core_scan_in
set_multicycle_path -hold  5 -from $core_scan_in
# scan_out is gated off in the functional mode, so only the shift mode
# reaches it, timed in sign-off with no exception.
set_multicycle_path -setup 6 -to $core_scan_out
set_multicycle_path -hold  5 -to $core_scan_out
# Shifting at 5000 gives the fclk chain two fclk cycles. Checked as for the
# clk chains.
set_multicycle_path -setup 2 -from $fabric_scan_in
set_multicycle_path -hold  1 -from $fabric_scan_in
# Same reason and check for the fclk chain output.
set_multicycle_path -setup 2 -to $fabric_scan_out
set_multicycle_path -hold  1 -to $fabric_scan_out

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and frst_n are asynchronous and enter their own two-flop reset
# synchronizers, so there is no hold relation. Bound the wire to one period.
set reset_ports [get_ports {rst_n frst_n}]
set_max_delay 800 -ignore_clock_latency -from $reset_ports
# No hold relation for the same reason.
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Crossings between clk and fclk
# ----------------------------------------------------------------------------

# The two clocks are asynchronous. Each crossing enters the first stage of a
# two-flop synchronizer or the held word of a four-phase handshake, whose
# request is synchronized first. Bound each to one clk period so that the
# word is settled before the synchronized request reaches it. Only the data
# pins are bound: scan_en reaches the scan-enable pins from clk's port budget.
set into_core [get_cells -hierarchical {
  *u_pending_sync*stage1*
  *u_config_cdc*u_request_sync*stage1*
  *u_config_cdc*dst_data*
  *u_report_cdc*u_acknowledge_sync*stage1*
}]
set into_core_data [get_pins -of_objects $into_core -filter "name == D"]
set_max_delay 800 -ignore_clock_latency -from [get_clocks fclk] -to $into_core_data
# No hold relation across asynchronous clocks.
set_false_path -hold -from [get_clocks fclk] -to $into_core_data

# Same scheme from clk to fclk.
set into_fabric [get_cells -hierarchical {
  *u_held_sync*stage1*
  *u_busy_sync*stage1*
  *u_report_cdc*u_request_sync*stage1*
  *u_report_cdc*dst_data*
  *u_config_cdc*u_acknowledge_sync*stage1*
}]
set into_fabric_data [get_pins -of_objects $into_fabric -filter "name == D"]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to $into_fabric_data
# No hold relation across asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to $into_fabric_data
