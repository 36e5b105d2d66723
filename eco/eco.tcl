# a metal-only ECO of a routed release: ECO_NAME names it (its messages, new
# nets and reports), ECO_START is the database that it changes, ECO_MAP the
# map of spare cells and moved loads, and ECO_DIR the folder of its results,
# which holds the netlist difference
source $::env(PROJECT_ROOT)/flow/load.tcl
set ::clock_tree_built 1
set eco $::env(ECO_DIR)
set eco_name $::env(ECO_NAME)
load_stage $::env(ECO_START)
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
    error "$::eco_name: no instance $name"
  }
  set iterm [$instance($name) findITerm [string range $ref [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    error "$::eco_name: no pin $ref"
  }
  return $iterm
}

# a net named by a pin is the starting database's, any other name a new one
proc find_net {ref} {
  global block
  if {[string first / $ref] >= 0} {
    set net [[find_pin $ref] getNet]
    if {$net eq "NULL"} {
      error "$::eco_name: $ref is unconnected"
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
  error "$::eco_name: the netlist difference names no changed register"
}

# the map
set moves {}
set pin_moves {}
set uses {}
set file [open $::env(ECO_MAP)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    move {lappend moves [lindex $words 1] [lindex $words 2]}
    pin {lappend pin_moves [lindex $words 1] [lindex $words 2]}
    default {lappend uses [lindex $words 0] [lrange $words 1 end]}
  }
}
close $file
if {![llength $moves] && ![llength $pin_moves]} {
  error "$::eco_name: the map moves no load"
}

# every used pin of a spare is an input on one of its cluster's ties or an
# open output
foreach {name pins} $uses {
  if {![info exists instance($name)] || ![is_spare $instance($name)]} {
    error "$::eco_name: $name is no spare cell"
  }
  foreach pair $pins {
    lassign [split $pair =] pin ref
    set iterm [find_pin $name/$pin]
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_lo_* [$net getName]])} {
      error "$::eco_name: $name/$pin is not on a tie"
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      error "$::eco_name: $name/$pin already drives [$net getName]"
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
    puts "$::eco_name: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves from [$old getName] to [$new getName]"
  }
}

# single input pins move to the net of another pin
foreach {ref to} $pin_moves {
  set iterm [find_pin $ref]
  if {![$iterm isInputSignal]} {
    error "$::eco_name: $ref is no input"
  }
  set old [$iterm getNet]
  set new [find_net $to]
  if {$old eq "NULL" || $old eq $new} {
    error "$::eco_name: $ref is unconnected or already on [$new getName]"
  }
  lappend touched $old $new
  $iterm disconnect
  $iterm connect $new
  puts "$::eco_name: $ref moves from [$old getName] to [$new getName]"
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
  puts [format "$::eco_name: %s (%s) at %.3f %.3f um: %s" $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $pins]
}

# the registers that the moved loads reach through logic are exactly the
# changed ones
set reached {}
set front {}

# a register that an input reaches counts as reached, a copy that placement
# made of a register ($cloneN) as its original; a gate passes the search on
# to its outputs
proc follow {inst} {
  global reached front
  if {[[$inst getMaster] isSequential]} {
    lappend reached [regsub {\$clone[0-9]+$} [string map {\\ {}} [$inst getName]] {}]
    return
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend front [$output getNet]
    }
  }
}

foreach {ref to} $moves {
  lappend front [find_net $to]
}
foreach {ref to} $pin_moves {
  follow [[find_pin $ref] getInst]
}
array set seen {}
while {[llength $front]} {
  set front [lassign $front net]
  if {[info exists seen($net)]} continue
  set seen($net) 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      follow [$iterm getInst]
    }
  }
}
set reached [lsort -unique $reached]
if {$reached ne [lsort -unique $changed]} {
  error "$::eco_name: the moved loads reach [llength $reached] registers, the netlist difference changes [llength $changed]: [join $reached] against [join $changed]"
}
puts "$::eco_name: the moved loads reach the [llength $reached] changed registers and no other"

# only the touched nets lose their wires
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "$::eco_name: [llength $touched] nets routed again: [join [lsort [lmap net $touched {$net getName}]]]"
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
for {set attempt 1} {[catch {detailed_route -output_drc $eco/${eco_name}_drc.rpt -verbose 1} message]} {incr attempt} {
  set pins [lsort -unique [lmap {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $message] {set pin}]]
  if {$attempt > 3 || ![string match *DRT-1231* $message] || ![llength $pins]} {
    error "$::eco_name: detailed route stopped ($message)"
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
    puts "$::eco_name: $pin had no access point, its cell's nets are routed again"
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
set ::env(EXTRACT_SPEF) $eco/$eco_name.spef
file delete $eco/$eco_name.spef
exec openroad -exit -no_init -threads 8 -log $eco/${eco_name}_extract.log $::env(PROJECT_ROOT)/flow/extract.tcl >& /dev/null
read_corner_parasitics $eco/$eco_name.spef

stage_report $eco_name [concat [clock_figures] [list router_markers $markers spares_used [expr {[llength $uses] / 2}] \
  pins_moved [expr {[llength $pin_moves] / 2}] nets_touched [llength $touched]]]

# the worst paths through the new nets, or through the moved pins where the
# ECO makes no net
set through [get_nets -quiet ${eco_name}_*]
if {![llength $through]} {
  set through [get_pins [lmap {ref to} $pin_moves {string map {\\ {}} $ref}]]
}
report_checks -path_delay max -scenes slow -through $through -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -through $through -format full_clock_expanded
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
if {$markers} {
  error "$::eco_name: detailed route left $markers markers"
}
