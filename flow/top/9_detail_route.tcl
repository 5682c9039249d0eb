# ============================================================================
# 9_detail_route.tcl : detailed routing on M2 to M7
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_stage_corners 1

set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The guides come with the database of the global route.
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc [report_file detail_route_drc.rpt] \
  -droute_end_iter 64 \
  -verbose 1

# ----------------------------------------------------------------------------
# SRAM clock buffers and hold on extracted wires
# ----------------------------------------------------------------------------

# The SRAM clocks were tuned on estimates, and their branches are long, so
# the routed offsets can leave the 80 to 100 ps window. The buffers are
# sized again on extracted parasitics. Hold was repaired on global routes
# with nothing in hand, so the few ends that the detailed wires take below
# zero get hold buffers here. Each round routes the touched nets again and
# is repeated until nothing changes.
set block [ord::get_db_block]
set spef  [file rootname [stage_env STAGE_OUT]]_sram.spef
set sram_cells {
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L
}
set routed_hold_buffers 0
for {set round 0} {$round < 4} {incr round} {
  extract_parasitics -ext_model_file [stage_env KIT_RC_RULES]
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  set changed [resize_sram_buffers $block [tiles_by_lane $block] 90.0 $sram_cells]

  # Hold misses on the extracted wires
  set hold_wns [expr {1e12 * [sta::worst_slack_scene [sta::find_scene FF] min]}]
  puts [format "detail route: round %d, hold wns at FF %.1f ps" $round $hold_wns]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  if {$hold_wns < 0.0} {
    repair_timing -hold -hold_margin 0 -hold_missed_only -skip_cell_moves
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend changed $inst
      incr routed_hold_buffers
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  if {[llength $changed] == 0} {
    break
  }

  # Only the changed cells move in legalization.
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      lappend nets [$iterm getNet]
    }
  }
  foreach net [lsort -unique $nets] {
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc [report_file detail_route_drc.rpt] \
    -verbose 1
}
puts "detail route: $routed_hold_buffers hold buffers on extracted wires"
file delete $spef

# Extraction drops the router's patches, so the route is checked and
# mended once more.
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc [report_file detail_route_drc.rpt] \
  -verbose 1

global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set violations 0
if {[file exists [report_file detail_route_drc.rpt]]} {
  set channel [open [report_file detail_route_drc.rpt] r]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $channel
}
puts "detail route: $violations violations left"

save_stage
