# ============================================================================
# 7_clock_tree.tcl : clock trees, early SRAM clocks and timing repair
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. common clock_repair.tcl]

load_stage_corners

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set_dont_use {
  DFFHQx4_*
  DFFLQ*
  DFFASRHQN*
  DHLx*
  DLLx*
  ICG*
  *xp33_ASAP7*
}
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M5 to M7 and M5 has 19, so the tree is built for M5.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on the tiles' macro tree, clocked
# well before the tile registers. They are taken off here and hung on the
# finished tree at a fixed offset below.
set tiles [tiles_by_lane $block]
set srams {}
dict for {lane tile} $tiles {
  foreach sram [lane_srams $block $tile] {
    set clock_pin [$sram findITerm clk]
    set clock_net [$clock_pin getNet]
    if {$clock_net eq "NULL"} {
      utl::error FLW 83 "[$sram getName] has no clock"
    }
    $clock_pin disconnect
    lappend srams [list $lane $sram]
  }
}
puts "clock tree: [llength $srams] SRAM clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The tile clock pins are sinks with the tile's insertion delay from its
# timing view, so the top's registers are balanced to the tile registers.
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 25

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree builder aims at the register clock pins alone. Drivers inside
# the tree, and the clock ports, whose nets are over 50 ps on estimates are
# sized up or buffered, because the routed wires add a few ps and every pin
# of the tree is held to 60 ps.
repair_clock_slew 50

# ----------------------------------------------------------------------------
# Tile clocks
# ----------------------------------------------------------------------------

# The tree lands the tile registers 10 to 15 ps ahead of the top's own
# registers, inside its skew bound. Hold from a tile into the top, and port
# hold in flat timing, whose mean arrival counts the tile registers too,
# lose that much. Each tile clock pin that is early gets a buffer of its
# own, sized and placed so that its registers meet the mean of the top's
# registers at SS.
set tile_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# A tile whose registers stand off the aim by more than 3 ps is sized
# again, or given a buffer when it is early and has none.
proc tune_tile_clocks {block tiles} {
  set dbu [$block getDefUnits]
  set aim [mean_clock_arrival clk SS]
  set errors {}
  dict for {lane tile} $tiles {
    set error [expr {[tile_register_arrival $tile SS] - $aim}]
    set buffer [pin_driver $tile clk]
    if {$buffer ne "" && ![string match tile_clock_* [$buffer getName]]} {
      set buffer ""
    }
    if {abs($error) <= 3.0 || ($buffer eq "" && $error > 0.0)} {
      lappend errors [format %.1f $error]
      continue
    }
    if {$buffer eq ""} {
      set clock_pin [$tile findITerm clk]
      set box [$clock_pin getBBox]
      set at_pin [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      set name "tile_clock_[string map {\\ "" [ "" ] "" . _} [$tile getName]]"
      set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list [sta_pin $tile clk]] \
        -buffer_name $name -net_name ${name}_net -location $at_pin]
      set buffer [$block findInst [get_full_name $buffer]]
    }
    unset_dont_touch [get_cells [$buffer getName]]
    set best ""
    foreach cell $::tile_cells {
      replace_cell [get_cells [$buffer getName]] $cell
      estimate_parasitics -placement
      set error [expr {[tile_register_arrival $tile SS] - $aim}]
      if {$best eq "" || abs($error) < abs([lindex $best 1])} {
        set best [list $cell $error]
      }
    }
    replace_cell [get_cells [$buffer getName]] [lindex $best 0]
    set_dont_touch [get_cells [$buffer getName]]
    lappend errors [format %.1f [lindex $best 1]]
  }
  estimate_parasitics -placement
  puts "clock tree: tile register errors at SS [join $errors { }] ps"
}

reload_constraints
estimate_parasitics -placement
tune_tile_clocks $block $tiles

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------

# Each SRAM clock pin is clocked 90 ps before the tile registers of its lane
# at the slow corner. The window is 80 to 100 ps: the SRAM input hold bounds
# it below, the hold of the read data into the tile above. The final sizing
# after the detailed route aims at 90 ps.
#
# The pin takes 25 fF, and only a strong buffer right at it keeps its slew
# well under 60 ps at SS. That buffer alone would clock the SRAM 40 to 50 ps
# too early, so each branch has two stages: a fixed BUFx12f at the pin, and
# a first stage ahead of it, fed from an ungated clk tree net, whose tap,
# cell and place are tuned to the offset among those that keep every pin
# of the branch within 50 ps on estimates.
#
# The taps are tuned 2 ps earlier here, at 92 ps. The routed branches come
# out within a few ps of the estimate, and the final sizing can slow the
# first stage down more easily than speed it up.
set sram_tune_offset 92.0
set sram_slew_aim    50.0
set sram_pin_cell    BUFx12f_ASAP7_75t_L
set sram_cells       {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                      BUFx12f_ASAP7_75t_L BUFx4_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
                      HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set sram_taps        10

# The taps whose arrival, plus two buffers of about 35 ps and a wire priced
# at 0.25 ps/um, come nearest the aim. The price keeps the branches short,
# whose routed delay the estimate foretells worst.
proc nearest_taps {taps aim x y dbu count} {
  set ranked {}
  foreach tap $taps {
    lassign $tap net arrival tx ty
    set distance [expr {(abs($tx - $x) + abs($ty - $y)) / double($dbu)}]
    lappend ranked [list [expr {abs($arrival + 35.0 - $aim) + 0.25 * $distance}] $net]
  }
  set nets {}
  foreach item [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
    lappend nets [lindex $item 1]
  }
  return $nets
}

# Every pairing of a near tap, a cell and a place for the first stage (at
# the tap's driver, where it drives the long wire, beside the pin buffer,
# or half way, where an early tap 50 to 90 um off splits its wire in two
# that each keep the slew aim) is timed, the wires estimated once for each place. Of those whose branch keeps within the slew aim, the
# one whose pin arrival is nearest the aim is kept. Long branches are
# slower than the ranking assumes, so its aim is moved by the error left
# after the first round.
proc tune_sram_clock {block sram feed taps aim} {
  set dbu [$block getDefUnits]
  set box [[$sram findITerm clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set input [$feed findITerm A]
  set best ""
  set tried {}
  set ranking_aim $aim
  for {set round 0} {$round < 3} {incr round} {
    foreach net [nearest_taps $taps $ranking_aim $x $y $dbu $::sram_taps] {
      if {[dict exists $tried $net]} {
        continue
      }
      dict set tried $net 1
      $input disconnect
      $input connect $net
      set driver_box ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver_box [[$iterm getInst] getBBox]
        }
      }
      set places [list [list $x $y]]
      if {$driver_box ne ""} {
        lappend places [list [$driver_box xMin] [$driver_box yMin]]
        lappend places [list [expr {([$driver_box xMin] + $x) / 2}] [expr {([$driver_box yMin] + $y) / 2}]]
      }
      foreach place $places {
        $feed setLocation {*}$place
        estimate_parasitics -placement
        foreach cell $::sram_cells {
          replace_cell [get_cells [$feed getName]] $cell
          set error [expr {[clock_arrival [sta_pin $sram clk] SS] - $aim}]
          set slew [sram_branch_slew $sram]
          set fits [expr {$slew <= $::sram_slew_aim}]
          if {$best eq "" || ($fits && ![lindex $best 4])
              || ($fits && abs($error) < abs([lindex $best 3]))
              || (!$fits && ![lindex $best 4] && $slew < [lindex $best 5])} {
            set best [list $net $place $cell $error $fits $slew]
          }
        }
      }
    }
    if {[lindex $best 4] && abs([lindex $best 3]) <= 3.0} {
      break
    }
    set ranking_aim [expr {$ranking_aim - [lindex $best 3]}]
  }
  lassign $best net place cell error fits slew
  $input disconnect
  $input connect $net
  $feed setLocation {*}$place
  replace_cell [get_cells [$feed getName]] $cell
  if {!$fits} {
    utl::warn FLW 85 "[$sram getName]: no first stage keeps the branch within $::sram_slew_aim ps, best [format %.1f $slew] ps"
  }
  return $error
}

# A branch that moves changes the load on its tap and on the tile clock
# nets that the others start from, so the branches are tuned in passes
# until every one is within 4 ps of its aim.
proc tune_sram_clocks {block srams tiles feeds} {
  foreach feed $feeds {
    unset_dont_touch [get_cells [$feed getName]]
  }
  set taps [clock_tree_taps $block]
  for {set pass 0} {$pass < 3} {incr pass} {
    set errors {}
    set tuned 0
    foreach entry $srams feed $feeds {
      lassign $entry lane sram
      set aim [expr {[tile_register_arrival [dict get $tiles $lane] SS] - $::sram_tune_offset}]
      set error [expr {[clock_arrival [sta_pin $sram clk] SS] - $aim}]
      if {abs($error) > 4.0 || [sram_branch_slew $sram] > $::sram_slew_aim} {
        set error [tune_sram_clock $block $sram $feed $taps $aim]
        incr tuned
      }
      lappend errors [format %.1f $error]
    }
    estimate_parasitics -placement
    puts "clock tree: pass $pass, [llength $taps] taps, $tuned branches tuned, SRAM clock errors at SS [join $errors { }] ps"
    if {$tuned == 0} {
      break
    }
  }
  foreach feed $feeds {
    set_dont_touch [get_cells [$feed getName]]
  }
}

# A pin buffer and a first stage for each SRAM clock pin, fed from the
# tile's clock net for a start
set sram_feeds {}
foreach entry $srams {
  lassign $entry lane sram
  set tile [dict get $tiles $lane]
  set clock_pin [$sram findITerm clk]
  $clock_pin connect [[$tile findITerm clk] getNet]
  set box [$clock_pin getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set name [string map {\\ "" [ "" ] "" . _} [$sram getName]]
  set buffer [insert_buffer -buffer_cell $sram_pin_cell -load_pins [list [sta_pin $sram clk]] \
    -buffer_name sram_clock_$name -net_name sram_clock_${name}_net -location $location]
  set feed [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list [get_full_name $buffer]/A] \
    -buffer_name sram_feed_$name -net_name sram_feed_${name}_net -location $location]
  set_dont_touch [get_cells [get_full_name $buffer]]
  lappend sram_feeds [$block findInst [get_full_name $feed]]
}
estimate_parasitics -placement
tune_sram_clocks $block $srams $tiles $sram_feeds

# The branches load the taps, which are shared with the tiles' clocks, so
# the tiles are balanced again and the branches follow them.
tune_tile_clocks $block $tiles
tune_sram_clocks $block $srams $tiles $sram_feeds

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------

reload_constraints
estimate_parasitics -placement

report_sram_offsets $srams $tiles clock_tree_sram_offsets.txt
report_balance $tiles clock_tree_balance.txt
report_clock_skew > [report_file clock_tree_skew.rpt]

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

# Every port keeps a buffer between it and the logic. Without dont_touch the
# setup repairs here and on the global routes may remove the port's buffer
# together with the hold buffers ahead of it, and leave the port on a gate.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set_dont_touch [get_cells [$inst getName]]
      incr port_buffers
    }
  }
}
puts "clock tree: $port_buffers port buffers kept through the repairs"

repair_design

set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin 0

# Clock gates on port paths
# The output register's clock gates take their enable from m_axis_tready,
# which reaches the gates of the southern lanes over about 350 um of wire.
# A gate's clock pin lies one gated branch ahead of its registers, and the
# RVT gate needs about 60 ps of setup at SS, the LVT one about 45. A gate
# whose enable has less than 30 ps at SS takes the LVT cell. If it is still
# short, a delay cell ahead of its clock pin moves the gate and its
# registers later, no further than 25 ps past the mean register arrival.
set gate_margin 30.0
set gate_skew   25.0
set gate_delay_cells {HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L
                      HB4xp67_ASAP7_75t_L}

# The clock pin of the first register below a gate
proc gated_register_pin {inst} {
  set net [[$inst findITerm GCLK] getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential]} {
        return [sta_pin [$iterm getInst] [[$iterm getMTerm] getName]]
      }
      set output [[$iterm getInst] findITerm Y]
      if {$output ne "NULL"} {
        set next [$output getNet]
      }
    }
    set net $next
  }
  return ""
}

proc enable_slack {inst} {
  return [get_property [get_pins [sta_pin $inst ENA]] slack_max]
}

estimate_parasitics -placement
set register_aim [expr {[mean_clock_arrival clk SS] + $gate_skew}]
set gate_lines {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^ICG(x\d+)_ASAP7_75t_R$} $master -> drive]} {
    continue
  }
  set before [enable_slack $inst]
  if {$before >= $gate_margin} {
    continue
  }
  replace_cell [get_cells [$inst getName]] ICG${drive}_ASAP7_75t_L
  estimate_parasitics -placement
  set slack [enable_slack $inst]
  set delay_cell "none"
  set register [gated_register_pin $inst]
  if {$slack < $gate_margin && $register ne ""} {
    set box [[$inst findITerm CLK] getBBox]
    set at_pin [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set name "gate_clock_[string map {\\ "" [ "" ] "" . _} [$inst getName]]"
    set clock_net [[$inst findITerm CLK] getNet]
    set buffer [insert_buffer -buffer_cell [lindex $gate_delay_cells 0] -load_pins [list [sta_pin $inst CLK]] \
      -buffer_name $name -net_name ${name}_net -location $at_pin]
    set buffer [$block findInst [get_full_name $buffer]]

    # The smallest delay that gives the margin, else the best within the skew
    set best ""
    foreach cell $gate_delay_cells {
      replace_cell [get_cells [$buffer getName]] $cell
      estimate_parasitics -placement
      set trial [enable_slack $inst]
      if {[clock_arrival $register SS] > $register_aim} {
        break
      }
      if {$best eq "" || $trial > [lindex $best 1]} {
        set best [list $cell $trial]
      }
      if {$trial >= $gate_margin} {
        break
      }
    }
    if {$best eq ""} {
      # Even the smallest delay moves the registers too far: none is kept.
      set buffer_net [[$inst findITerm CLK] getNet]
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $clock_net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffer_net
    } else {
      replace_cell [get_cells [$buffer getName]] [lindex $best 0]
      set_dont_touch [get_cells [$buffer getName]]
      set delay_cell [lindex $best 0]
    }
    estimate_parasitics -placement
    set slack [enable_slack $inst]
  }
  lappend gate_lines [format "%-48s %8.1f %8.1f  %s" [$inst getName] $before $slack $delay_cell]
}
set channel [open [report_file clock_tree_gates.txt] w]
puts $channel [format "%-48s %8s %8s  %s" "gate (enable setup at SS, ps)" before after "delay cell"]
puts $channel [join $gate_lines \n]
close $channel
puts "clock tree: [llength $gate_lines] clock gates on port paths moved to LVT"
set cells_after_setup [llength [$block getInsts]]

# Hold is repaired to zero here and on the global routes, whose estimates
# move by more than the margin that the detailed route stage adds on
# extracted wires. Ends that meet hold get no padding.
repair_timing -hold -hold_margin 0 -hold_missed_only
set hold_buffers [expr {[llength [$block getInsts]] - $cells_after_setup}]
puts "clock tree: setup repair added [expr {$cells_after_setup - $cells_before}] cells, hold repair $hold_buffers"

detailed_placement
optimize_mirroring

# Repair and legalization move the tree a little, so the SRAM clocks are
# tuned again, and hold is repaired once more on the final taps.
estimate_parasitics -placement
tune_sram_clocks $block $srams $tiles $sram_feeds
tune_tile_clocks $block $tiles
tune_sram_clocks $block $srams $tiles $sram_feeds
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 0 -hold_missed_only
incr hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]
detailed_placement

# Legalization moves the branches' cells off the macros and the tree, so
# the first stages are sized once more on the legal places.
estimate_parasitics -placement
if {[llength [resize_sram_buffers $block $tiles $sram_tune_offset $sram_cells $sram_slew_aim]] > 0} {
  detailed_placement
}
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_sram_offsets $srams $tiles clock_tree_sram_offsets.txt
report_balance $tiles clock_tree_balance.txt
report_clock_skew > [report_file clock_tree_skew.rpt]

report_stage_timing clock_tree
corner_summary clock_tree
report_checks -path_delay min -group_path_count 5 -format end > [report_file clock_tree.hold_end.rpt]
set channel [open [report_file clock_tree_summary.txt] w]
puts $channel "hold buffers $hold_buffers"
close $channel
puts "clock tree: hold buffers $hold_buffers"

save_stage
