source $::env(PROJECT_ROOT)/flow/load.tcl
load_stage $build/4_scan.odb

set_routing_layers -signal [join $signal_layers -] -clock M4-M7
set_wire_rc -clock -layer M5

# spare cell clusters, fixed before the placer spreads the logic
source $::env(PROJECT_ROOT)/scripts/spare_cells.tcl

# pins are fixed by the floorplan
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# buffers and ties added by repair join the supply nets
global_connect

write_db $build/5_1_global.odb
