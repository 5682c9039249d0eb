# ============================================================================
# spares.tcl : spare cell groups from a plan table
# ============================================================================

# Every group gets a TIELO and a TIEHI. The flops hang on the TIELO, clock
# pin included, so that no tree takes them. Every other input hangs on the
# TIEHI. Outputs stay open.
proc create_spares {table} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]

  if {![file readable $table]} {
    utl::error FLW 90 "spare plan $table cannot be read"
  }

  # Plan rows
  set rows {}
  set handle [open $table]
  set header 0
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {!$header} {
      if {$line ne "group,cell,master,x_um,y_um,orient"} {
        utl::error FLW 91 "spare plan $table: unexpected header '$line'"
      }
      set header 1
      continue
    }
    set fields [split $line ,]
    if {[llength $fields] != 6} {
      utl::error FLW 92 "spare plan $table: unparsed row '$line'"
    }
    lappend rows $fields
  }
  close $handle
  if {[llength $rows] == 0} {
    utl::error FLW 93 "spare plan $table has no rows"
  }

  # Instances at their sites
  set groups {}
  foreach fields $rows {
    lassign $fields group cell master_name x y orient
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 94 "spare plan: no master $master_name"
    }
    set name "spare_${group}_${cell}"
    if {[$block findInst $name] ne "NULL"} {
      utl::error FLW 95 "spare $name exists already"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [expr {$orient eq "FS" ? "MX" : ($orient eq "N" ? "R0" : $orient)}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    # LOCKED is the database's FIXED: DEF shows it so, and no legalizer
    # moves it.
    $inst setPlacementStatus LOCKED
    dict lappend groups $group $inst
  }

  # Tie nets
  set flops 0
  set gates 0
  dict for {group insts} $groups {
    set low  ""
    set high ""
    foreach inst $insts {
      switch -glob [[$inst getMaster] getName] {
        TIELO* { set low $inst }
        TIEHI* { set high $inst }
      }
    }
    if {$low eq "" || $high eq ""} {
      utl::error FLW 96 "spare group $group lacks a tie cell"
    }
    set low_net  [odb::dbNet_create $block "spare_${group}_low"]
    set high_net [odb::dbNet_create $block "spare_${group}_high"]
    [$low findITerm L]  connect $low_net
    [$high findITerm H] connect $high_net

    foreach inst $insts {
      set master [$inst getMaster]
      if {[$master getName] eq [[$low getMaster] getName] || [$master getName] eq [[$high getMaster] getName]} {
        $inst setDoNotTouch 1
        continue
      }
      set flop [string match "SDF*" [$master getName]]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        $iterm connect [expr {$flop ? $low_net : $high_net}]
      }
      # A flop stays free of dont_touch: the tree builder stops on one.
      if {$flop} {
        incr flops
      } else {
        $inst setDoNotTouch 1
        incr gates
      }
    }
    $low_net setDoNotTouch 1
    $high_net setDoNotTouch 1
  }

  global_connect
  puts "spares: [dict size $groups] groups, $flops flops, $gates gates, [expr {2 * [dict size $groups]}] tie cells from [file tail $table]"
}

# Count and area of the spares, which the design area above includes. With
# a mapping table in SPARE_MAP, the spares that an ECO uses are counted apart
# by function.
proc report_spares {} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]

  # Used spares from the mapping table
  set table ""
  if {[info exists ::env(SPARE_MAP)]} {
    set table $::env(SPARE_MAP)
  }
  set used {}
  if {$table ne ""} {
    if {![file readable $table]} {
      utl::error FLW 97 "spare map $table cannot be read"
    }
    set handle [open $table]
    set header 0
    while {[gets $handle line] >= 0} {
      if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
      }
      # Quoted fields may hold commas
      set fields {}
      set parsed ""
      foreach {whole field} [regexp -all -inline {(?:^|,)("(?:[^"]|"")*"|[^,"]*)} $line] {
        append parsed $whole
        if {[string match {"*"} $field]} {
          set field [string map {{""} {"}} [string range $field 1 end-1]]
        }
        lappend fields [string trim $field]
      }
      if {!$header} {
        if {$fields ne {spare master function pin net}} {
          utl::error FLW 98 "spare map $table: unexpected header '$line'"
        }
        set header 1
        continue
      }
      if {$parsed ne $line || [llength $fields] != 5 || "" in $fields} {
        utl::error FLW 98 "spare map $table: unparsed row '$line'"
      }
      lassign $fields name master_name function
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
        utl::error FLW 99 "spare map $table: $name is not a $master_name of the block"
      }
      dict set used $name $function
    }
    close $handle
    if {!$header || [dict size $used] == 0} {
      utl::error FLW 98 "spare map $table lists no used spare"
    }
  }

  # Counts, used and unused apart
  set counts [dict create]
  foreach kind {all used unused} {
    dict set counts $kind [dict create cells 0 flops 0 area 0.0]
  }
  set loose 0
  set functions [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "spare_*" $name]} {
      continue
    }
    set master [$inst getMaster]
    set flop  [string match "SDF*" [$master getName]]
    set size  [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set kinds [list all [expr {[dict exists $used $name] ? "used" : "unused"}]]
    foreach kind $kinds {
      dict with counts $kind {
        incr cells
        incr flops $flop
        set area [expr {$area + $size}]
      }
    }
    if {[dict exists $used $name]} {
      dict lappend functions [dict get $used $name] $name
    }
    if {[$inst getPlacementStatus] ne "LOCKED"} {
      incr loose
    }
  }

  dict with counts all {
    puts [format "spares: %d cells (%d flops), %.1f um^2, %d not fixed" $cells $flops $area $loose]
  }
  if {$table eq ""} {
    return
  }
  foreach kind {used unused} {
    dict with counts $kind {
      puts [format "spares %-6s %4d cells (%d flops), %.1f um^2" $kind $cells $flops $area]
    }
  }
  puts "spares used by function, from $table"
  set width [tcl::mathfunc::max 8 {*}[lmap function [dict keys $functions] {string length $function}]]
  puts [format "  %-*s %5s  %s" $width function cells spares]
  foreach function [lsort [dict keys $functions]] {
    set names [lsort [dict get $functions $function]]
    puts [format "  %-*s %5d  %s" $width $function [llength $names] [join $names " "]]
  }
}
