# power of a sign-off run's workload by group, with the clock-pin share of
# registers and macros; SIGNOFF_RUN is the run's folder, REPORT the table
set run $::env(SIGNOFF_RUN)
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
      OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib SIMPLE_${vt}_TT_nldm_211120.lib.gz] {
    read_liberty $libs/asap7sc7p5t_$name
  }
}

# the run's macro views, which sign-off derived from the kit's
foreach lib [glob $run/power/macro*.lib] {
  read_liberty $lib
}
read_db $run/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $run/parasitics/TT.spef] 1]
read_spef $run/parasitics/TT.spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl

set block [ord::get_db_block]

# clock network from the clock ports: buffers, inverters and gates, with
# their sinks and the gate (or port) that each sink hangs on
set tree {}
set sinks {}
set nets {}
foreach port {core_clk ring_clk} {
  lappend nets [[$block findBTerm $port] getNet] $port
}
while {[llength $nets]} {
  set nets [lassign $nets net gate]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDFH|DFFH)} [$master getName]]} {
      dict set sinks [$inst getName] $gate
      continue
    }
    dict set tree [$inst getName] 1
    set below [expr {[string match ICG* [$master getName]] ? [$inst getName] : $gate}]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet] $below
      }
    }
  }
}

proc group_of {inst master} {
  global tree
  set cell [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} {
    return macro
  } elseif {[string match spare_* $name]} {
    return spare_cell
  } elseif {[regexp {^(SDFH|DFFH)} $cell]} {
    return register
  } elseif {[dict exists $tree $name]} {
    return clock_tree
  } elseif {[regexp {(^|/)hold[0-9]+$} $name]} {
    return hold_buffer
  } elseif {[regexp {^(FILLER|TAPCELL|DECAP|TIE)} $cell]} {
    return filler_tap_tie
  } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
    return port_buffer
  } elseif {[regexp {^BUF} $cell]} {
    return repair_buffer
  }
  return logic
}

set scene [sta::cmd_scene]
set table [open $::env(REPORT).instances.tsv w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w"
set groups {}
set clocked {}
foreach sta_inst [sta::network_leaf_instances] {
  set inst [sta::sta_to_db_inst $sta_inst]
  set master [$inst getMaster]
  set group [group_of $inst $master]
  lassign [sta::instance_power $sta_inst $scene] internal switching leakage
  foreach {key value} [list $group,internal $internal $group,switching $switching $group,leakage $leakage] {
    dict set groups $key [expr {([dict exists $groups $key] ? [dict get $groups $key] : 0.0) + $value}]
  }
  dict incr groups $group,count
  if {$group in {register macro}} {
    lappend clocked $sta_inst $group $internal
  }
  puts $table [join [list [$inst getName] [$master getName] $group $internal $switching $leakage] \t]
}
close $table

# clock-pin share: every other pin of registers and macros stopped at its
# recorded duty, so that the clock pins' state conditions still hold. An
# output's internal power is weighted by its related clock pin, so stopping
# the clock instead would count the outputs' power as the clock's
set stopped {}
foreach {sta_inst group internal} $clocked {
  foreach pin [get_pins -of_objects $sta_inst] {
    if {[get_property $pin lib_pin_name] ni {CLK clk rclk wclk}} {
      lappend stopped $pin [lindex [get_property $pin activity] 1]
    }
  }
}

# each setting drops the propagated activities, so none is read in between
foreach {pin duty} $stopped {
  sta::set_power_pin_activity $pin 0.0 $duty
}
set macro_share {}
set by_gate {}
foreach {sta_inst group internal} $clocked {
  set share [lindex [sta::instance_power $sta_inst $scene] 0]
  set key $group,clock
  dict set groups $key [expr {([dict exists $groups $key] ? [dict get $groups $key] : 0.0) + $share}]
  if {$group eq "macro"} {
    lappend macro_share [get_full_name $sta_inst] [get_property $sta_inst ref_name] $share
  } else {
    set gate [dict get $sinks [[sta::sta_to_db_inst $sta_inst] getName]]
    dict incr by_gate $gate,count
    dict set by_gate $gate,clock [expr {([dict exists $by_gate $gate,clock] ? [dict get $by_gate $gate,clock] : 0.0) + $share}]
  }
}

set report [open $::env(REPORT) w]
puts $report "group\tcount\tinternal_mw\tswitching_mw\tleakage_mw\tclock_pin_mw"
foreach group {macro register clock_tree hold_buffer logic repair_buffer port_buffer filler_tap_tie spare_cell} {
  set values [list $group [expr {[dict exists $groups $group,count] ? [dict get $groups $group,count] : 0}]]
  foreach part {internal switching leakage clock} {
    lappend values [format %.4f [expr {([dict exists $groups $group,$part] ? [dict get $groups $group,$part] : 0.0) * 1e3}]]
  }
  puts $report [join $values \t]
}
foreach {name cell share} $macro_share {
  puts $report [format "%s\t%s\tclock_pin_mw %.4f" $name $cell [expr {$share * 1e3}]]
}
foreach key [lsort [dict keys $by_gate *,count]] {
  set gate [string range $key 0 end-6]
  puts $report [format "%s\tregisters %d\tclock_pin_mw %.4f" $gate [dict get $by_gate $key] [expr {[dict get $by_gate $gate,clock] * 1e3}]]
}
puts $report "stopped_pins\t[expr {[llength $stopped] / 2}]"
close $report
puts "power groups: [dict size $tree] clock tree cells, [dict size $sinks] sinks"
