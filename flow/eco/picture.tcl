# ============================================================================
# picture.tcl : used spares of the band and their new wires
# ============================================================================

read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Used spares from the map, in one colour
set boxes {}
set channel [open $::env(PICTURE_MAP) r]
foreach line [split [read $channel] \n] {
  if {[regexp {^(spare_[a-z0-9]+_[a-z0-9]+),} $line -> name] && [lsearch -exact $boxes $name] < 0} {
    lappend boxes $name
  }
}
close $channel
set names $boxes
set boxes {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in $::env(PICTURE_DEF)"
  }
  lappend boxes [$inst getBBox]
  select -type Inst -name $name -highlight 0
}

# Nets that the ECO routed, in another
set channel [open $::env(PICTURE_NETS) r]
foreach name [split [string trim [read $channel]] \n] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [string match eco_* $name]} {
    select -type Net -name $name -highlight 1
  }
}
close $channel

# The band, with 8 um all round
set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
set margin [expr {8 * $units}]
set die [$block getDieArea]
set area [list [expr {double(max([$die xMin], $x0 - $margin)) / $units}] \
               [expr {double(max([$die yMin], $y0 - $margin)) / $units}] \
               [expr {double(min([$die xMax], $x1 + $margin)) / $units}] \
               [expr {double(min([$die yMax], $y1 + $margin)) / $units}]]

# Cells and the highlighted wires only
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
lappend options -display_option {Instances/Physical/Welltap false}
lappend options -display_option [list {Instances/Physical/Fill cell} false]
save_image -area $area -resolution 0.02 {*}$options $::env(PICTURE)
exit
