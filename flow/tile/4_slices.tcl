# ============================================================================
# 4_slices.tcl : slice registers to their sites from the map
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]

load_stage

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------

# The map was made for one core outline; a map for another is refused.
set core [$block getCoreArea]
set core_text [format "# core %.3f %.3f %.3f %.3f" \
  [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]

set map_file [stage_env SLICE_MAP]
set channel [open $map_file]
set lines [split [read $channel] "\n"]
close $channel

if {[lsearch -exact $lines $core_text] < 0} {
  utl::error FLW 41 "$map_file is for another floorplan (want '$core_text'): make tile-slice-map"
}

# ----------------------------------------------------------------------------
# Registers by name
# ----------------------------------------------------------------------------

# Flop instances carry the register's name, escaped, and a suffix from
# synthesis; the map holds the plain name.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {"\\" ""} [lindex [split [$inst getName] "\$"] 0]]
  if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isSequential]} {
    dict set registers $name $inst
  }
}

set rows [$block getRows]

proc row_orient {rows y} {
  foreach row $rows {
    if {[[$row getBBox] yMin] == $y} {
      return [$row getOrient]
    }
  }
  utl::error FLW 42 "no row at y $y"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Slice registers are FIRM through global placement, so the logic is placed
# around them. Detailed placement makes them movable again.
set placed 0
set missing {}
foreach line $lines {
  if {$line eq "" || [string match "#*" $line] || [string match "register,*" $line]} {
    continue
  }
  lassign [split $line ","] name x y
  if {![dict exists $registers $name]} {
    lappend missing $name
    continue
  }
  set inst [dict get $registers $name]
  set x_dbu [expr {round($x * $dbu)}]
  set y_dbu [expr {round($y * $dbu)}]
  $inst setOrient [row_orient $rows $y_dbu]
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus FIRM
  incr placed
}

if {[llength $missing] > 0} {
  utl::error FLW 43 "[llength $missing] map registers are not in the design, such as [lindex $missing 0]: make tile-slice-map"
}

puts "slices: $placed registers placed"

save_stage
