# ============================================================================
# flat_timing_wide_uncertainty.sdc : bad input for the flat timing check
# ============================================================================

# The func constraints with 300 ps of setup uncertainty on clk, which no
# path of the design meets; the flat timing check must fail on it.
source constraints/gpe_top_func.sdc
set_clock_uncertainty -setup 300 [get_clocks clk]
