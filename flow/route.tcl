source $::env(PROJECT_ROOT)/flow/load.tcl
set ::clock_tree_built 1
load_stage $build/6_cts.odb {estimate_parasitics -placement}
scan_timing

set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $route_layers -] $route_adjustment

# global route
# the router stops on overflow, before any detailed routing is spent
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/7_congestion.rpt -verbose
estimate_parasitics -global_routing
stage_report 7_global [clock_figures]

# repair with the global route's parasitics
# drivers that repair_design leaves over the target are sized up, once after
# it and again after the timing repairs, which can undo its buffers
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
upsize_slew_drivers $slew_target
repair_clock_slew 55
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
set skewed [useful_skew]
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
upsize_slew_drivers $slew_target
detailed_placement
global_route -end_incremental -congestion_report_file $build/7_congestion_repair.rpt
estimate_parasitics -global_routing
stage_report 7_global_repair [concat [clock_figures] [list useful_skew_registers $skewed]]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ASAP7 has no antenna rules, so this must find nothing
repair_antennas
check_antennas

# detailed route
detailed_route -output_drc $build/7_route_drc.rpt -verbose 1
set markers [drt::detailed_route_num_drvs]
write_db $build/7_route_unfilled.odb

# fill
# the filler placer fills each gap with fillers of its neighbours' implant,
# so every Vt in use needs its own (DPL-0050 otherwise)
set filler_cells [concat $filler_cells FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL]
filler_placement $filler_cells
check_placement -verbose
global_connect

# the database is written ahead of extraction, which drops the router's
# patches
write_db $build/7_route.odb
routed_parasitics $build/7_route.spef
stage_report 7_route [concat [clock_figures] [list router_markers $markers]]
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
if {$markers} {
  error "detailed route left $markers markers"
}
