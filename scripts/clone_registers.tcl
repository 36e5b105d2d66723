set block [ord::get_db_block]
set db [ord::get_db]
set fanout_limit 24
set inverter_master [$db findMaster INVx2_ASAP7_75t_L]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# real sinks of a register output as {kind pin polarity x y}, with the
# buffers, inverters and nets between them
proc register_sinks {net} {
  set sinks {}
  set cells {}
  set nets {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net polarity
    if {$net in $nets} continue
    lappend nets $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} continue
      set box [$bterm getBBox]
      lappend sinks [list bterm $bterm $polarity [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend cells $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$polarity ^ [string match INV* $master]}]]
          }
        }
      } else {
        lappend sinks [list iterm $iterm $polarity {*}[center $inst]]
      }
    }
  }
  list $sinks $cells [lrange $nets 1 end]
}

proc centroid {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    incr x [lindex $sink 3]
    incr y [lindex $sink 4]
  }
  list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
}

# fewest groups of at most size sinks, by halving along the wider spread
proc split_groups {sinks size} {
  set count [llength $sinks]
  if {$count <= $size} {
    return [list $sinks]
  }
  set groups [expr {($count + $size - 1) / $size}]
  set first_groups [expr {$groups / 2}]
  set first_count [expr {round(double($count) * $first_groups / $groups)}]
  set xs [lmap sink $sinks {lindex $sink 3}]
  set ys [lmap sink $sinks {lindex $sink 4}]
  set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$x_spread >= $y_spread ? 3 : 4}] $sinks]
  concat [split_groups [lrange $sorted 0 [expr {$first_count - 1}]] $size] \
    [split_groups [lrange $sorted $first_count end] $size]
}

proc unique_name {name} {
  set block [ord::get_db_block]
  set index 1
  while {[$block findInst $name$index] ne "NULL" || [$block findNet $name${index}_out] ne "NULL"} {
    incr index
  }
  return $name$index
}

# registers over the limit
# every scan register gets one more load when the chains are stitched, the
# next register's scan input or a scan_out port, so scan registers keep one
# load free
proc registers_over {} {
  global fanout_limit
  set over {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master]} continue
    set size [expr {[string match SDF* $master] ? $fanout_limit - 1 : $fanout_limit}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set count [llength [lindex [register_sinks [$iterm getNet]] 0]]
      if {$count > $size} {
        lappend over [list $inst $iterm $size $count]
      }
    }
  }
  return $over
}

proc clone_register {inst output size} {
  global inverter_master clone_counts
  set block [ord::get_db_block]
  set name [$inst getName]
  set net [$output getNet]
  lassign [register_sinks $net] sinks cells nets

  # the register keeps the group nearest to it
  set groups [split_groups $sinks $size]
  lassign [center $inst] x0 y0
  set nearest 0
  set best ""
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [centroid [lindex $groups $index]] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $index
    }
  }
  set groups [concat [list [lindex $groups $nearest]] [lreplace $groups $nearest $nearest]]

  # the old buffer tree goes; repair_design buffers each group again
  foreach sink $sinks {
    [lindex $sink 1] disconnect
  }
  foreach cell $cells {
    odb::dbInst_destroy $cell
    dict incr clone_counts removed
  }
  foreach old $nets {
    odb::dbNet_destroy $old
  }

  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "SI"} {
      dict set inputs [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  foreach group $groups {
    lassign [centroid $group] x y
    if {$group eq [lindex $groups 0]} {
      set driver_net $net
    } else {
      # a copy is named after its register with $clone and a number appended,
      # the way Yosys appends its own suffixes, so the logic check traces it
      # back to the RTL register. Copies named with _clone left the copied
      # state registers (scan_cand, word_index) without a partner.
      set clone_name [unique_name ${name}\$clone]
      set clone [odb::dbInst_create $block [$inst getMaster] $clone_name]
      dict for {pin input} $inputs {
        [$clone findITerm $pin] connect $input
      }
      set driver_net [odb::dbNet_create $block ${clone_name}_out]
      [$clone findITerm [[$output getMTerm] getName]] connect $driver_net
      $clone setOrient [$inst getOrient]
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      dict incr clone_counts clones
    }

    # sinks that saw the register through an odd number of inverters get
    # their own inverter at their centroid
    foreach sink [lsearch -all -inline -index 2 -integer $group 0] {
      [lindex $sink 1] connect $driver_net
    }
    set inverted [lsearch -all -inline -index 2 -integer $group 1]
    if {[llength $inverted]} {
      set inverter_name [unique_name ${name}_invert]
      set inverter [odb::dbInst_create $block $inverter_master $inverter_name]
      [$inverter findITerm A] connect $driver_net
      set inverted_net [odb::dbNet_create $block ${inverter_name}_out]
      [$inverter findITerm Y] connect $inverted_net
      foreach sink $inverted {
        [lindex $sink 1] connect $inverted_net
      }
      $inverter setLocation {*}[centroid $inverted]
      $inverter setPlacementStatus PLACED
      dict incr clone_counts inverters
    }
  }
  llength $groups
}

# a clone's D pin loads the net that feeds the register, so a register that
# drives another register directly, as a reset root drives its leaves, can
# pass the limit only after its loads are cloned; a few passes settle it
set clone_counts {clones 0 inverters 0 removed 0}
set report [open $build/5_clones.txt w]
puts $report [format "%-6s %-60s %6s %7s" pass register sinks copies]
set first_over ""
set most_before 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set over [registers_over]
  if {$first_over eq ""} {
    set first_over [llength $over]
    foreach entry $over {
      set most_before [expr {max($most_before, [lindex $entry 3])}]
    }
  }
  if {![llength $over]} break
  foreach entry $over {
    lassign $entry inst output size count
    set name [$inst getName]
    set copies [clone_register $inst $output $size]
    puts $report [format "%-6d %-60s %6d %7d" $pass $name $count $copies]
  }
}
close $report

# the same count after cloning
set most_after 0
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set most_after [expr {max($most_after, [llength [lindex [register_sinks [$iterm getNet]] 0]])}]
    }
  }
}
puts "register cloning: $first_over registers over their limit, at most $most_before sinks;\
  [dict get $clone_counts clones] clones and [dict get $clone_counts inverters] inverters added,\
  [dict get $clone_counts removed] buffers and inverters removed; at most $most_after sinks after"
