# ============================================================================
# 2_pins.tcl : top ports on the die edges
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]

load_stage

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Pins from the released table
# ----------------------------------------------------------------------------

# The revision is a drop-in for release 1.2, so every signal pin takes the
# layer, place and shape that the release gave it. The table holds the pin
# centres, in the order of the edges.
set table [stage_env PIN_TABLE]
set channel [open $table r]
set placed 0
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string index $line 0] eq "#" || [string match "name,*" $line]} {
    continue
  }
  lassign [split $line ,] name direction edge layer x y width height order
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 23 "$table names $name, which is no port of the design"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr placed
}
close $channel
puts "pins: $placed pins placed from $table"

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    incr unplaced
  }
}
if {$unplaced} {
  utl::error FLW 22 "$unplaced ports have no pin"
}

save_stage
