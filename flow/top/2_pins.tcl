# ============================================================================
# 2_pins.tcl : top ports on the die edges
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]

load_stage

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {[llength $names] == 0} {
    utl::error FLW 20 "no port matches $patterns"
  }
  return [lsort -dictionary $names]
}

proc bits {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# The y range of a lane, from its tile
proc lane_span {lane} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "gpe_tile" && [regexp {\[(\d+)} [$inst getName] -> index]
        && $index == $lane} {
      set box [$inst getBBox]
      return [list [expr {[$box yMin] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
    }
  }
  utl::error FLW 21 "no tile for lane $lane"
}

# ----------------------------------------------------------------------------
# Streams, lane by lane
# ----------------------------------------------------------------------------

# Each tile's (n, d) word enters on the west edge level with its lane, and
# its result leaves on the east edge level with its lane.
for {set lane 0} {$lane < 8} {incr lane} {
  lassign [lane_span $lane] low high
  set in_bits  [bits s_axis_tdata [expr {64 * $lane}] [expr {64 * $lane + 63}]]
  set out_bits [bits m_axis_tdata [expr {32 * $lane}] [expr {32 * $lane + 31}]]
  set_io_pin_constraint -pin_names $in_bits  -region [format "left:%.3f-%.3f" $low $high]
  set_io_pin_constraint -group -order -pin_names $in_bits
  set_io_pin_constraint -pin_names $out_bits -region [format "right:%.3f-%.3f" $low $high]
  set_io_pin_constraint -group -order -pin_names $out_bits
}

# Handshakes at the north end of their edges, level with the north band,
# because the batch control there decides and counts every transfer.
set lanes_top [lindex [lane_span 0] 1]
set control_span [format "%.3f-%.3f" $lanes_top [expr {$die_height - 2}]]
set_io_pin_constraint -pin_names [port_names {s_axis_tvalid s_axis_tready s_axis_tlast}] \
  -region left:$control_span
set_io_pin_constraint -pin_names [port_names {m_axis_tvalid m_axis_tready m_axis_tlast}] \
  -region right:$control_span

# ----------------------------------------------------------------------------
# Clock and reset at the middle of the west edge
# ----------------------------------------------------------------------------

set middle [expr {$die_height / 2}]
place_pin -pin_name clk   -layer M4 -location [list 0 $middle] -force_to_die_boundary
place_pin -pin_name rst_n -layer M4 -location [list 0 [expr {$middle - 1.2}]] -force_to_die_boundary

# ----------------------------------------------------------------------------
# AHB-Lite and the fabric clock on the north edge
# ----------------------------------------------------------------------------

# The register block, the crossings and the control sit in the band below,
# in the middle, where the control is nearest to all lanes.
set ahb_ports [port_names {fclk frst_n hsel haddr* htrans* hwrite hsize* hburst* hprot* hready
                           hwdata* hreadyout hresp hrdata*}]
set centre [expr {$die_width / 2}]
set_io_pin_constraint -pin_names $ahb_ports \
  -region [format "top:%.3f-%.3f" [expr {$centre - 30}] [expr {$centre + 30}]]
set_io_pin_constraint -group -order -pin_names $ahb_ports

# ----------------------------------------------------------------------------
# Scan on the south edge
# ----------------------------------------------------------------------------

set scan_ports [concat [port_names scan_en] [bits scan_in 0 32] [bits scan_out 0 32]]
set_io_pin_constraint -pin_names $scan_ports -region bottom:*
set_io_pin_constraint -group -order -pin_names $scan_ports

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    incr unplaced
  }
}
if {$unplaced} {
  utl::error FLW 22 "$unplaced ports have no pin"
}

save_stage
