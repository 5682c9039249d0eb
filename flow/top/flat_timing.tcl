# ============================================================================
# flat_timing.tcl : timing of the top through every tile's netlist
# ============================================================================

# Run by sta, one mode and one corner a session, as sign-off times them:
# with both corners in one session the fast corner's delays came out a few
# percent off. Paths come from make: CORNER_LIBS_SS and CORNER_LIBS_FF
# (cells and SRAM views, no tile view), TOP_NETLIST, TOP_SPEF_SS and
# TOP_SPEF_FF, TILE_NETLIST, TILE_SPEF_SS and TILE_SPEF_FF, FLAT_MODE (func
# or shift), FLAT_CORNER (SS or FF), FLAT_SDC, FLAT_HOLD_BAR (least hold
# slack in ps) and STAGE_REPORTS.

source [file join [file dirname [info script]] .. common stage.tcl]

set mode     [stage_env FLAT_MODE]
set corner   [stage_env FLAT_CORNER]
set hold_bar [stage_env FLAT_HOLD_BAR]
if {$corner ni {SS FF}} {
  error "flat timing: FLAT_CORNER must be SS or FF, not '$corner'"
}
if {![string is double -strict $hold_bar]} {
  error "flat timing: FLAT_HOLD_BAR must be a number of ps, not '$hold_bar'"
}

foreach name [list TOP_NETLIST TILE_NETLIST TOP_SPEF_$corner TILE_SPEF_$corner FLAT_SDC] {
  set path [stage_env $name]
  if {$path eq "" || ![file readable $path]} {
    error "flat timing: $name ($path) cannot be read"
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

define_corners $corner
foreach lib [stage_env CORNER_LIBS_$corner] {
  read_liberty -corner $corner $lib
}

# The tile's netlist defines gpe_tile, which the top's netlist instantiates
# eight times.
read_verilog [stage_env TILE_NETLIST]
read_verilog [stage_env TOP_NETLIST]
link_design gpe_top

# ----------------------------------------------------------------------------
# Parasitics, each tile's under its instance
# ----------------------------------------------------------------------------

proc file_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# The tile instances, as the top's netlist names them
set tiles {}
foreach {match name} [regexp -all -inline -line {^\s*gpe_tile\s+\\(\S+)} [file_text [stage_env TOP_NETLIST]]] {
  lappend tiles [string map {[ \[ ] \]} $name]
}
if {[llength $tiles] != 8} {
  error "flat timing: expected 8 tiles, found [llength $tiles]"
}

read_spef [stage_env TOP_SPEF_$corner]
foreach tile $tiles {
  read_spef -path $tile [stage_env TILE_SPEF_$corner]
}

# The constraints come after the parasitics, as in sign-off, because the
# port budgets take their reference register from the extracted clock
# arrivals. The routed layouts' clock trees are timed as built.
set ::clock_tree_built 1
read_sdc [stage_env FLAT_SDC]
set_propagated_clock [all_clocks]
report_parasitic_annotation > [report_file flat_${mode}_${corner}_annotation.rpt]

# ----------------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------------

set failed 0
set scene [sta::find_scene $corner]
set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
set line [format "flat %-5s %s: setup wns %8.1f tns %10.1f   hold wns %8.1f tns %10.1f" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
if {$setup_wns < 0} {
  set failed 1
  puts "flat timing $mode $corner: setup slack [format %.1f $setup_wns] ps is negative"
}
if {$hold_wns < $hold_bar} {
  set failed 1
  puts "flat timing $mode $corner: hold slack [format %.1f $hold_wns] ps is under the bar of $hold_bar ps"
}
report_checks -path_delay max -group_path_count 20 -format end \
  > [report_file flat_${mode}_${corner}.setup_end.rpt]
report_checks -path_delay min -group_path_count 20 -format end \
  > [report_file flat_${mode}_${corner}.hold_end.rpt]
report_checks -path_delay min_max -group_path_count 2 -fields {slew cap} \
  > [report_file flat_${mode}_${corner}.paths.rpt]

# Named paths: the stream handshake's ready input and the ends that make
# lists in FLAT_ENDPOINTS (the D pins of an ECO's new registers)
set named [report_file flat_${mode}_${corner}.named.rpt]
report_checks -path_delay max -through [get_ports m_axis_tready] -fields {slew cap} > $named
foreach pin [stage_env FLAT_ENDPOINTS] {
  foreach delay {max min} {
    report_checks -path_delay $delay -to [get_pins $pin] -format end >> $named
  }
}

set channel [open [report_file flat_${mode}_${corner}.txt] w]
puts $channel $line
close $channel
puts $line

if {$failed} {
  puts "flat timing $mode $corner: FAIL"
  exit 1
}
puts "flat timing $mode $corner: PASS"
