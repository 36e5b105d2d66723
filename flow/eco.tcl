source $::env(PROJECT_ROOT)/flow/load.tcl
set ::clock_tree_built 1
load_stage $build/7_route.odb {read_corner_parasitics $build/7_route.spef}
set block [ord::get_db_block]

set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
scan_timing
stage_report 8_eco_start [clock_figures]

# extraction drops the router's patches from the database in memory (route-9
# lost 91,000 of them to an extraction ahead of write_db, and sign-off's
# LVS missed them in the GDS), so a round's result is written first and
# extracted in a session of its own, and its parasitics are read back
proc extract_apart {odb spef} {
  global build
  write_db $odb
  file delete $spef
  set ::env(EXTRACT_DB) $odb
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -exit -no_init -threads 8 -log $build/8_eco_extract.log $::env(PROJECT_ROOT)/flow/extract.tcl >& /dev/null
  if {![file exists $spef]} {
    error "repair round: extraction wrote no $spef"
  }
  read_corner_parasitics $spef
}

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set changed 0
set markers 0
set rounds 0

# repair rounds
# a round runs on any miss of setup, slew, capacitance, fanout or
# clock-pin slew, or on hold under eco_hold_trigger at either corner, which
# keeps the sign-off bar of 6 ps at FF and the flow's 3 ps difference from
# sign-off's extraction; cells that repair adds or moves get their nets
# rerouted, and the rest of the wiring stays. Each round is judged on a new
# extraction, up to eco_rounds
while 1 {
  set setup [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
  set hold [expr {min([sta::time_sta_ui [sta::worst_slack_scene $slow min]], [sta::time_sta_ui [sta::worst_slack_scene $fast min]])}]
  # the counts below need the checks' own set-up, which the report does
  # first (max_fanout_violation_count crashes without it)
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set slews [sta::max_slew_violation_count]
  set capacitances [sta::max_capacitance_violation_count]
  set fanouts [sta::max_fanout_violation_count]
  set clock_slews [repair_clock_slew 60 0]

  # registers whose clock pins hang on an upper level of a tree, among its
  # buffers; one 74 um from its BUFx24 driver kept that net at 64 ps at TT
  # against the 60 ps limit (route-3). Spare flip-flops are dont_touch and
  # keep their pin where it is
  set stray {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![regexp {^clknet_[0-9]} [$net getName]]} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend stray $iterm
      }
    }
  }
  puts [format "routed (round %d): setup %.1f ps, hold %.1f ps, %d slew, %d capacitance and %d fanout violations, %d clock drivers over 60 ps, %d registers on upper tree levels" \
    $rounds $setup $hold $slews $capacitances $fanouts $clock_slews [llength $stray]]
  if {!($setup < 0 || $hold < $eco_hold_trigger || $slews || $capacitances || $fanouts || $clock_slews || [llength $stray])} {
    break
  }
  if {$rounds >= $eco_rounds} {
    puts "repair round: $rounds rounds run, misses left for sign-off to judge"
    break
  }
  incr rounds

  remove_fillers
  array unset place
  array unset master
  foreach inst [$block getInsts] {
    set place($inst) [$inst getLocation]
    set master($inst) [$inst getMaster]
  }
  global_route -start_incremental
  for {set pass 1} {$pass <= 3 && [upsize_slew_drivers 195]} {incr pass} {}
  for {set pass 1} {$pass <= 3 && [upsize_slew_drivers 195 1 output]} {incr pass} {}

  # repair_design reads no routed parasitics (EST-0027), and its estimate
  # lies above the extraction, so it runs only for misses that sizing cannot
  # mend
  if {$capacitances || $fanouts} {
    repair_design
  }
  foreach iterm $stray {
    # the escapes of bus brackets go too; a net name with a backslash broke
    # the SPEF that extraction writes
    set name [string map {/ _ [ _ ] _ $ _ \\ {}} [[$iterm getInst] getName]]
    buffer_clock_pins [list $iterm] [$iterm getNet] tap_$name
    puts "clock tap: [[$iterm getInst] getName] gets a buffer of its own"
  }
  repair_clock_slew 60
  set skewed [useful_skew]
  repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5

  # only new and resized cells move, so that no routed neighbour loses its
  # pin access
  set locked {}
  foreach inst [$block getInsts] {
    if {[info exists place($inst)] && [$inst getMaster] eq $master($inst) && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # nets of new, moved or resized cells
  foreach inst [$block getInsts] {
    if {[info exists place($inst)] && [$inst getLocation] eq $place($inst) && [$inst getMaster] eq $master($inst)} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental

  # the router reads saved wiring back without its taper, so the pin vias of
  # the tree's root nets would count at their rule's double spacing, which
  # gave 59 markers on M1 and M2 on route-2 (most of them 27 nm from a rail)
  # and then DRT-1231. Nets that keep their wiring leave the rule for the
  # route and get it back after, while rerouted nets keep it, so a rerouted
  # neighbour can pass a kept clock wire at the default spacing
  set ruled {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
      lappend ruled $net $rule
      $net setNonDefaultRule NULL
    }
  }

  # the router can still find a pin of an untouched neighbour without access
  # (DRT-1231); the nets of that cell lose their wires and it runs again
  for {set attempt 1} {[catch {detailed_route -output_drc $build/8_eco_drc.rpt -verbose 1} message]} {incr attempt} {
    # the error itself names the pin; the log is not flushed while the
    # session runs
    set pins {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $message] {
      lappend pins $pin
    }
    set pins [lsort -unique $pins]
    if {$attempt > 3 || ![string match *DRT-1231* $message] || ![llength $pins]} {
      error "repair round: detailed route stopped ($message)"
    }
    global_route -start_incremental
    foreach pin $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "repair round: no instance for $pin"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      puts "repair round: $pin had no access point, its cell's nets are routed again"
    }
    global_route -end_incremental
  }
  set markers [drt::detailed_route_num_drvs]
  foreach {net rule} $ruled {
    $net setNonDefaultRule $rule
  }
  filler_placement [concat $filler_cells FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL]
  check_placement -verbose
  global_connect
  if {$markers} break
  extract_apart $build/8_eco.odb $build/8_eco.spef
}
global_connect

# the database is written ahead of extraction, which drops the patches
write_db $build/8_eco.odb
if {!$rounds || $markers} {
  routed_parasitics $build/8_eco.spef
}
stage_report 8_eco [concat [clock_figures] [list repair_rounds $rounds changed_cells $changed router_markers $markers]]
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
if {$markers} {
  error "the repair round's detailed route left $markers markers"
}
