source $::env(PROJECT_ROOT)/flow/load.tcl

source $::env(PROJECT_ROOT)/scripts/check_database.tcl
set database [read_check_database "macro gate report"]

# a database with its tree is timed with propagated clocks; a placed one
# with ideal clocks, and each macro gate then takes the lead that the tree
# will give it
set block [ord::get_db_block]
set built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set built 1
    break
  }
}
if {$built} {
  set ::clock_tree_built 1
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc

# gates whose clock output reaches a macro
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      lappend gates [list $inst $load]
    }
  }
}
if {[llength $gates] == 0} {
  error "macro gate report: no gate drives a macro clock pin in $database"
}

# the gate's own delay, from the tree stage, adds to the lead at its clock pin
if {!$built} {
  set gate_delay [expr {[info exists ::env(GATE_DELAY)] ? $::env(GATE_DELAY) : 25}]
  set lead [expr {-$macro_clock_lead - $gate_delay}]
  foreach gate $gates {
    set_clock_latency $lead [get_pins [[lindex $gate 0] getName]/CLK]
  }
}

set mean [lindex [dict get [clock_figures] core_clk_latency_slow_ps] 1]
set dbu [$block getDbUnitsPerMicron]
if {$built} {
  puts [format "%s, propagated clocks, register mean arrival %.1f ps at SS (mean_clock_arrival %.1f ps)" \
    $database $mean [mean_clock_arrival core_clk slow]]
} else {
  puts [format "%s, ideal clocks, gate clock pins at %.1f ps" $database $lead]
}
puts [format "%-34s %-5s %9s %8s %8s %8s %8s %8s %8s" gate pin distance clock macro lead slew setup hold]
foreach gate $gates {
  lassign $gate inst load
  set name [$inst getName]
  lassign [[$inst findITerm GCLK] getAvgXY] found gate_x gate_y
  lassign [$load getAvgXY] found pin_x pin_y
  set distance [expr {(abs($gate_x - $pin_x) + abs($gate_y - $pin_y)) / double($dbu)}]
  set enable [get_pins $name/ENA]
  set setup [get_property [lindex [find_timing_paths -to $enable -path_delay max -scenes slow] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $enable -path_delay min -scenes fast] 0] slack]
  if {$built} {
    set clock [get_property [get_pins $name/CLK] arrival_max_rise]
    set macro_pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    set macro [get_property $macro_pin arrival_max_rise]
    set slew [expr {max([get_property $macro_pin slew_max_rise], [get_property $macro_pin slew_max_fall])}]
    set arrivals [format "%8.1f %8.1f %8.1f %8.1f" $clock $macro [expr {$mean - $macro}] $slew]
  } else {
    set arrivals [format "%8s %8s %8s %8s" - - - -]
  }
  puts [format "%-34s %-5s %8.1fu %s %8.1f %8.1f" $name [[$load getMTerm] getName] $distance $arrivals $setup $hold]
}

# worst enable path and the gates' own checks at both corners
set enables [get_pins -of_objects [get_cells [lmap gate $gates {[lindex $gate 0] getName}]] -filter "lib_pin_name == ENA"]
foreach {scene side} {slow max slow min fast max fast min} {
  set path [lindex [find_timing_paths -to $enables -path_delay $side -scenes $scene] 0]
  puts [format "enables %s %s: worst slack %.1f ps at %s" $scene [expr {$side eq "max" ? "setup" : "hold"}] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -scenes slow -to $enables -format full_clock_expanded
report_checks -path_delay min -scenes fast -to $enables -format full_clock_expanded
report_check_types -clock_gating_setup -clock_gating_hold
