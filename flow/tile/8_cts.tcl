# ============================================================================
# 8_cts.tcl : clock tree, then setup and hold repair at SS and FF
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. common clock_repair.tcl]

load_stage_corners
set_repair_cells

# ----------------------------------------------------------------------------
# Scan output buffers
# ----------------------------------------------------------------------------

# The stitch stage ends each chain on a flop's QN straight at its port, after
# the port buffers were placed. A buffer now drives each scan port alone, so
# that no port meets a flop.
foreach port [get_ports scan_out*] {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $port \
    -buffer_name scan_out_buffer -net_name scan_out_net
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The top balances its own registers to this tile's register arrival, so the
# tree is kept short: LVT buffers of large drive on M5 wires, whose resistance
# is less than half of the kit's clock estimate. Skew is bounded because the
# port registers must stay within 30 ps of the mean arrival. A slew of 45 ps
# at SS keeps the clock pins well under the 60 ps limit at TT.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list $clock_buffers \
  -max_skew 20 \
  -max_slew 45 \
  -apply_ndr none

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean register arrival once the tree exists.
set ::clock_tree_built 1
foreach sdc [stage_env STAGE_SDC] {
  read_sdc $sdc
}

estimate_parasitics -placement

# The tree builder aims at the register clock pins alone. Drivers inside
# the tree, and the clock port, whose nets are over 50 ps on estimates are
# sized up or buffered, because the routed wires add a few ps and every pin
# of the tree is held to 60 ps.
repair_clock_slew 50

report_corner_timing cts_built

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Hold is repaired 10 ps past zero at both corners, because the flat timing
# of the top reads hold inside the tile 4 to 6 ps worse than the tile alone.
repair_design
repair_timing -setup -setup_margin 10

# SLVT on the register paths that setup repair left within a margin above
# its own, which the later stages keep because they only repair what misses.
# It runs ahead of hold repair, so that hold is repaired on the final cells.
source [file join [file dirname [info script]] vt_swap.tcl]
swap_critical_to_slvt cts 20 26

repair_timing -hold -hold_margin 10

restore_slice_sites
detailed_placement
check_placement -verbose

global_connect

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_corner_timing cts
report_clock_skew > [report_file cts.skew.rpt]
foreach corner {SS FF} {
  report_clock_latency -corner $corner > [report_file cts.latency_$corner.rpt]
  puts [format "cts: mean register arrival at %s %.1f" $corner [mean_clock_arrival clk $corner]]
}
report_design_area

save_stage
