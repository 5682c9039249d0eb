# ============================================================================
# 5_global_place.tcl : port buffers and timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]

load_stage

# ----------------------------------------------------------------------------
# Cells for repair
# ----------------------------------------------------------------------------

# Repair keeps to LVT and RVT, so that the SLVT share stays as synthesis left
# it. Flops stay swappable and the weakest drives stay out of the rows.
set_dont_use {
  *_ASAP7_75t_SL
  DFFHQx4_*
  DFFLQ*
  DFFASRHQN*
  DHLx*
  DLLx*
  ICG*
  *xp33_ASAP7*
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

buffer_ports

# Slice registers are FIRM from the slice stage and stay where they are.
# The scan swap and port buffers take the starting 62% to about 72%, and
# a target of 0.76 leaves the placer some room above that.
global_placement -timing_driven -density 0.76

estimate_parasitics -placement
repair_design

# New cells join the supplies by the rules of the grid stage
global_connect

report_stage_timing global_place
report_design_area

save_stage
