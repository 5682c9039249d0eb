# ============================================================================
# 3_taps.tcl : macro keep-outs, well taps and end caps
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]

load_stage

# Rows are cut back from every tile and SRAM by a keep-out of four sites
# and two rows, which keeps cells off the macro edges and their pins.
# Every cell must lie within 30 um of a tap along both wells.
tapcell \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -tap_prefix     TAP_ \
  -endcap_prefix  ENDCAP_ \
  -distance       20 \
  -halo_width_x   0.216 \
  -halo_width_y   0.54

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    incr taps
  }
}
puts "taps: $taps well taps and end caps, [llength [$block getRows]] row pieces"

save_stage
