# ============================================================================
# fpcheck_top_flow.tcl : top flow settings for the floorplan check self-test
# ============================================================================

set_routing_layers -signal M2-M7 -clock M4-M7

tapcell \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -distance       20 \
  -halo_width_x   0.216 \
  -halo_width_y   0.54

global_placement -timing_driven -density 0.65
