# ============================================================================
# spare_picture.tcl : one spare group and its neighbours
# ============================================================================

read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The group's cells, highlighted
set prefix "spare_$::env(PICTURE_GROUP)_"
set boxes {}
foreach inst [$block getInsts] {
  if {[string match "${prefix}*" [$inst getName]]} {
    lappend boxes [$inst getBBox]
    select -type Inst -name [$inst getName] -highlight 0
  }
}
if {[llength $boxes] == 0} {
  error "no cell ${prefix}* in $::env(PICTURE_DEF)"
}

# The area around them, with 4 um all round
set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
set margin [expr {4 * $units}]
set die [$block getDieArea]
set area [list [expr {double(max([$die xMin], $x0 - $margin)) / $units}] \
               [expr {double(max([$die yMin], $y0 - $margin)) / $units}] \
               [expr {double(min([$die xMax], $x1 + $margin)) / $units}] \
               [expr {double(min([$die yMax], $y1 + $margin)) / $units}]]

# Cells only
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
lappend options -display_option {Instances/Physical/Welltap false}
lappend options -display_option [list {Instances/Physical/Fill cell} false]
save_image -area $area -resolution 0.01 {*}$options $::env(PICTURE)
exit
