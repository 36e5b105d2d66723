source $::env(PROJECT_ROOT)/flow/load.tcl
set ::clock_tree_built 1
set eco $::env(ECO_DIR)
load_stage $final_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]

# instances by their names without escapes, as the map and the netlist
# difference write them
foreach inst [$block getInsts] {
  set instance([string map {\\ {}} [$inst getName]]) $inst
}

proc find_pin {ref} {
  global instance
  set cut [string last / $ref]
  set name [string range $ref 0 [expr {$cut - 1}]]
  if {![info exists instance($name)]} {
    error "eco1: no instance $name"
  }
  set iterm [$instance($name) findITerm [string range $ref [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    error "eco1: no pin $ref"
  }
  return $iterm
}

# a net named by a pin is release 1.3's, any other name a new one
proc find_net {ref} {
  global block
  if {[string first / $ref] >= 0} {
    set net [[find_pin $ref] getNet]
    if {$net eq "NULL"} {
      error "eco1: $ref is unconnected"
    }
    return $net
  }
  set net [$block findNet $ref]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $ref]
    $net setSigType SIGNAL
  }
  return $net
}

# registers whose next state the change alters
set changed {}
set file [open $eco/netlist_diff.txt]
foreach line [split [read $file] "\n"] {
  if {[lindex $line 0] eq "changed"} {
    lappend changed [lindex $line 1]
  }
}
close $file
if {![llength $changed]} {
  error "eco1: the netlist difference names no changed register"
}

# the map
set moves {}
set uses {}
set map [expr {[info exists ::env(ECO_MAP)] ? $::env(ECO_MAP) : "$::env(PROJECT_ROOT)/eco/eco1_spares.txt"}]
set file [open $map]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "move"} {
    lappend moves [lindex $words 1] [lindex $words 2]
  } else {
    lappend uses [lindex $words 0] [lrange $words 1 end]
  }
}
close $file

# every used pin of a spare is an input on one of its cluster's ties or an
# open output
foreach {name pins} $uses {
  if {![info exists instance($name)] || ![is_spare $instance($name)]} {
    error "eco1: $name is no spare cell"
  }
  foreach pair $pins {
    lassign [split $pair =] pin ref
    set iterm [find_pin $name/$pin]
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_lo_* [$net getName]])} {
      error "eco1: $name/$pin is not on a tie"
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      error "eco1: $name/$pin already drives [$net getName]"
    }
  }
}

global_route -start_incremental
set touched {}

# event loads move to the gated event, scan inputs stay
foreach {ref name} $moves {
  set old [find_net $ref]
  set new [find_net $name]
  lappend touched $old $new
  foreach iterm [$old getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
    if {[is_spare [$iterm getInst]]} continue
    $iterm disconnect
    $iterm connect $new
    puts "eco1: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves from [$old getName] to $name"
  }
}

# spare pins leave their ties for the new nets; the spares and ties stay
# dont_touch
foreach {name pins} $uses {
  set inst $instance($name)
  $inst setDoNotTouch 0
  foreach pair $pins {
    lassign [split $pair =] pin ref
    set iterm [find_pin $name/$pin]
    set net [find_net $ref]
    set tie [$iterm getNet]
    if {$tie ne "NULL"} {
      lappend touched $tie
      $tie setDoNotTouch 0
      $iterm disconnect
      $tie setDoNotTouch 1
    }
    $iterm connect $net
    lappend touched $net
  }
  $inst setDoNotTouch 1
  lassign [$inst getLocation] x y
  puts [format "eco1: %s (%s) at %.3f %.3f um: %s" $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $pins]
}

# the registers that the moved loads reach through logic are exactly the
# changed ones
set reached {}
set front {}
foreach {ref name} $moves {
  lappend front [find_net $name]
}
array set seen {}
while {[llength $front]} {
  set front [lassign $front net]
  if {[info exists seen($net)]} continue
  set seen($net) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend reached [string map {\\ {}} [$inst getName]]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend front [$output getNet]
      }
    }
  }
}
set reached [lsort -unique $reached]
if {$reached ne [lsort -unique $changed]} {
  error "eco1: the moved loads reach [llength $reached] registers, the netlist difference changes [llength $changed]: [join $reached] against [join $changed]"
}
puts "eco1: the moved loads reach the [llength $reached] changed registers and no other"

# only the touched nets lose their wires
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco1: [llength $touched] nets routed again: [join [lsort [lmap net $touched {$net getName}]]]"
global_route -end_incremental

# kept wiring leaves its rule for the route, as in the repair rounds
set ruled {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
    lappend ruled $net $rule
    $net setNonDefaultRule NULL
  }
}

# a pin without access point (DRT-1231) gets its cell's nets routed again
for {set attempt 1} {[catch {detailed_route -output_drc $eco/eco1_drc.rpt -verbose 1} message]} {incr attempt} {
  set pins [lsort -unique [lmap {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $message] {set pin}]]
  if {$attempt > 3 || ![string match *DRT-1231* $message] || ![llength $pins]} {
    error "eco1: detailed route stopped ($message)"
  }
  global_route -start_incremental
  foreach pin $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco1: $pin had no access point, its cell's nets are routed again"
  }
  global_route -end_incremental
}
set markers [drt::detailed_route_num_drvs]
foreach {net rule} $ruled {
  $net setNonDefaultRule $rule
}
global_connect

# the database goes out ahead of extraction, which drops the router's patches
file mkdir $eco/mfr
write_db $eco/mfr/final.odb
write_def $eco/mfr/final.def
set ::env(EXTRACT_DB) $eco/mfr/final.odb
set ::env(EXTRACT_SPEF) $eco/eco1.spef
file delete $eco/eco1.spef
exec openroad -exit -no_init -threads 8 -log $eco/eco1_extract.log $::env(PROJECT_ROOT)/flow/extract.tcl >& /dev/null
read_corner_parasitics $eco/eco1.spef

stage_report eco1 [concat [clock_figures] [list router_markers $markers spares_used [expr {[llength $uses] / 2}] nets_touched [llength $touched]]]
report_checks -path_delay max -scenes slow -through [get_nets eco1_*] -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -through [get_nets eco1_*] -format full_clock_expanded
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
if {$markers} {
  error "eco1: detailed route left $markers markers"
}
