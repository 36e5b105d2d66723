source $::env(PROJECT_ROOT)/flow/load.tcl
load_stage $build/5_1_global.odb

set_routing_layers -signal [join $signal_layers -] -clock M4-M7
set_wire_rc -clock -layer M5

# register copies by location, ahead of the chains so that the copies join them
source $::env(PROJECT_ROOT)/scripts/clone_registers.tcl

# chains by location, in a fresh session: the resizer crashed when the
# netlist was edited after timing-driven placement in the same one
source $::env(PROJECT_ROOT)/scripts/scan_stitch.tcl

# electrical repair and legal placement
estimate_parasitics -placement
repair_design
upsize_slew_drivers $transition_limit
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
detailed_placement
improve_placement

# setup repair at the slow corner, with 10 ps kept for the clock tree and
# routing; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
lassign [area_figures] cell_area macro_area utilization cells
set report [open $build/5_place.txt w]
puts $report [format "setup_wns_slow_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
puts $report [format "setup_tns_slow_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
puts $report [format "setup_wns_fast_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene $fast max]]]
puts $report [format "hold_wns_fast_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
puts $report [format "hold_tns_fast_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
puts $report [format "hold_wns_slow_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene $slow min]]]
puts $report "placed_cells $cells"
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "utilization %.4f" $utilization]
close $report
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_design_area
# buffers and ties added by repair join the supply nets
global_connect

write_db $build/5_place.odb
write_def $build/5_place.def
