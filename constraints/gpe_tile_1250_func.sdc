# ============================================================================
# gpe_tile_1250_func.sdc : 1,250 MHz tile constraints, functional mode
# ============================================================================

# Units are ps and fF.
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Every pin of the tile's clock tree (buffers, clock gates and register
# clock pins) at every corner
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

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Lane and channel ports
# ----------------------------------------------------------------------------

# Every one of these ports meets a top register in the lane or a channel,
# and the top's tree clocks those registers at the tile's register arrival.
# Period 800 less 28 uncertainty leaves 772. The routed 1,060 MHz layouts
# show the top using up to 336 of it on an input (out_stall to tile 7) and
# the tile needing up to 253 (in_valid into its clock gate). The top keeps
# 460 and the tile 312, which leaves both sides room for their own repair.
# Two top paths take longer after a tile output (exch_out of tile 7 to the
# carry register, out_valid of tile 0 to the control block); the top's own
# timing, which reads the tile's view, and flat timing hold them.
# Minimum 0: the top register's clock-to-Q at FF (22) covers the error of
# balancing the top tree to this tile's insertion delay. The tile_id
# straps are tied at the top and are timed like these ports.
set outside [at_mean_arrival clk]

set lane_inputs [get_ports {tile_id* in_valid in_pair* out_stall exch_in_l1* exch_in_l2* exch_in_l3*}]
set_input_delay {*}$outside -max 460  $lane_inputs
set_input_delay {*}$outside -min 0    $lane_inputs

# rst_n fans out to the synchronous reset of every flop without a port
# register. The top's reset pipeline ends in a register beside each tile
# (clock-to-Q 95 and up to 155 of route), so the tile keeps 522 for its
# reset tree.
set_input_delay {*}$outside -max 250  [get_ports rst_n]
set_input_delay {*}$outside -min 0    [get_ports rst_n]

set lane_outputs [get_ports {out_valid out_result* exch_out*}]
set_output_delay {*}$outside -max 460  $lane_outputs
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

# A chain enters from a top flop or from the top's scan_in port, whose
# shift budget is 2000, plus up to 600 of route across the die.
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$outside -max 2600 $scan_inputs
set_input_delay {*}$outside -min 0    $scan_inputs

# scan_in carries data only while shifting at 5000, six whole clk cycles, and the
# shift mode times it. With scan_en low it reaches no function, which is
# checked by the bench run scan_noise on the final netlist. Hold stays on
# the launching edge.
set_multicycle_path -setup 6 -from $scan_inputs
set_multicycle_path -hold  5 -from $scan_inputs

# Every chain leaves into the scan input of a top flop, which the top's
# stitch places after the tile. The top keeps 460 for the route and that
# flop's setup, as for the lane outputs, so the chain ends need no exception.
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$outside -max 460  $scan_outputs
set_output_delay {*}$outside -min 0    $scan_outputs
