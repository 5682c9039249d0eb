# ============================================================================
# 3_scan_swap.tcl : flops to their SDFH scan twins
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]

load_stage

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# DFFHQNxN becomes SDFHxN of the same threshold under the same name. The
# twin has two more pins, so the cell is made anew: D, CLK and QN keep their
# nets, SE joins scan_en and SI stays open until the chains are stitched.
set swaps {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $cell -> drive threshold]} {
    set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_$threshold"]
    if {$twin eq "NULL"} {
      utl::error FLW 31 "no scan twin for $cell"
    }
    lappend swaps [list $inst $twin]
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $cell]} {
    utl::error FLW 32 "[$inst getName] is a $cell, which has no scan twin"
  }
}

foreach swap $swaps {
  lassign $swap inst twin
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}
set swapped [llength $swaps]

# New cells join the supplies by the rules of the grid stage
global_connect

puts "scan swap: $swapped flops"

save_stage
