# ============================================================================
# clock_slew_weak_buffer.tcl : final tile with one clock buffer made weak
# ============================================================================

# Copies STAGE_IN to WEAK_OUT with the clock buffer that drives the most
# register clock pins changed to HB1xp67, the weakest buffer of the kit.
# The wires stay as routed, so the final parasitics still fit the copy.
source [file join [file dirname [info script]] .. .. flow common stage.tcl]

read_timing_libraries
read_db [stage_env STAGE_IN]

set best ""
set best_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set count 0
  foreach iterm [[$output getNet] getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "" && [get_property $pin is_register_clock]} {
      incr count
    }
  }
  if {$count > $best_count || ($count == $best_count && $count > 0 && [$inst getName] < [$best getName])} {
    set best $inst
    set best_count $count
  }
}
if {$best eq "" || $best_count < 8} {
  error "weak buffer: no clock buffer with eight register clock pins found"
}

set weak [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
if {$weak eq "NULL"} {
  error "weak buffer: HB1xp67_ASAP7_75t_L not found"
}
puts "weak buffer: [$best getName] ([[$best getMaster] getName], $best_count register clock pins) made HB1xp67_ASAP7_75t_L"
$best swapMaster $weak
write_db [stage_env WEAK_OUT]
