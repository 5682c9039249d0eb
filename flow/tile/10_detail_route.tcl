# ============================================================================
# 10_detail_route.tcl : detailed route and its checks
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_stage_corners

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M6 -clock M4-M6

# Signal wires start on M2. Router wires on M1 changed the width of M1
# around the cells' V0 cuts (V0.M1.AUX.3 in the kit's deck).
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M6 \
  -output_drc [report_file detail_route.drc.rpt] \
  -verbose 1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set antenna_violations [check_antennas -report_file [report_file detail_route.antenna.rpt]]
puts "antennas after detailed route: $antenna_violations"

check_placement -verbose

save_stage
