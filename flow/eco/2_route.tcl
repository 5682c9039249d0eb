# ============================================================================
# 2_route.tcl : route the touched nets, every other wire held
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]

# Paths come from make: STAGE_IN (the connected DEF), ECO_TOUCHED and
# STAGE_OUT (the DEF with the touched nets routed).

read_lef [stage_env KIT_TECH_LEF]
foreach lef [stage_env KIT_LEFS] {
  read_lef $lef
}
read_def [stage_env STAGE_IN]
set block [ord::get_db_block]

set touched {}
set channel [open [stage_env ECO_TOUCHED] r]
foreach name [split [read $channel] \n] {
  if {$name ne ""} {
    dict set touched $name 1
  }
}
close $channel

# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------

# The router moves neighbouring wires and clock trunks of any net that it
# may route. Every untouched net becomes special here, its wires copied
# into special wires, so that the router sees them as fixed shapes and
# routes the touched nets alone. This session's DEF is only read for the
# touched nets' wiring.
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      set xy [$shape getViaXY]
      if {[$shape isVia] && [$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $special [$shape getTechVia] [lindex $xy 0] [lindex $xy 1] NONE
      } elseif {[$shape isVia]} {
        odb::dbSBox_create $special [$shape getVia] [lindex $xy 0] [lindex $xy 1] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco route: $held nets held, [dict size $touched] nets to route"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -verbose
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc [report_file eco_route_drc.rpt] \
  -droute_end_iter 64 \
  -verbose 1

set violations 0
if {[file exists [report_file eco_route_drc.rpt]]} {
  set channel [open [report_file eco_route_drc.rpt] r]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $channel
}
puts "eco route: $violations violations left"

write_def [stage_env STAGE_OUT]
