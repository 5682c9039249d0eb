# ============================================================================
# vt_swap.tcl : SLVT twins on the cells of failing register paths
# ============================================================================

# Synthesis prices SLVT high and the repair stages keep to LVT and RVT, so at
# 800 ps the multiplier stages are left a few tens of ps short with almost no
# SLVT in the tile. This step moves the logic cells of register-to-register
# paths under a setup margin to their SLVT twins, worst path first, and stops
# at a share of the logic cells counted as scripts/slvt_share.py counts them.
# A twin has the footprint and pins of its master, so placement and routes
# stay as they are. Flops, clock gates and clock buffers keep their flavour,
# and port paths are left to their budgets.

set vt_swap_flavour {_ASAP7_75t_(R|L|SL)$}
set vt_swap_physical {^(FILLER|FILLERxp5|TAPCELL|DECAP)}
set vt_swap_fixed {^(SDF|DFF|DHL|DLL|ICG|BUFx12|BUFx16f)}

# Logic cells and SLVT cells of the block
proc slvt_cell_count {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp $::vt_swap_flavour $master] || [regexp -nocase $::vt_swap_physical $master]} {
      continue
    }
    if {[string match "spare_*" [$inst getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

# Worst setup slack of the paths that start at registers
proc register_path_slack {} {
  set ends [find_timing_paths -path_delay max -from [all_registers -clock_pins] -group_path_count 1]
  if {[llength $ends] == 0} {
    return 0.0
  }
  return [get_property [lindex $ends 0] slack]
}

# Moves cells of register paths with less than margin (ps) of setup slack to
# SLVT while the share stays within limit (percent). On each path the slowest
# stages go first, until their expected gain covers the path's miss: about a
# third of the delay of an RVT cell and a sixth of an LVT one.
proc swap_critical_to_slvt {label margin limit {rounds 30}} {
  set db [ord::get_db]
  lassign [slvt_cell_count] cells slvt
  set room [expr {int(floor($cells * $limit / 100.0)) - $slvt}]
  set before [register_path_slack]
  set swapped 0
  set round 0

  while {$round < $rounds && $room > 0} {
    incr round
    set ends [find_timing_paths -path_delay max -from [all_registers -clock_pins] \
      -group_path_count 300 -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
    set chosen [dict create]
    foreach end $ends {
      if {[catch {get_cells -of_objects [get_property $end endpoint]}]} {
        continue
      }
      set miss [expr {$margin - [get_property $end slack]}]
      set stages {}
      set previous ""
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set delay [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
        set previous $arrival
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] != 1} {
          continue
        }
        set master [get_property $cell ref_name]
        if {[regexp $::vt_swap_fixed $master] || ![regexp {_ASAP7_75t_(R|L)$} $master flavour]} {
          continue
        }
        set gain [expr {$delay * ([string match *_R $master] ? 0.33 : 0.16)}]
        lappend stages [list [get_full_name $cell] $gain [regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_SL]]
      }
      foreach stage [lsort -real -decreasing -index 1 $stages] {
        if {$miss <= 0} {
          break
        }
        lassign $stage name gain twin
        if {![dict exists $chosen $name] && [$db findMaster $twin] ne "NULL"} {
          dict set chosen $name $twin
        }
        set miss [expr {$miss - $gain}]
      }
    }
    if {[dict size $chosen] == 0} {
      break
    }
    foreach name [dict keys $chosen] {
      if {$room <= 0} {
        break
      }
      if {[replace_cell [get_cells $name] [dict get $chosen $name]]} {
        incr swapped
        incr room -1
      }
    }
  }

  lassign [slvt_cell_count] cells slvt
  puts [format "vt swap %s: %d cells to SLVT in %d rounds, register paths %.1f to %.1f ps, SLVT %d of %d cells (%.1f%%, limit %.1f%%)" \
    $label $swapped $round $before [register_path_slack] $slvt $cells [expr {100.0 * $slvt / $cells}] $limit]
}
