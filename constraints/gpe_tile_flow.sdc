# ============================================================================
# gpe_tile_flow.sdc : tile constraints for synthesis and layout
# ============================================================================

# Units are ps and fF.
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Every pin of the tile's clock tree (buffers, clock gates and register
# clock pins) at every corner
set_max_transition 60 -clock_path [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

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
# Lane and channel ports
# ----------------------------------------------------------------------------

# Every one of these ports meets a top register in the lane or a channel,
# and the top's tree clocks those registers at the tile's register arrival.
# Period 943 less 28 uncertainty leaves 915. The top keeps 600 for its
# clock-to-Q (95 at SS) and up to 505 of repeated route across two lanes,
# so the tile keeps 315 between its port register and the pin.
# Minimum 0: the top register's clock-to-Q at FF (22) covers the error of
# balancing the top tree to this tile's insertion delay. The tile_id
# straps are tied at the top and are timed like these ports.
set outside [at_mean_arrival clk]

set lane_inputs [get_ports {tile_id* in_valid in_pair* out_stall exch_in_l1* exch_in_l2* exch_in_l3*}]
set_input_delay {*}$outside -max 600  $lane_inputs
set_input_delay {*}$outside -min 0    $lane_inputs

# rst_n fans out to the synchronous reset of every flop without a port
# register. The top's reset pipeline ends in a register beside each tile
# (clock-to-Q 95 and up to 155 of route), so the tile keeps 665 for its
# reset tree.
set_input_delay {*}$outside -max 250  [get_ports rst_n]
set_input_delay {*}$outside -min 0    [get_ports rst_n]

set lane_outputs [get_ports {out_valid out_result* exch_out*}]
set_output_delay {*}$outside -max 600  $lane_outputs
set_output_delay {*}$outside -min 0    $lane_outputs

# ----------------------------------------------------------------------------
# SRAM ports
# ----------------------------------------------------------------------------

# The SRAMs abut the west and east edges, and their clock pins run early by
# 80 to 100 at SS and by at least 40 at FF. Their view is typical only:
# clock-to-Q 218, setup and hold 50, all taken 10% worse. Pin to pin wire 5.

# Read data: 218 x 1.1 - 40 + 5 = 205 (early offset least at FF),
# at least 218 x 0.9 - 100 = 96 (early offset largest at SS).
set sram_reads [get_ports {pair_rdata* prefix_rdata*}]
set_input_delay {*}$outside -max 205  $sram_reads
set_input_delay {*}$outside -min 96   $sram_reads

# Address, control and write data: setup 55 + 100 + 5 = 160,
# hold 40 - 55 = -15, so the data must reach the pin 15 after the edge.
set sram_writes [get_ports {pair_ce pair_we pair_addr* pair_wdata* prefix_ce prefix_we prefix_addr* prefix_wdata*}]
set_output_delay {*}$outside -max 160  $sram_writes
set_output_delay {*}$outside -min -15  $sram_writes

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# scan_en is left free here, so that shift paths get hold repair and
# scan_en gets its buffer tree. It takes the budget of the chain ends.
# A chain enters from a top flop or from the top's scan_in port, whose
# shift budget is 2000, plus up to 600 of route across the die.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 2600 $scan_inputs
set_input_delay {*}$outside -min 0    $scan_inputs

# scan_in carries data only while shifting at 5000, five clk cycles, and
# with scan_en low it reaches no function, which is checked by the bench run
# scan_noise on the final netlist. scan_en changes only with the clocks
# stopped low, one shift period before the next rising edge, and has five
# clk cycles to settle, which is checked by the scan_en assertion of the
# scan shift simulation (make scan-tile, make scan-top). Hold stays on the
# launching edge.
set_multicycle_path -setup 5 -from $scan_inputs
set_multicycle_path -hold  4 -from $scan_inputs

# The chain ends stand in for the shift mode here, with five clk cycles.
# Sign-off times them in one clk cycle in the functional mode (600 for the
# top's route, as for the lane outputs) and at 5000 in the shift mode, with
# no exception in either.
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$outside -max 2600 $scan_outputs
set_output_delay {*}$outside -min 0    $scan_outputs
set_multicycle_path -setup 5 -to $scan_outputs
set_multicycle_path -hold  4 -to $scan_outputs
