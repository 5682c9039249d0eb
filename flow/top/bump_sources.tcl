# ============================================================================
# bump_sources.tcl : bump feed points on the M9 straps
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]

read_db [stage_env STAGE_IN]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Bump array
# ----------------------------------------------------------------------------

# Each rail has bumps at a 50 um pitch, centred on the die, and the VSS
# array sits half a pitch off the VDD array in both directions. A bump is a
# 16 um pad, and its current enters the M9 straps that run under it.
set bump_pitch 50.0
set pad_size   16.0
set vdd_x0 [expr {($die_width  - $bump_pitch * floor($die_width  / $bump_pitch)) / 2}]
set vdd_y0 [expr {($die_height - $bump_pitch * floor($die_height / $bump_pitch)) / 2}]
set first(VDD) [list $vdd_x0 $vdd_y0]
set first(VSS) [list [expr {$vdd_x0 + $bump_pitch / 2}] [expr {$vdd_y0 + $bump_pitch / 2}]]

# Feed points along each strap: the pad centre and 6 um to either side,
# kept 1 um inside the die.
set along {-6.0 0.0 6.0}
set edge  1.0

proc m9_straps {net_name} {
  set straps {}
  set net [$::block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
                           [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
    }
  }
  return $straps
}

# ----------------------------------------------------------------------------
# Points
# ----------------------------------------------------------------------------

set half [expr {$pad_size / 2}]
foreach net {VDD VSS} {
  set points($net) {}
  set pads($net) 0
  set straps [m9_straps $net]
  lassign $first($net) x0 y0
  for {set x $x0} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $y0} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
      set fed 0
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        set centre [expr {($sx0 + $sx1) / 2}]
        if {$centre < $x - $half || $centre > $x + $half} {
          continue
        }
        foreach offset $along {
          set py [expr {$y + $offset}]
          if {$py < $edge || $py > $die_height - $edge || $py < $sy0 || $py > $sy1} {
            continue
          }
          lappend points($net) [format {["M9", %.3f, %.3f]} $centre $py]
          set fed 1
        }
      }
      if {$fed} {
        incr pads($net)
      } elseif {$y > $half && $y < $die_height - $half && $x > $half && $x < $die_width - $half} {
        utl::error FLW 40 "$net bump at ($x, $y) lies over no M9 strap of its net"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

set out [open [stage_env BUMP_SOURCES] w]
puts $out "# [string repeat = 76]"
puts $out "# bump_sources.toml : feed points of the top's bumps"
puts $out "# [string repeat = 76]"
puts $out ""
puts $out "# Written by flow/top/bump_sources.tcl from the power grid (make top-bump-sources)."
puts $out [format "# Die %.3f x %.3f um, bumps at a %.0f um pitch for each rail, %.0f um pads." \
  $die_width $die_height $bump_pitch $pad_size]
puts $out [format "# VDD: %d pads, %d points. VSS: %d pads, %d points." \
  $pads(VDD) [llength $points(VDD)] $pads(VSS) [llength $points(VSS)]]
puts $out ""
puts $out "\[power\]"
foreach net {VDD VSS} {
  puts $out "sources.$net = \["
  puts $out "  [join $points($net) ",\n  "]"
  puts $out "\]"
}
close $out

puts [format "bump sources: VDD %d pads, %d points; VSS %d pads, %d points" \
  $pads(VDD) [llength $points(VDD)] $pads(VSS) [llength $points(VSS)]]
