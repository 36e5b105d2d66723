set block [ord::get_db_block]
source $::env(PROJECT_ROOT)/scripts/hierarchy.tcl

# hold at FF of a direct register link, as hold repair sees it: clock to
# output (33 ps) and the bare wire, less the SI hold time and the 8 ps
# uncertainty, plus the early clock arrival of the launch register, less the
# late one of the capture register, plus the reconvergence credit. The late
# arrival at FF is the early one scaled by the derates of the clocks
set link_allowance 19.8
set late_ratio [expr {1.05 / 0.95}]
set hold_target 10.0
set hold_buffer_delay 13.95

# leaves and gates of one chain are taken in falling clock arrival, so that
# each link launches no earlier than it captures; among the groups within
# this window of the latest one left, the nearest comes first
set gate_window 4.0
set leaf_window 4.0

proc position {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc is_synchronizer {inst} {
  string match sync_cell* [parent_module $inst]
}

# chain tracing
# the SI pin or scan_out port that a net reaches through buffers
proc next_scan_load {net} {
  set nets [list $net]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $iterm]
      } elseif {[is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan restitch: scan net [$net getName] reaches [llength $found] scan loads"
  }
  lindex $found 0
}

# the pin or port to move onto the new last register: the sink nearest the
# register on the path to scan_out whose buffers drive nothing else
proc tail_sink {bterm} {
  set sink $bterm
  set net [$bterm getNet]
  while 1 {
    set driver [driver_iterm $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} break
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$loads != 1} break
    set sink [[$driver getInst] findITerm A]
    set net [$sink getNet]
  }
  return $sink
}

proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set members {}
  set pins {}
  set head ""
  while 1 {
    lassign [next_scan_load $net] kind target
    if {$kind eq "port"} {
      if {[$target getName] ne "scan_out\[$chain\]"} {
        error "scan restitch: chain $chain ends on [$target getName]"
      }
      break
    }
    if {$head eq ""} {
      set head [$target getNet]
    }
    set inst [$target getInst]
    lappend members $inst
    lappend pins $target
    set net [[$inst findITerm QN] getNet]
  }
  list $members $pins $head [tail_sink [$block findBTerm scan_out\[$chain\]]]
}

# clock tree
# each register's leaf is its clock net, and its gate the nearest clock gate
# above it, or the port on the ungated tree; the nodes above a leaf are kept
# for the reconvergence credit of each link
source $::env(PROJECT_ROOT)/scripts/clock_trace.tcl
proc clock_nodes {net} {
  lassign [clock_trace $net] status root nodes
  switch $status {
    port {return $nodes}
    undriven {error "scan restitch: clock net $root has no driver"}
    driven {error "scan restitch: a clock net is driven by $root"}
    default {error "scan restitch: clock trace too deep"}
  }
}

estimate_parasitics -placement
set leaf_nodes {}
set node_credit {}
set register_data {}
proc register_info {inst} {
  global leaf_nodes node_credit late_ratio register_data
  set name [$inst getName]
  if {[dict exists $register_data $name]} {
    return [dict get $register_data $name]
  }
  set leaf [[$inst findITerm CLK] getNet]
  set leaf_name [$leaf getName]
  if {![dict exists $leaf_nodes $leaf_name]} {
    set nodes [clock_nodes $leaf]
    dict set leaf_nodes $leaf_name $nodes
    foreach node $nodes {
      if {![dict exists $node_credit $node]} {
        set early [get_property [get_pins $node] arrival_min_rise]
        dict set node_credit $node [expr {$early * ($late_ratio - 1)}]
      }
    }
  }
  set gate [lindex [dict get $leaf_nodes $leaf_name] end]
  foreach node [dict get $leaf_nodes $leaf_name] {
    if {[string match */GCLK $node]} {
      set gate $node
      break
    }
  }
  set early [get_property [get_pins $name/CLK] arrival_min_rise]
  set info [list $leaf_name $gate $early [position $inst]]
  dict set register_data $name $info
  return $info
}

proc credit {launch_leaf capture_leaf} {
  global leaf_nodes node_credit
  set above [dict get $leaf_nodes $launch_leaf]
  foreach node [dict get $leaf_nodes $capture_leaf] {
    if {[lsearch -exact $above $node] >= 0} {
      return [dict get $node_credit $node]
    }
  }
  return 0.0
}

# estimated hold buffers and wire of an order
proc link_buffers {launch capture} {
  global link_allowance late_ratio hold_target hold_buffer_delay
  lassign [register_info $launch] launch_leaf - launch_early
  lassign [register_info $capture] capture_leaf - capture_early
  set slack [expr {$launch_early - $capture_early * $late_ratio + [credit $launch_leaf $capture_leaf] + $link_allowance}]
  expr {$slack >= $hold_target ? 0 : int(ceil(($hold_target - $slack) / $hold_buffer_delay))}
}

proc order_figures {order} {
  set buffers 0
  set links 0
  set wire 0
  foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
    set count [link_buffers $launch $capture]
    incr buffers $count
    incr links [expr {$count > 0}]
    set wire [expr {$wire + [distance [lindex [register_info $launch] 3] [lindex [register_info $capture] 3]]}]
  }
  list $buffers $links $wire
}

# ordering
# groups are {arrival members}; each group is entered at the member nearest
# the chain's end so far
proc nearest_member {members point} {
  set best ""
  foreach inst $members {
    set gap [distance $point [lindex [register_info $inst] 3]]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $inst]
    }
  }
  return $best
}

proc next_group {groups point window} {
  set latest [tcl::mathfunc::max {*}[lmap group $groups {lindex $group 0}]]
  set best ""
  set index 0
  foreach group $groups {
    if {[lindex $group 0] >= $latest - $window} {
      set gap [lindex [nearest_member [lindex $group 1] $point] 0]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $index]
      }
    }
    incr index
  }
  lindex $best 1
}

proc mean_arrival {members} {
  set sum 0.0
  foreach inst $members {
    set sum [expr {$sum + [lindex [register_info $inst] 2]}]
  }
  expr {$sum / [llength $members]}
}

# registers of a leaf, nearest first from where the chain stands
proc order_leaf {members point} {
  set order {}
  while {[llength $members]} {
    set inst [lindex [nearest_member $members $point] 1]
    lappend order $inst
    set members [lsearch -all -inline -exact -not $members $inst]
    set point [lindex [register_info $inst] 3]
  }
  return $order
}

proc order_chain {members start} {
  global gate_window leaf_window
  set gates {}
  foreach inst $members {
    lassign [register_info $inst] leaf gate
    dict lappend gates $gate $leaf $inst
  }

  set order {}
  set point $start
  set gate_groups {}
  dict for {gate pairs} $gates {
    set insts [lmap {leaf inst} $pairs {set inst}]
    lappend gate_groups [list [mean_arrival $insts] $insts $pairs]
  }
  while {[llength $gate_groups]} {
    set index [next_group $gate_groups $point $gate_window]
    set pairs [lindex $gate_groups $index 2]
    set gate_groups [lreplace $gate_groups $index $index]

    set leaves {}
    foreach {leaf inst} $pairs {
      dict lappend leaves $leaf $inst
    }
    set leaf_groups [lmap {leaf insts} $leaves {list [mean_arrival $insts] $insts}]
    while {[llength $leaf_groups]} {
      set index [next_group $leaf_groups $point $leaf_window]
      set placed [order_leaf [lindex $leaf_groups $index 1] $point]
      set leaf_groups [lreplace $leaf_groups $index $index]
      lappend order {*}$placed
      set point [lindex [register_info [lindex $placed end]] 3]
    }
  }

  # never end on a synchronizer stage
  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    if {![is_synchronizer [lindex $order $last]]} break
  }
  if {$last < 0} {
    error "scan restitch: a chain holds only synchronizer stages"
  }
  set tail [lindex $order $last]
  concat [lreplace $order $last $last] [list $tail]
}

# buffers left without a load once their SI pins move
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_iterm $net]
    if {[llength [$net getITerms]] > 1 || $driver eq "" || ![is_buffer [$driver getInst]]} {
      return
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
    incr ::removed_buffers
  }
}

# restitch
set dbu [$block getDbUnitsPerMicron]
set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
set removed_buffers 0
set totals {0 0 0 0 0 0}
set summary {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [trace_chain $chain] members pins head sink
  set head_driver [driver_iterm $head]
  if {$head_driver eq ""} {
    set start [position [$block findBTerm scan_in\[$chain\]]]
  } else {
    set start [position [$head_driver getInst]]
  }
  set order [order_chain $members $start]
  if {[lsort [lmap inst $order {$inst getName}]] ne [lsort [lmap inst $members {$inst getName}]]} {
    error "scan restitch: chain $chain lost its registers"
  }
  set before [order_figures $members]
  set after [order_figures $order]
  set totals [lmap total $totals value [concat $before $after] {expr {$total + $value}}]

  # the head keeps its port buffer, the tail its path to scan_out
  set old_nets [lsort -unique [concat [lmap pin $pins {$pin getNet}] [list [$sink getNet]]]]
  foreach pin $pins {
    $pin disconnect
  }
  set net $head
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $sink disconnect
  $sink connect $net
  foreach old $old_nets {
    remove_unloaded $old
  }
  set traced [lindex [trace_chain $chain] 0]
  if {[lmap inst $traced {$inst getName}] ne [lmap inst $order {$inst getName}]} {
    error "scan restitch: chain $chain does not follow its new order"
  }

  set leaves [llength [lsort -unique [lmap inst $order {lindex [register_info $inst] 0}]]]
  set gates [llength [lsort -unique [lmap inst $order {lindex [register_info $inst] 1}]]]
  lappend summary [format "%-6d %-6d %-6d %-6d %-6d %-8.0f %-6d %.0f" $chain [llength $order] $gates $leaves \
    [lindex $before 0] [expr {[lindex $before 2] / $dbu}] [lindex $after 0] [expr {[lindex $after 2] / $dbu}]]
}

# a new link can run far from its launch register and slow every load of its
# net (up to 334 ps on cts-2 without this), so the nets are repaired as after
# the first stitch
estimate_parasitics -placement
repair_design

set file [open $build/6_scan_chains.txt w]
puts $file [format "%-6s %-6s %-6s %-6s %-6s %-8s %-6s %s" chain length gates leaves before wire_um after wire_um]
puts $file [join $summary \n]
close $file
lassign $totals before_buffers before_links before_wire after_buffers after_links after_wire
puts [format "scan restitch: %d chains by clock gate and leaf; hold buffers estimated at FF %d on %d links before, %d on %d links after; chain wire %.0f um before, %.0f um after; %d scan buffers removed" \
  $chain_count $before_buffers $before_links $after_buffers $after_links \
  [expr {$before_wire / $dbu}] [expr {$after_wire / $dbu}] $removed_buffers]
