# ============================================================================
# picture.tcl : image of the top from its DEF
# ============================================================================

read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros, and the wiring layers named in PICTURE_LAYERS if any.
# The other layers, the rails and the taps would hide the cells at this scale.
set shown {}
if {[info exists ::env(PICTURE_LAYERS)]} {
  set shown $::env(PICTURE_LAYERS)
}
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $shown} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
lappend options -display_option {Instances/Physical/Welltap false}
lappend options -display_option {Instances/Physical/Endcap false}
lappend options -display_option [list {Instances/Physical/Fill cell} false]

# Microns per pixel: 0.2 by default, 0.5 for a picture about 800 pixels tall
set resolution 0.2
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(PICTURE)
