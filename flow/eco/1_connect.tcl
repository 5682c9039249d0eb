# ============================================================================
# 1_connect.tcl : spare pins onto the mapped nets
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]

# Paths come from make: STAGE_IN (release 1.3's final top database),
# ECO_MAP and ECO_RECONNECT (the mapping tables), ECO_TOUCHED (the list of
# nets whose pins change) and STAGE_OUT (a DEF).

read_db [stage_env STAGE_IN]
set block [ord::get_db_block]

# The layout keeps the brackets of a flattened name escaped
proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc read_table {path} {
  set rows {}
  set header {}
  set channel [open $path r]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [csv_split $line]
    if {$header eq ""} {
      set header $fields
      continue
    }
    if {[llength $fields] != [llength $header]} {
      utl::error FLW 901 "$path: unparsed row '$line'"
    }
    set row {}
    foreach key $header value $fields {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $channel
  return $rows
}

# Fields may be quoted, with commas inside
proc csv_split {line} {
  set fields {}
  set field ""
  set quoted 0
  foreach char [split $line ""] {
    if {$char eq "\""} {
      set quoted [expr {!$quoted}]
    } elseif {$char eq "," && !$quoted} {
      lappend fields $field
      set field ""
    } else {
      append field $char
    }
  }
  lappend fields $field
  return $fields
}

set touched {}

proc net_of {name} {
  set net [$::block findNet [odb_name $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  return $net
}

# Moves a pin onto a net, making the net where the ECO adds it
proc move_pin {inst_name pin net_name} {
  set inst [$::block findInst [odb_name $inst_name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $inst_name]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 902 "no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 903 "$inst_name has no pin $pin"
  }
  set old [$iterm getNet]
  set net [net_of $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} {
      utl::error FLW 904 "no net $net_name for $inst_name $pin"
    }
    set net [odb::dbNet_create $::block $net_name]
    $net setSigType SIGNAL
  }
  if {$old ne "NULL" && [$old getName] eq [$net getName]} {
    return
  }
  # dont_touch on spares and port buffers guards them against the repairs,
  # not against this edit, so it is lifted for the move and set again.
  set guarded {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend guarded $object
    }
  }
  if {$old ne "NULL"} {
    lappend ::touched [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched [$net getName]
  foreach object $guarded {
    $object setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------------
# Spares and cut pins
# ----------------------------------------------------------------------------

set spares 0
foreach row [read_table [stage_env ECO_MAP]] {
  set inst [$block findInst [dict get $row spare]]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne [dict get $row master]} {
    utl::error FLW 905 "spare [dict get $row spare] is not a placed [dict get $row master]"
  }
  if {[dict get $row net] eq "-"} {
    continue
  }
  move_pin [dict get $row spare] [dict get $row pin] [dict get $row net]
  incr spares
}
set cuts 0
foreach row [read_table [stage_env ECO_RECONNECT]] {
  set inst [$block findInst [odb_name [dict get $row instance]]]
  set current [[$inst findITerm [dict get $row pin]] getNet]
  if {$current eq "NULL" || [$current getName] ne [dict get $row old_net]} {
    utl::error FLW 906 "[dict get $row instance] [dict get $row pin] is not on [dict get $row old_net]"
  }
  move_pin [dict get $row instance] [dict get $row pin] [dict get $row net]
  incr cuts
}

# Wires of every touched net go: they reach pins that left the net.
set touched [lsort -unique $touched]
foreach name $touched {
  set net [net_of $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set channel [open [stage_env ECO_TOUCHED] w]
puts $channel [join $touched \n]
close $channel
puts "eco connect: $spares spare pins and $cuts cut pins moved, [llength $touched] nets touched"

write_def [stage_env STAGE_OUT]
