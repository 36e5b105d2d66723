source $::env(PROJECT_ROOT)/flow/settings.tcl

# the abstract read back beside the kit's technology LEF
set lef [expr {[info exists ::env(VIEWS_LEF)] ? $::env(VIEWS_LEF) : "$::env(VIEWS_DIR)/mfr.lef"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $lef
set master [[ord::get_db] findMaster mfr]
if {$master eq "NULL"} {
  error "views: no macro mfr in $lef"
}
set pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  lappend pins [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "views: mfr %.3f x %.3f um, %d pins, supplies %s" \
  [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] [llength $pins] [lsort $supplies]]
if {[lsort $supplies] ne {VDD VSS}} {
  error "views: the abstract's supply pins are [lsort $supplies]"
}

# the layout it was written from, in a database of its own
set layout [odb::dbDatabase_create]
odb::read_db $layout $final_dir/final.odb
set block [[$layout getChip] getBlock]
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts [format "pass  %-8s %s" $name $detail]
  } else {
    puts [format "FAIL  %-8s %s" $name $detail]
    incr failures
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
result outline [expr {[$block getDbUnitsPerMicron] == $dbu && [$die dx] == [$master getWidth] && [$die dy] == [$master getHeight]}] \
  [format "abstract %.3f x %.3f um, layout %.3f x %.3f um" [expr {[$master getWidth] / double($dbu)}] \
    [expr {[$master getHeight] / double($dbu)}] [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
set bterms [lmap bterm [$block getBTerms] {$bterm getName}]
set missing [lmap name $bterms {expr {$name in $pins ? [continue] : $name}}]
set extra [lmap name $pins {expr {$name in $bterms ? [continue] : $name}}]
result pins [expr {![llength $missing] && ![llength $extra]}] [format "%d in the abstract, %d in the layout%s%s" \
  [llength $pins] [llength $bterms] [expr {[llength $missing] ? ", missing [lrange $missing 0 4]" : ""}] \
  [expr {[llength $extra] ? ", extra [lrange $extra 0 4]" : ""}]]

# the opening, from the keep-out to the north and east die edges, must be
# free on every layer except under the supply straps of M8 and M9
set opening [list [expr {[$core xMax] - round($keepout_size * $dbu)}] [expr {[$core yMax] - round($keepout_size * $dbu)}] \
  [$die xMax] [$die yMax]]
lassign $opening left bottom right top

proc clip {rect} {
  global opening
  lassign $opening left bottom right top
  lassign $rect x0 y0 x1 y1
  set clipped [list [expr {max($x0, $left)}] [expr {max($y0, $bottom)}] [expr {min($x1, $right)}] [expr {min($y1, $top)}]]
  lassign $clipped x0 y0 x1 y1
  expr {$x0 < $x1 && $y0 < $y1 ? [list $clipped] : {}}
}

proc covered {rects x y} {
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in $supply_layers} {
        foreach rect [clip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] {
          dict lappend straps [[$box getTechLayer] getName] $rect
        }
      }
    }
  }
}

set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set layers [lsort -unique [concat [dict keys $obstructions] M1 M2 M3 M4 M5 M6 M7 M8 M9]]
puts [format "views: opening %s um, layout straps in it %s" [lmap value $opening {format %.3f [expr {$value / double($dbu)}]}] \
  [join [lmap layer $supply_layers {format "%s %d" $layer [llength [expr {[dict exists $straps $layer] ? [dict get $straps $layer] : {}}]]}] {, }]]

# every part of the die between the edges of the shapes must be obstructed
# outside the opening, and inside it exactly where the layout has a strap
foreach layer $layers {
  set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  set expected [expr {$layer in $supply_layers && [dict exists $straps $layer] ? [dict get $straps $layer] : {}}]
  set xs [list [$die xMin] [$die xMax] $left]
  set ys [list [$die yMin] [$die yMax] $bottom]
  foreach rect [concat $rects $expected] {
    lassign $rect x0 y0 x1 y1
    lappend xs [expr {max($x0, [$die xMin])}] [expr {min($x1, [$die xMax])}]
    lappend ys [expr {max($y0, [$die yMin])}] [expr {min($y1, [$die yMax])}]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set opened 0.0
  set blocked 0.0
  set straps_open 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    set x [expr {($x0 + $x1) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y0 [lindex $ys $j]
      set y1 [lindex $ys [expr {$j + 1}]]
      set y [expr {($y0 + $y1) / 2.0}]
      set area [expr {($x1 - $x0) * ($y1 - $y0) / double($dbu * $dbu)}]
      set obstructed [covered $rects $x $y]
      if {$x < $left || $y < $bottom} {
        if {!$obstructed} {
          set opened [expr {$opened + $area}]
        }
      } elseif {[covered $expected $x $y]} {
        if {!$obstructed} {
          set straps_open [expr {$straps_open + $area}]
        }
      } elseif {$obstructed} {
        set blocked [expr {$blocked + $area}]
      }
    }
  }
  set detail [format "open %.3f um2 outside the opening, obstructed %.3f um2 of the opening off the straps" $opened $blocked]
  if {[llength $expected]} {
    append detail [format ", %d straps with %.3f um2 left open" [llength $expected] $straps_open]
  }
  result $layer [expr {$opened == 0 && $blocked == 0 && $straps_open == 0}] $detail
}

if {$failures} {
  error "abstract check: $failures failed on $lef"
}
puts "abstract check: all passed on $lef"
