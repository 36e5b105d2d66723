set block [ord::get_db_block]

# clock root of a register, through clock gates, buffers and inverters
source $::env(PROJECT_ROOT)/scripts/clock_trace.tcl
proc clock_root {net} {
  lassign [clock_trace $net] status root
  switch $status {
    port {return $root}
    undriven {error "clock net $root has no driver"}
    driven {error "clock net [$net getName] is driven by $root"}
    default {error "clock trace too deep"}
  }
}

proc position {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_x {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

source $::env(PROJECT_ROOT)/scripts/hierarchy.tcl

proc is_synchronizer {inst} {
  string match sync_cell* [parent_module $inst]
}

# registers by domain; spare flip-flops join no chain, so that a
# metal-only change that uses one leaves every chain as it is
set registers(core_clk) {}
set registers(ring_clk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![info exists registers($root)]} {
    error "[$inst getName] is clocked from $root"
  }
  lassign [position $inst] x y
  lappend registers($root) [list $x $y $inst]
}

# chains in pin order along the south edge, strips west to east
proc by_pin {chains} {
  set ranked {}
  foreach chain $chains {
    lappend ranked [list [pin_x scan_in\[$chain\]] $chain]
  }
  lmap entry [lsort -integer -index 0 $ranked] {lindex $entry 1}
}
set core_list {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend core_list $chain
}
set ring_list {}
for {set chain $core_chains} {$chain < $core_chains + $ring_chains} {incr chain} {
  lappend ring_list $chain
}
set core_order [by_pin $core_list]
set ring_order [by_pin $ring_list]

proc stitch {chain members} {
  set block [ord::get_db_block]

  # a chain climbs the west half of its strip and returns down the east
  # half, so that it starts and ends near its pins on the south edge
  set members [lsort -integer -index 0 $members]
  set half [expr {[llength $members] / 2}]
  set up [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $members $half end]]
  set order [lmap entry [concat $up $down] {lindex $entry 2}]

  # never end on a synchronizer stage
  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    if {![is_synchronizer [lindex $order $last]]} break
  }
  if {$last < 0} {
    error "chain $chain holds only synchronizer stages"
  }
  set tail [lindex $order $last]
  set order [concat [lreplace $order $last $last] [list $tail]]

  set scan_in [$block findBTerm scan_in\[$chain\]]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in\[$chain\]]
    $scan_in connect $net
  }
  # SDFH has only QN, so the chains invert
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $net
    }
  }

  # the output port leaves its tie cell for the last register
  set scan_out [$block findBTerm scan_out\[$chain\]]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    if {[llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $net
  return $order
}

proc stitch_domain {registers chains} {
  set registers [lsort -integer -index 0 $registers]
  set count [llength $chains]
  set total [llength $registers]
  set report {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set chain [lindex $chains $index]
    set order [stitch $chain [lrange $registers $first $last]]
    lappend report [list $chain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
  return $report
}

set chain_report [concat \
  [stitch_domain $registers(core_clk) $core_order] \
  [stitch_domain $registers(ring_clk) $ring_order]]

# tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loaded 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      set loaded 1
    }
  }
  if {!$loaded} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}

set file [open $build/scan_chains.txt w]
puts $file [format "%-6s %-6s %-8s %s" chain length domain "first / last"]
foreach entry [lsort -integer -index 0 $chain_report] {
  lassign $entry chain length first last
  set domain [expr {$chain < $core_chains ? "core_clk" : "ring_clk"}]
  puts $file [format "%-6d %-6d %-8s %s / %s" $chain $length $domain $first $last]
}
close $file
puts "scan stitch: [llength $registers(core_clk)] core and [llength $registers(ring_clk)] ring registers in [llength $chain_report] chains"
