source $::env(PROJECT_ROOT)/flow/settings.tcl
set views $::env(VIEWS_DIR)
read_db $final_dir/final.odb

# abstract
# write_abstract_lef obstructs every occupied layer over the whole die, so the
# keep-out and the core margin north and east of it are cut out again for the
# chip's monitor and its wiring, and only the block's own shapes there stay
# obstructed
set abstract $views/mfr.lef
write_abstract_lef -bloat_occupied_layers $abstract
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set keepout_edge [expr {round($keepout_size * $dbu)}]
set opening [list [expr {[$core xMax] - $keepout_edge}] [expr {[$core yMax] - $keepout_edge}] [$die xMax] [$die yMax]]

set file [open $abstract]
set lines [split [read -nonewline $file] \n]
close $file
set obs_start [lsearch -exact $lines "  OBS"]
set obs_end [lsearch -exact -start $obs_start $lines "  END"]
if {$obs_start < 0 || $obs_end < 0} {
  error "views: no OBS section in $abstract"
}
set whole_die [format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]]
set obs_rects {}
foreach line [lrange $lines [expr {$obs_start + 1}] [expr {$obs_end - 1}]] {
  if {[regexp {^\s*LAYER (\S+) ;$} $line -> layer]} {
    dict set obs_rects $layer {}
  } elseif {[info exists layer] && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1]} {
    dict lappend obs_rects $layer [format "%.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1]
  } else {
    error "views: unexpected OBS line '[string trim $line]' in $abstract"
  }
}
set obs_layers [dict keys $obs_rects]
dict for {layer rects} $obs_rects {
  if {$rects ne [list $whole_die]} {
    error "views: the OBS of $abstract on $layer is not the whole die: $rects"
  }
}

# the block's shapes in the opening, on the layers of the OBS
proc keep {layer x0 y0 x1 y1} {
  global opening obs_layers kept
  lassign $opening left bottom right top
  set x0 [expr {max($x0, $left)}]
  set y0 [expr {max($y0, $bottom)}]
  set x1 [expr {min($x1, $right)}]
  set y1 [expr {min($y1, $top)}]
  if {$x0 < $x1 && $y0 < $y1 && $layer in $obs_layers} {
    dict lappend kept $layer [list $x0 $y0 $x1 $y1]
  }
}

proc keep_via {via x y} {
  foreach box [$via getBoxes] {
    keep [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
  }
}

# a cell counts with its whole outline on every layer
set kept {}
lassign $opening left bottom right top
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > $left && [$box yMax] > $bottom} {
    foreach layer $obs_layers {
      keep $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      keep [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        keep_via $via {*}[$box getViaXY]
      } else {
        keep [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape xMax] <= $left || [$shape yMax] <= $bottom} continue
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        keep_via $via {*}[$shape getViaXY]
      } else {
        keep [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
}

# shapes inside another of their layer are dropped
proc um {rect} {
  global dbu
  join [lmap value $rect {format %.3f [expr {$value / double($dbu)}]}]
}
set obs [list "  OBS"]
foreach layer $obs_layers {
  set rects [list [list [$die xMin] [$die yMin] [$die xMax] $bottom] [list [$die xMin] $bottom $left [$die yMax]]]
  set shapes [lsort -unique [expr {[dict exists $kept $layer] ? [dict get $kept $layer] : {}}]]
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    set inside 0
    foreach other $shapes {
      lassign $other u0 v0 u1 v1
      if {$other ne $shape && $u0 <= $x0 && $v0 <= $y0 && $u1 >= $x1 && $v1 >= $y1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend rects $shape
      puts "views: abstract keeps $layer [um $shape] in the opening"
    }
  }
  lappend obs "    LAYER $layer ;"
  foreach rect $rects {
    lappend obs "     RECT  [um $rect] ;"
  }
}
lappend obs "  END"
set file [open $abstract w]
puts $file [join [lreplace $lines $obs_start $obs_end {*}$obs] \n]
close $file
puts "views: abstract open over [um $opening] um on [llength $obs_layers] layers $obs_layers"

# netlists and parasitics
write_verilog $views/mfr.v
write_verilog -include_pwr_gnd $views/mfr_power.v

# the kit's extraction rules hold one corner, which every timing corner reads
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/mfr.spef
