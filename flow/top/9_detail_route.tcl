# ============================================================================
# 9_detail_route.tcl : detailed routing on M2 to M7
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. common clock_repair.tcl]
source [file join [file dirname [info script]] clock_split.tcl]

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
# SRAM clock buffers, setup and hold on extracted wires
# ----------------------------------------------------------------------------

# The SRAM clocks were tuned on estimates, and their branches are long, so
# the routed offsets can leave the 80 to 100 ps window. Their first stages
# are sized again on extracted parasitics, within 55 ps of slew, and so are
# the tree's drivers whose nets the routed wires took over 55 ps, which
# leaves a little for the last repairs. Setup and hold were repaired on
# global routes with nothing in hand, so the few ends that the detailed
# wires take below zero are repaired here, setup first. Each round routes
# the nets whose pins changed again, and is repeated until nothing changes.
set block [ord::get_db_block]
set spef  [file rootname [stage_env STAGE_OUT]]_sram.spef
set sram_cells {
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R
  HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
}

# Cells by name with their master and place, nets by name with their pins
proc layout_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# Hold is repaired here to a margin of 8 ps, not to zero, because sign-off's
# own extraction read hold at FF up to 5.3 ps worse than these wires, on
# the stream inputs. Every end under 8 ps is repaired and ends that have it
# get no padding. The margin is in ps, the library's time unit.
set hold_margin 8.0
set routed_hold_buffers 0
for {set round 0} {$round < 4} {incr round} {
  extract_parasitics -ext_model_file [stage_env KIT_RC_RULES]
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  # The port budgets count from the mean clock arrival, which the
  # constraints find when they are read: read them again on these wires.
  reload_constraints
  lassign [layout_snapshot $block] cells_before nets_before
  set sram_branches {}
  foreach inst [$block getInsts] {
    if {[string match sram_clock_* [$inst getName]] || [string match sram_feed_* [$inst getName]]} {
      lappend sram_branches [$inst getName]
    }
  }
  repair_clock_slew 55.0 $sram_branches 0
  split_clock_nets 55.0 $sram_branches
  resize_sram_buffers $block [tiles_by_lane $block] 90.0 $sram_cells 55.0

  set setup_wns [expr {1e12 * [sta::worst_slack_scene [sta::find_scene SS] max]}]
  set hold_wns  [expr {1e12 * [sta::worst_slack_scene [sta::find_scene FF] min]}]
  puts [format "detail route: round %d, setup wns at SS %.1f ps, hold wns at FF %.1f ps" $round $setup_wns $hold_wns]
  if {$setup_wns < 0.0} {
    repair_timing -setup -setup_margin 0 -skip_cell_moves -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
  }
  if {[expr {1e12 * [sta::worst_slack_scene [sta::find_scene FF] min]}] < $hold_margin} {
    set count [llength [$block getInsts]]
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
    incr routed_hold_buffers [expr {[llength [$block getInsts]] - $count}]
  }

  # Cells that are new, resized or moved, and nets whose pins changed
  lassign [layout_snapshot $block] cells_after nets_after
  set changed {}
  dict for {name value} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $value} {
      lappend changed [$block findInst $name]
    }
  }
  set nets {}
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      lappend nets [$block findNet $name]
    }
  }
  if {[llength $changed] == 0 && [llength $nets] == 0} {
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
