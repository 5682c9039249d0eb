# ============================================================================
# picture.tcl : image of the placed top from its DEF
# ============================================================================

read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros only. Wires, rails and the taps would hide the cells at
# this scale.
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
lappend options -display_option {Instances/Physical/Welltap false}
lappend options -display_option {Instances/Physical/Endcap false}

save_image -resolution 0.2 {*}$options $::env(PICTURE)
