# spare cells for metal-only changes (specification, Spare cells)
# Clusters of spare gates and one spare scan flip-flop on a regular grid
# over the standard-cell area, placed fixed (FIRM in the database, FIXED in
# DEF) before global placement, so that the placer works around them. Every
# spare input is tied low through a TIELO cell of its own cluster row,
# outputs stay unconnected, and the gates, ties and tie nets are marked
# dont_touch, so that no repair uses, sizes, moves or removes them. The
# flip-flop's clock pin joins core_clk, so that the tree clocks it from a
# nearby leaf (a dont_touch register stops the tree builder); the clock
# tree stage marks it dont_touch once the tree is built. Sourced after
# flow/load.tcl; writes every spare cell and cluster to
# $build/spare_cells.txt, which the spare cell check reads

source $::env(PROJECT_ROOT)/scripts/spare_plan.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set forbidden [spare_forbidden]
set site [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]

proc spare_um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# rows by their lower edge, and the fixed cells (taps) in each
set row_at {}
foreach row [$block getRows] {
  dict lappend row_at [[$row getBBox] yMin] $row
}
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_step} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

# a cluster is as wide as its wider row; taps inside it push cells right,
# so the box that must stay clear is a tap width wider
set cluster_width 0
for {set row_index 0} {$row_index < [llength $spare_rows]} {incr row_index} {
  set width 0
  foreach {suffix cell} [spare_row_cells $row_index] {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "spare cells: no master $cell"
    }
    set width [expr {$width + [$master getWidth]}]
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}
set tap_width [[$db findMaster TAPCELL_ASAP7_75t_L] getWidth]
set cluster_height [expr {[llength $spare_rows] * $row_step}]
set edge $dbu

# lower left on the site grid and on a row edge, for a cluster centred on x y
proc cluster_box {x y} {
  global cluster_width cluster_height site row_step core tap_width
  set left [expr {[$core xMin] + (($x - $cluster_width / 2 - [$core xMin]) / $site) * $site}]
  set bottom [expr {[$core yMin] + (($y - $cluster_height / 2 - [$core yMin]) / $row_step) * $row_step}]
  list $left $bottom [expr {$left + $cluster_width + $tap_width}] [expr {$bottom + $cluster_height}]
}

proc cluster_fits {x y} {
  global core edge forbidden
  set box [cluster_box $x $y]
  lassign $box x0 y0 x1 y1
  if {$x0 < [$core xMin] + $edge || $y0 < [$core yMin] + $edge || $x1 > [$core xMax] - $edge || $y1 > [$core yMax] - $edge} {
    return 0
  }
  spare_box_clear $box $forbidden
}

# grid points; one whose cluster would touch a forbidden box moves to the
# nearest clear place within half a pitch, or is dropped
lassign [spare_grid] columns grid_rows origin_x origin_y pitch_x pitch_y
set clusters {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $grid_rows} {incr j} {
    set x [expr {$origin_x + $i * $pitch_x}]
    set y [expr {$origin_y + $j * $pitch_y}]
    if {[cluster_fits $x $y]} {
      lappend clusters [list $i $j $x $y]
      continue
    }
    set best {}
    for {set dx [expr {-$pitch_x / 2}]} {$dx <= $pitch_x / 2} {incr dx [expr {$dbu / 2}]} {
      for {set dy [expr {-$pitch_y / 2}]} {$dy <= $pitch_y / 2} {incr dy $row_step} {
        set cost [expr {abs($dx) + abs($dy)}]
        if {[llength $best] && $cost >= [lindex $best 0]} continue
        if {[cluster_fits [expr {$x + $dx}] [expr {$y + $dy}]]} {
          set best [list $cost [expr {$x + $dx}] [expr {$y + $dy}]]
        }
      }
    }
    if {[llength $best]} {
      lappend clusters [list $i $j [lindex $best 1] [lindex $best 2]]
    }
  }
}

# cells of one row, left to right from the cluster's edge, past any tap
proc place_in_row {y x names_masters} {
  global taken row_at
  set rows [expr {[dict exists $row_at $y] ? [dict get $row_at $y] : {}}]
  set busy [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  set placed {}
  foreach {name master} $names_masters {
    set width [$master getWidth]
    for {set clash 1} {$clash} {} {
      set clash 0
      foreach span $busy {
        lassign $span b0 b1
        if {$x < $b1 && $x + $width > $b0} {
          set x $b1
          set clash 1
        }
      }
    }
    set row ""
    foreach candidate $rows {
      set box [$candidate getBBox]
      if {$x >= [$box xMin] && $x + $width <= [$box xMax]} {
        set row $candidate
      }
    }
    if {$row eq ""} {
      error "spare cells: no row for $name at [spare_um $x] [spare_um $y]"
    }
    lappend placed [list $name $master $x $y [$row getOrient]]
    lappend busy [list $x [expr {$x + $width}]]
    set x [expr {$x + $width}]
  }
  dict set taken $y $busy
  return $placed
}

set clock_net [[$block findBTerm core_clk] getNet]
set report [open $build/spare_cells.txt w]
puts $report "# spare cells, written by scripts/spare_cells.tcl (global placement stage)"
puts $report "# cluster NAME COLUMN ROW X0 Y0 X1 Y1 (um, the cells' bounding box)"
puts $report "# cell NAME MASTER X Y ORIENTATION (um, lower left)"
set count 0
set spare_area 0.0
set spare_insts {}
set spare_nets {}
foreach cluster $clusters {
  lassign $cluster i j x y
  lassign [cluster_box $x $y] x0 y0
  set prefix spare_${i}_${j}
  set lines {}
  set bounds {}
  for {set row_index 0} {$row_index < [llength $spare_rows]} {incr row_index} {
    set names_masters {}
    foreach {suffix cell} [spare_row_cells $row_index] {
      lappend names_masters ${prefix}_$suffix [$db findMaster $cell]
    }
    set tie_name ${prefix}_tie_$row_index
    set tie_net [odb::dbNet_create $block ${prefix}_lo_$row_index]
    foreach entry [place_in_row [expr {$y0 + $row_index * $row_step}] $x0 $names_masters] {
      lassign $entry name master px py orient
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $px $py
      $inst setPlacementStatus FIRM
      set box [$inst getBBox]
      if {![llength $bounds]} {
        set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lassign $bounds bx0 by0 bx1 by1
      set bounds [list [expr {min($bx0, [$box xMin])}] [expr {min($by0, [$box yMin])}] \
        [expr {max($bx1, [$box xMax])}] [expr {max($by1, [$box yMax])}]]
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {$name eq $tie_name} {
          if {[$iterm isOutputSignal]} {
            $iterm connect $tie_net
          }
        } elseif {[$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend spare_insts $inst
      lappend lines [format "cell %s %s %.3f %.3f %s" $name [$master getName] [spare_um $px] [spare_um $py] $orient]
      incr count
    }
    lappend spare_nets $tie_net
  }
  puts $report [format "cluster %s %d %d %.3f %.3f %.3f %.3f" $prefix $i $j {*}[lmap value $bounds {spare_um $value}]]
  puts $report [join $lines "\n"]
}
close $report

# supply pins first: global_connect passes over dont_touch cells
global_connect
foreach inst $spare_insts {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}
puts [format "spare cells: %d clusters on a %.2f x %.2f um grid, %d cells with their ties, %.1f um2" \
  [llength $clusters] $spare_pitch_x $spare_pitch_y $count $spare_area]
