source $::env(PROJECT_ROOT)/flow/load.tcl
set ::clock_tree_built 1
load_stage $build/7_route.odb {read_corner_parasitics $build/7_route.spef}
set block [ord::get_db_block]

set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
scan_timing
stage_report 8_eco_start [clock_figures]

# drivers of pins over the transition limit, one size up in their family
# and Vt; repair_design reads no routed parasitics here (EST-0027), so it
# cannot see these
proc upsize_slew_drivers {limit {resize 1}} {
  set drivers {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "" && [lsearch -exact $drivers $driver] < 0} {
      lappend drivers $driver
    }
  }
  if {!$resize} {
    return [llength $drivers]
  }
  set resized 0
  foreach driver $drivers {
    set master [$driver getMaster]
    if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_(\w+)$} [$master getName] -> family vt]} continue
    set best ""
    foreach lib [[ord::get_db] getLibs] {
      foreach other [$lib getMasters] {
        set name [$other getName]
        if {![regexp "^${family}x\[0-9p\]+f?_ASAP7_75t_${vt}\$" $name] || [regexp {x1p|xp} $name]} continue
        if {[$other getWidth] > [$master getWidth] && ($best eq "" || [$other getWidth] < [$best getWidth])} {
          set best $other
        }
      }
    }
    if {$best ne ""} {
      replace_cell [$driver getName] [$best getName]
      puts "slew: [$driver getName] [$master getName] to [$best getName]"
      incr resized
    }
  }
  puts "slew: [llength $drivers] drivers over $limit ps, $resized resized"
  return [llength $drivers]
}

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set setup [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
set hold [expr {min([sta::time_sta_ui [sta::worst_slack_scene $slow min]], [sta::time_sta_ui [sta::worst_slack_scene $fast min]])}]
set slews [sta::max_slew_violation_count]
set clock_slews [repair_clock_slew 60 0]
puts [format "routed: setup %.1f ps, hold %.1f ps, %d slew violations, %d clock drivers over 60 ps" \
  $setup $hold $slews $clock_slews]
set changed 0
set markers 0

# repair round
# only when the routed layout misses setup or hold; cells that repair adds
# or moves get their nets rerouted, and the rest of the wiring stays. A
# round for five slew misses on one net and a 3.9 ps hold margin (route-2)
# stopped twice in the router on a neighbour's pin without access
# (DRT-1231), so slew alone does not start one
if {$setup < 0 || $hold < 0} {
  remove_fillers
  foreach inst [$block getInsts] {
    set place($inst) [$inst getLocation]
    set master($inst) [$inst getMaster]
  }
  global_route -start_incremental
  upsize_slew_drivers 195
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

  # the router can find a pin of an untouched neighbour without access
  # (DRT-1231); the nets of that cell lose their wires and it runs again.
  # Rerouting every net from the global route instead left 59 spacing
  # markers between the clock nets and the rails
  for {set attempt 1} {[catch {detailed_route -output_drc $build/8_eco_drc.rpt -verbose 1} message]} {incr attempt} {
    set log [open $build/8_eco.log]
    set pins {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} [read $log]] {
      lappend pins $pin
    }
    close $log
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
  filler_placement [concat $filler_cells FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL]
  check_placement -verbose
}
global_connect

write_db $build/8_eco.odb
routed_parasitics $build/8_eco.spef
stage_report 8_eco [concat [clock_figures] [list changed_cells $changed router_markers $markers]]
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
if {$markers} {
  error "the repair round's detailed route left $markers markers"
}
