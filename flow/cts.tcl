source $::env(PROJECT_ROOT)/flow/load.tcl
load_stage $build/5_place.odb
set block [ord::get_db_block]

set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer M5

# nets of the ungated tree above its leaves, with their drivers' places
proc tree_taps {root} {
  set taps {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    set below {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        # dummy loads have no output net
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend below $output
        }
      } elseif {[regexp {^(SDFH|DFFH)} $master]} {
        incr registers
      }
    }
    lappend nets {*}$below
    set driver [net_driver $net]
    if {!$registers && $driver ne ""} {
      lassign [$driver getLocation] x y
      lappend taps $net $x $y
    }
  }
  return $taps
}

# port buffers
# placement leaves ports on logic, and buffer_ports passes over the inputs
# under case analysis, so scan_en and scan_in get theirs here (insert_buffer
# crashes on a port's net); scan_en then gets its fanout tree from
# repair_design with its case lifted
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set core [$block getCoreArea]
foreach port [get_ports {scan_en scan_in[*]}] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  set name [string map {[ _ ] ""} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] input_$name]
  set inner [odb::dbNet_create $block ${name}_buffered]
  foreach iterm [$net getITerms] {
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [$core yMin]
  $buffer setPlacementStatus PLACED
}
scan_timing
estimate_parasitics -placement
repair_design
detailed_placement

# macro clock gates
# the tree builder gives macros a tree of their own, out of step with the
# registers, so the clock pins of the gates in front of the macros leave the
# net for the build and join the register tree after it
set clock_net [[$block findBTerm core_clk] getNet]
set macro_gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    error "macro [$inst getName] is clocked without its gate"
  }
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      lappend macro_gates [list [[$load getInst] getName] $iterm $load]
      break
    }
  }
}
foreach gate $macro_gates {
  [lindex $gate 1] disconnect
}

# gates beside their macro pins
# global placement draws a gate towards the driver of its enable, up to
# 18 um from the pin that it clocks, so each gate is moved to its pin,
# outside the macro, and legalized with the tree's buffers. An ICGx1 drives
# the 25 fF macro pin at 232 ps of slew and 149 ps of delay at SS, so the
# gates take the largest size (52 ps of slew and of delay)
set macro_gate_cell ICGx5_ASAP7_75t_L
foreach gate $macro_gates {
  lassign $gate name gate_pin macro_pin
  replace_cell [[$gate_pin getInst] getName] $macro_gate_cell
  lassign [$macro_pin getAvgXY] found pin_x pin_y
  set box [[$macro_pin getInst] getBBox]
  set side [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? -1 : 1}]
  set inst [$gate_pin getInst]
  $inst setLocation [expr {$pin_x + $side * 1500}] $pin_y
  $inst setPlacementStatus PLACED
}

# clock tree
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

# spare flip-flops, now on leaves of the tree, become dont_touch like the
# other spare cells (a dont_touch register stops the tree builder, ODB-0370)
foreach inst [$block getInsts] {
  if {[is_spare $inst]} {
    $inst setDoNotTouch 1
  }
}

# macros on the register tree
# each macro's buffer sits beside its gates and taps the ungated tree at one
# of the nets whose drivers lie nearest; of those, the tap that clocks the
# macro, through its gate, latest within macro_clock_lead ahead of the
# registers' mean is kept, so that the macro's inputs need few hold buffers
# and its paths keep ample setup slack
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [expr {[mean_clock_arrival core_clk slow] - $macro_clock_lead}]
set taps [tree_taps $clock_net]
set macro_insts [lsort -unique [lmap gate $macro_gates {lindex $gate 0}]]
foreach name $macro_insts {
  set pins {}
  set clock_pins {}
  foreach gate $macro_gates {
    lassign $gate macro gate_pin macro_pin
    if {$macro eq $name} {
      lappend pins $gate_pin
      lappend clock_pins [get_pins $name/[[$macro_pin getMTerm] getName]]
    }
  }
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set near {}
  foreach {net x y} $taps {
    lappend near [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
  }
  set near [lrange [lsort -real -index 0 $near] 0 [expr {$macro_clock_taps - 1}]]
  set buffer [buffer_clock_pins $pins [lindex $near 0 1] [string map {/ _} $name]]
  set choice {}
  foreach candidate $near {
    [$buffer findITerm A] connect [lindex $candidate 1]
    estimate_parasitics -placement
    set latency [tcl::mathfunc::max {*}[lmap pin $clock_pins {get_property $pin arrival_max_rise}]]
    set score [expr {$latency <= $target ? $target - $latency : 1000 + $latency - $target}]
    if {![llength $choice] || $score < [lindex $choice 0]} {
      set choice [list $score [lindex $candidate 1] $latency]
    }
  }
  lassign $choice score feed latency
  [$buffer findITerm A] connect $feed
  puts [format "macro clock %s from %s, %.1f ps, target %.1f ps" $name [$feed getName] $latency $target]
}

# scan chains by clock gate and leaf
source $::env(PROJECT_ROOT)/scripts/scan_restitch.tcl

# timing after the tree
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
scan_timing
estimate_parasitics -placement
report_clock_latency -scenes slow
stage_report 6_cts_tree [clock_figures]

# clock pins over 50 ps before routing
repair_clock_slew 50
estimate_parasitics -placement

repair_timing -setup -repair_tns 100 -setup_margin $setup_margin

# registers still short of setup
set skewed [useful_skew]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin

repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
stage_report 6_cts [concat [clock_figures] [list useful_skew_registers $skewed]]
global_connect

write_db $build/6_cts.odb
