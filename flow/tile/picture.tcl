# ============================================================================
# picture.tcl : image of the routed tile from its DEF
# ============================================================================

read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and signal wires. The supply straps and rails would cover the rows.
set options {}
foreach layer {M1 V1} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false}
lappend options -display_option {Nets/Ground false}

save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE)
