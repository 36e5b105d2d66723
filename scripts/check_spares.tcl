# spare cell check (specification, Spare cells)
# Reads a database and the spare cell list that the flow wrote when it
# placed them ($build/spare_cells.txt). Reports the spare cells by type and
# Vt, the cluster places, and for every register the distance to the
# nearest complete cluster (all registers in $build/checks/spare_distances.txt).
# Fails when a spare cell is missing, moved, resized, not fixed or not
# dont_touch; when a spare input is on anything but its cluster's tie net, a
# tie net reaches anything but its own spares, or a spare output drives a
# load; when a cluster is off its grid point by more than half a pitch or
# touches a macro, the keep-out or a pin channel; or when a register lies
# farther from a complete cluster than the stated distance. Spares that a
# metal-only change uses are named, one a line, in the file that SPARES_USED
# gives; those are counted as used and their connections are not judged
source $::env(PROJECT_ROOT)/flow/settings.tcl
source $::env(PROJECT_ROOT)/scripts/check_database.tcl
set database [read_check_database "spare cell check"]
puts "checking $database"
source $::env(PROJECT_ROOT)/scripts/spare_plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc result {name ok detail} {
  global failures
  if {$ok} {
    puts [format "pass  %-10s %s" $name $detail]
  } else {
    puts [format "FAIL  %-10s %s" $name $detail]
    incr failures
  }
}
proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# the list the flow wrote
set list_file $build/spare_cells.txt
if {![file exists $list_file]} {
  error "spare cell check: no spare cell list $list_file"
}
set clusters {}
set cells {}
set file [open $list_file]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {[regexp {^cluster (\S+) (\d+) (\d+) (\S+) (\S+) (\S+) (\S+)$} $line -> name i j x0 y0 x1 y1]} {
    dict set clusters $name [list $i $j $x0 $y0 $x1 $y1]
  } elseif {[regexp {^cell (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name master x y orient]} {
    if {![regexp {^(spare_\d+_\d+)_} $name -> cluster]} {
      error "spare cell check: unparsed cell name in $list_file: $line"
    }
    dict set cells $name [list $cluster $master $x $y $orient]
  } else {
    error "spare cell check: unparsed line in $list_file: $line"
  }
}
close $file
if {![dict size $clusters] || ![dict size $cells]} {
  error "spare cell check: $list_file lists no spare cells"
}

set used {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set file [open $::env(SPARES_USED)]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} continue
    if {![dict exists $cells $line]} {
      error "spare cell check: $::env(SPARES_USED) names $line, which is no spare cell"
    }
    dict set used $line 1
  }
  close $file
}

# each listed cell: present, same master, place and orientation, fixed and
# dont_touch (the flip-flops from the clock tree on), connected only to its
# cluster's ties, its clock and the supply
set faults {}
set broken_clusters {}
set cts_built [expr {[$block findNet core_clk] ne "NULL" && [llength [lsearch -all -glob [lmap net [$block getNets] {$net getName}] clknet_*]] > 0}]
set by_type {}
set by_vt {}
set area 0.0
proc fault {cluster text} {
  global faults broken_clusters
  lappend faults $text
  dict set broken_clusters $cluster 1
}
dict for {name entry} $cells {
  lassign $entry cluster master_name x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fault $cluster "$name is missing"
    continue
  }
  set master [$inst getMaster]
  if {[$master getName] ne $master_name} {
    fault $cluster "$name is [$master getName], not $master_name"
  }
  lassign [$inst getLocation] px py
  if {abs([um $px] - $x) > 0.0005 || abs([um $py] - $y) > 0.0005 || [$inst getOrient] ne $orient} {
    fault $cluster [format "%s moved to %.3f %.3f %s from %.3f %.3f %s" $name [um $px] [um $py] [$inst getOrient] $x $y $orient]
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    fault $cluster "$name is [$inst getPlacementStatus], not fixed"
  }
  set flop [string match SDF* $master_name]
  if {![$inst isDoNotTouch] && (!$flop || $cts_built)} {
    fault $cluster "$name is not dont_touch"
  }
  regexp {_ASAP7_75t_(\w+)$} $master_name -> vt
  regexp {^spare_\d+_\d+_([a-z0-9]+)_\d+$} $name -> type
  dict incr by_type $type
  dict incr by_vt $vt
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[dict exists $used $name]} continue

  set tie_prefix ${cluster}_lo_
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set pin [$mterm getName]
    set net [$iterm getNet]
    if {[$mterm getSigType] in {POWER GROUND}} {
      set supply [expr {[$mterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $supply} {
        fault $cluster "$name/$pin is not on $supply"
      }
    } elseif {$type eq "tie"} {
      if {$net eq "NULL" || ![string match ${tie_prefix}* [$net getName]]} {
        fault $cluster "$name/$pin does not drive its tie net"
        continue
      }
      foreach load [$net getITerms] {
        set other [[$load getInst] getName]
        if {![string match ${cluster}_* $other]} {
          fault $cluster "tie net [$net getName] reaches $other/[[$load getMTerm] getName]"
        }
      }
      if {[llength [$net getBTerms]]} {
        fault $cluster "tie net [$net getName] reaches a port"
      }
    } elseif {$pin eq "CLK"} {
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" && [$net getName] ne "core_clk"} {
        fault $cluster "$name/CLK is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not a clock net"
      }
    } elseif {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match ${tie_prefix}* [$net getName]]} {
        fault $cluster "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not its tie net"
      }
    } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      fault $cluster "$name/$pin drives [$net getName]"
    }
  }
}
set ties [expr {[dict exists $by_type tie] ? [dict get $by_type tie] : 0}]
set spare_count [expr {[tcl::mathop::+ 0 {*}[dict values $by_type]] - $ties}]
result cells [expr {![llength $faults]}] [format "%d spare cells and %d ties in %d clusters, %.1f um2; by type %s; by Vt %s; %d used%s" \
  $spare_count $ties [dict size $clusters] $area $by_type $by_vt [dict size $used] \
  [expr {[llength $faults] ? ": [join [lrange $faults 0 5] {; }][expr {[llength $faults] > 6 ? " and [expr {[llength $faults] - 6}] more" : ""}]" : ""}]]

# any other cell named as a spare, which the list does not know
set strays {}
foreach inst [$block getInsts] {
  if {[is_spare $inst] && ![dict exists $cells [$inst getName]]} {
    lappend strays [$inst getName]
  }
}
result unlisted [expr {![llength $strays]}] "[llength $strays] spare-named cells not on the list [lrange $strays 0 4]"

# cluster places: within half a pitch of the grid point, clear of macros,
# the keep-out and the pin channels
lassign [spare_grid] columns grid_rows origin_x origin_y pitch_x pitch_y
set forbidden [spare_forbidden]
set place_faults {}
set centres {}
set places {}
dict for {name entry} $clusters {
  lassign $entry i j x0 y0 x1 y1
  set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  set cx [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
  set cy [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]
  set gx [expr {$origin_x + $i * $pitch_x}]
  set gy [expr {$origin_y + $j * $pitch_y}]
  if {$i >= $columns || $j >= $grid_rows || abs($cx - $gx) > $pitch_x / 2.0 || abs($cy - $gy) > $pitch_y / 2.0} {
    lappend place_faults [format "%s at %.2f %.2f is off its grid point %.2f %.2f" $name [um $cx] [um $cy] [um $gx] [um $gy]]
  }
  if {![spare_box_clear $box $forbidden]} {
    lappend place_faults "$name touches a macro, the keep-out or a pin channel"
  }
  lappend places [format "%s(%.1f,%.1f)" $name [um $cx] [um $cy]]
  if {![dict exists $broken_clusters $name]} {
    lappend centres $cx $cy
  }
}
result grid [expr {![llength $place_faults]}] [format "%d clusters on a %.2f x %.2f um grid of %d x %d points, %d complete%s" \
  [dict size $clusters] [um $pitch_x] [um $pitch_y] $columns $grid_rows [expr {[llength $centres] / 2}] \
  [expr {[llength $place_faults] ? ": [join [lrange $place_faults 0 4] {; }]" : ""}]]
puts "clusters: [join $places { }]"

# every register, spares aside, to the nearest complete cluster (Manhattan,
# centre to centre); registers in a pin channel have the channel distance
set channels [spare_channels]
set distances {}
set worst_open {0 ""}
set worst_channel {0 ""}
set far {}
set registers 0
set in_channels 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]] || [is_spare $inst]} continue
  incr registers
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set best inf
  foreach {cx cy} $centres {
    set d [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$d < $best} {
      set best $d
    }
  }
  set best [um $best]
  set channel 0
  foreach box $channels {
    if {[spare_inside $x $y $box]} {
      set channel 1
    }
  }
  incr in_channels $channel
  set limit [expr {$channel ? $spare_channel_distance : $spare_distance}]
  lappend distances [format "%-70s %8.2f %s" [$inst getName] $best [expr {$channel ? "channel" : "open"}]]
  if {$channel && $best > [lindex $worst_channel 0]} {
    set worst_channel [list $best [$inst getName]]
  }
  if {!$channel && $best > [lindex $worst_open 0]} {
    set worst_open [list $best [$inst getName]]
  }
  if {$best > $limit} {
    lappend far [format "%s %.1f um" [$inst getName] $best]
  }
}
file mkdir $build/checks
set file [open $build/checks/spare_distances.txt w]
puts $file "# register, distance in um to the nearest complete spare cluster, and where it lies; written by scripts/check_spares.tcl from $database"
puts $file [join $distances "\n"]
close $file
if {!$registers} {
  error "spare cell check: no registers in $database"
}
result distance [expr {![llength $far]}] [format "%d registers: %d in the open within %.1f um (limit %.0f, worst %s), %d in pin channels within %.1f um (limit %.0f, worst %s)%s" \
  $registers [expr {$registers - $in_channels}] [lindex $worst_open 0] $spare_distance [lindex $worst_open 1] \
  $in_channels [lindex $worst_channel 0] $spare_channel_distance [lindex $worst_channel 1] \
  [expr {[llength $far] ? "; [llength $far] too far: [join [lrange $far 0 4] {; }]" : ""}]]

if {$failures} {
  error "spare cell check: $failures failed"
}
puts "spare cell check: all passed"
