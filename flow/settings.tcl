set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)

# floorplan
# outline frozen with the RTL; it was sized from the synthesized area at
# 54% utilization and no longer follows the netlist
set core_width 168.048
set core_height 140.400
set core_margin 2.16
set die_width 172.368
set die_height 144.720
set aspect_ratio 1.2
set max_utilization 0.70
set keepout_size 24.0
set pin_channel 14.0
set macro_row_halo 0.0

# grids: rows and M4/M5 tracks meet every 2.16 um in y and 0.432 um in x
set row_height 0.27
set site_width 0.054
set macro_grid_x 0.432
set macro_grid_y 2.16

# macros by instance, with the edge that they are flush with
set macros {
  u_above_row0   north
  u_above_row1   north
  u_psum_bank0   north
  u_psum_bank1   north
  u_field_buffer south
  u_out_buffer0  south
  u_out_buffer1  south
}

# pins by edge
set pin_edges {
  rec_*      west
  cand_*     east
  ring_*     south
  scan_*     south
  core_clk   south
  ring_clk   south
  core_rst_n south
  ring_rst_n south
}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# routing
set signal_layers {M1 M7}
set supply_layers {M8 M9}

# scan
set core_chains 14
set ring_chains 2
set reset_synchronizers {u_core_reset u_ring_reset}

# placement
set place_density 0.62

# spare cells for metal-only changes (specification, Spare cells): two-row
# clusters on a grid over the standard-cell area, outside the macros and
# the keep-out with a halo, and outside the pin channels; every register
# outside a channel within spare_distance (Manhattan) of a complete cluster,
# and every register in a channel within spare_channel_distance
set spare_pitch_x 16.8
set spare_pitch_y 17.28
set spare_halo 2.0
set spare_distance 20.0
set spare_channel_distance 60.0
set spare_tie TIELOx1_ASAP7_75t_L
# type, cell and count in each row of a cluster
set spare_rows {
  {sdff SDFHx1_ASAP7_75t_L 1 nand4 NAND4xp75_ASAP7_75t_L 2 nor4 NOR4xp75_ASAP7_75t_L 1}
  {inv INVx2_ASAP7_75t_L 2 buf BUFx2_ASAP7_75t_L 1 nand2 NAND2x1_ASAP7_75t_L 2 nor2 NOR2x1_ASAP7_75t_L 2
   aoi22 AOI22x1_ASAP7_75t_L 1 oai22 OAI22x1_ASAP7_75t_L 1 xor2 XOR2x1_ASAP7_75t_L 1}
}
proc is_spare {inst} {
  string match spare_* [$inst getName]
}

# ports
set port_buffer BUFx4_ASAP7_75t_L

# clock tree
set clock_layers {M4 M7}
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_diameter 40
set setup_margin 10
set hold_margin 15
set macro_clock_lead 50
set macro_clock_taps 6
set skew_spare 100

# routing
set route_layers {M2 M7}
set route_adjustment 0.25
set filler_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}

# electrical margins of the repair after global routing, in percent of the
# limits; on route-2 the sign-off extraction was up to 11.7% above the global
# route's slew on pins over 180 ps, and up to 13.7% above its load on 99% of
# the drivers over 10 fF
set transition_limit 200
set slew_margin 12
set cap_margin 15
set slew_target [expr {$transition_limit * (1 - $slew_margin / 100.0)}]

# repair rounds on the routed layout, whose extraction differs slightly
# from the sign-off one (specification, Hold margin): flat timing at the
# chip level has read hold inside a block 4 to 6 ps worse than the block
# alone, so the released layout keeps 6 ps at FF; a round runs while hold
# reads under eco_hold_trigger (the 6 ps and 3 ps for the difference
# between the flow's extraction and sign-off's) and repairs to
# eco_hold_margin, up to eco_rounds rounds
set eco_setup_margin 5
set eco_hold_margin 12
set eco_hold_trigger 9
set eco_rounds 3

# final views, where the sign-off configuration reads them
set final_dir $::env(PROJECT_ROOT)/build/mfr
