# spare cell plan, shared by the flow's spare cell script and the spare
# cell check (specification, Spare cells); sourced after flow/settings.tcl
# with a database loaded. Boxes are {x0 y0 x1 y1} in database units

# the pin channels: the gap between two macros on one edge that face each
# other across less than a channel and a half, over the height they share
proc spare_channels {} {
  global pin_channel
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set channels {}
  foreach a [lsort -integer -index 0 $boxes] {
    lassign $a ax0 ay0 ax1 ay1
    foreach b $boxes {
      lassign $b bx0 by0 bx1 by1
      set gap [expr {$bx0 - $ax1}]
      if {$gap <= $dbu || $gap > 1.5 * $pin_channel * $dbu} continue
      set y0 [expr {max($ay0, $by0)}]
      set y1 [expr {min($ay1, $by1)}]
      if {$y1 > $y0} {
        lappend channels [list $ax1 $y0 $bx0 $y1]
      }
    }
  }
  return $channels
}

# boxes that no cluster may touch: each macro and the keep-out (the hard
# placement blockage) grown by the spare halo, and the pin channels
proc spare_forbidden {} {
  global spare_halo
  set block [ord::get_db_block]
  set halo [expr {round($spare_halo * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  concat $boxes [spare_channels]
}

proc spare_box_clear {box forbidden} {
  lassign $box x0 y0 x1 y1
  foreach other $forbidden {
    lassign $other bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

proc spare_inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# the grid: columns and rows over the core, centred; returns
# {columns rows origin_x origin_y pitch_x pitch_y} in database units
proc spare_grid {} {
  global spare_pitch_x spare_pitch_y
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pitch_x [expr {round($spare_pitch_x * $dbu)}]
  set pitch_y [expr {round($spare_pitch_y * $dbu)}]
  set columns [expr {[$core dx] / $pitch_x}]
  set rows [expr {[$core dy] / $pitch_y}]
  list $columns $rows [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch_x) / 2}] \
    [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch_y) / 2}] $pitch_x $pitch_y
}

# cells of a cluster by row: {name_suffix master_name} pairs, the row's
# tie cell first
proc spare_row_cells {row_index} {
  global spare_rows spare_tie
  set cells [list tie_$row_index $spare_tie]
  foreach {type cell number} [lindex $spare_rows $row_index] {
    for {set k 0} {$k < $number} {incr k} {
      lappend cells ${type}_$k $cell
    }
  }
  return $cells
}
