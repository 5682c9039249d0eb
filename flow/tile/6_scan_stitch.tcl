# ============================================================================
# 6_scan_stitch.tcl : four scan chains stitched by location
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]

load_stage

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flops by place
# ----------------------------------------------------------------------------

# Spare flops are tied and stay off the chains.
set flops {}
foreach inst [$block getInsts] {
  if {[string match "spare_*" [$inst getName]]} {
    continue
  }
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $flops] == 0} {
  utl::error FLW 61 "no scan flops"
}

# Bands of ten rows; inside a band the chain snakes east and west in turn.
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set band_height [expr {10 * $row_height}]

proc snake_order {flops band_height upward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {$y / $band_height}]
    if {!$upward} {
      set band [expr {-$band}]
    }
    set along [expr {($band % 2 == 0) ? $x : -$x}]
    lappend keyed [list $band $along $flop]
  }
  # lsort is stable: sorted along the band first, then by band
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# The die is cut into four quarters of equal flop count from west to east.
# Each chain runs north through the west half of its quarter and back south
# through the east half, so that both ends lie by their pins on the south edge.
set chain_count 4
set by_x [lsort -integer -index 1 $flops]
set total [llength $by_x]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 62 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# A scan output port is tied off in the RTL: its old driver cone goes.
proc remove_unread {block net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unread $block $input
    }
  }
}

proc free_output {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    remove_unread $block $net
  }
}

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last  [expr {($chain + 1) * $total / $chain_count - 1}]
  set quarter [lrange $by_x $first $last]
  set middle [expr {[llength $quarter] / 2}]
  set order [concat \
    [snake_order [lrange $quarter 0 [expr {$middle - 1}]] $band_height 1] \
    [snake_order [lrange $quarter $middle end] $band_height 0]]

  set previous [port_net $block "scan_in\[$chain\]"]
  foreach flop $order {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      utl::error FLW 63 "[$inst getName] drives nothing"
    }
  }

  free_output $block "scan_out\[$chain\]"
  [$block findBTerm "scan_out\[$chain\]"] connect $previous
  lappend lengths [llength $order]
}

# New cells join the supplies by the rules of the grid stage
global_connect

puts "scan stitch: chains of [join $lengths { }] flops"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage_timing scan_stitch

# Netlist for the equivalence check, without the taps, which have no function
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lappend taps [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $taps] [file rootname [stage_env STAGE_OUT]].v

save_stage
