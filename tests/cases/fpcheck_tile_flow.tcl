# ============================================================================
# fpcheck_tile_flow.tcl : tile flow settings for the floorplan check self-test
# ============================================================================

set_routing_layers -signal M2-M6 -clock M4-M6

global_placement -timing_driven -density 0.72
