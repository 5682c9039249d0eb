# ============================================================================
# gpl_checks.tcl : landing checks after global placement
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]

load_stage

set block [ord::get_db_block]
set failures 0

proc verdict {name problems} {
  if {[llength $problems] == 0} {
    puts "check $name: pass"
    return 0
  }
  puts "check $name: FAIL, [llength $problems]"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  return 1
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

with_output_to_variable setup_text {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
set problems {}
foreach line [split $setup_text "\n"] {
  if {[string trim $line] ne ""} {
    lappend problems [string trim $line]
  }
}
incr failures [verdict constraints $problems]

with_output_to_variable unconstrained_text {
  report_checks -unconstrained -path_delay max -format end -group_path_count 20
}
set problems {}
foreach line [split $unconstrained_text "\n"] {
  if {[string match "*unconstrained*" $line]} {
    lappend problems [string trim $line]
  }
}
incr failures [verdict unconstrained_endpoints $problems]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set die  [$block getDieArea]
set problems {}
set macros {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend problems "[$inst getName] is not placed"
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "macro [$inst getName] lies outside the core"
    }
  }
}
foreach first $macros {
  foreach second $macros {
    if {$first ne $second && [[$first getBBox] overlaps [$second getBBox]]} {
      lappend problems "macros [$first getName] and [$second getName] overlap"
    }
  }
}
incr failures [verdict placement $problems]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
incr failures [verdict supply_pins $problems]

set problems {}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file [report_file gpl_grid_$net.rpt]} message]} {
    lappend problems "$net: $message"
  }
}
incr failures [verdict power_grid $problems]

if {$failures > 0} {
  utl::error FLW 71 "$failures landing checks failed"
}
