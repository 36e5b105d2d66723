# mfr constraints of mode shift as its timing models were written, without input drivers, at SS;
# written by flow/views_timing.tcl (make views) from the eco2 layout of commit 3a264e3581d8 (make eco2-views)
###############################################################################
# Created by write_sdc
###############################################################################
current_design mfr
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name core_clk -period 10000.0000 [get_ports {core_clk}]
set_clock_uncertainty -setup 27.0000 core_clk
set_clock_uncertainty -hold 8.0000 core_clk
set_propagated_clock [get_clocks {core_clk}]
create_clock -name ring_clk -period 10000.0000 [get_ports {ring_clk}]
set_clock_uncertainty -setup 27.0000 ring_clk
set_clock_uncertainty -hold 8.0000 ring_clk
set_propagated_clock [get_clocks {ring_clk}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_ready}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_ready}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[0]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[100]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[100]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[101]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[101]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[102]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[102]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[103]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[103]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[104]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[104]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[105]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[105]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[106]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[106]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[107]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[107]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[108]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[108]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[109]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[109]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[10]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[110]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[110]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[111]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[111]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[112]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[112]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[113]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[113]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[114]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[114]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[115]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[115]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[116]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[116]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[117]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[117]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[118]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[118]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[119]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[119]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[11]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[120]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[120]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[121]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[121]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[122]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[122]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[123]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[123]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[124]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[124]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[125]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[125]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[126]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[126]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[127]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[127]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[12]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[13]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[14]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[15]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[16]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[17]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[18]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[19]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[1]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[20]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[21]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[22]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[23]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[24]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[25]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[26]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[27]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[28]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[29]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[2]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[30]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[31]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[32]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[32]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[33]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[33]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[34]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[34]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[35]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[35]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[36]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[36]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[37]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[37]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[38]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[38]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[39]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[39]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[3]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[40]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[40]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[41]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[41]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[42]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[42]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[43]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[43]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[44]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[44]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[45]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[45]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[46]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[46]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[47]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[47]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[48]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[48]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[49]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[49]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[4]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[50]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[50]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[51]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[51]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[52]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[52]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[53]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[53]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[54]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[54]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[55]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[55]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[56]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[56]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[57]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[57]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[58]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[58]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[59]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[59]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[5]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[60]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[60]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[61]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[61]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[62]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[62]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[63]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[63]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[64]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[64]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[65]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[65]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[66]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[66]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[67]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[67]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[68]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[68]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[69]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[69]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[6]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[70]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[70]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[71]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[71]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[72]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[72]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[73]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[73]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[74]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[74]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[75]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[75]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[76]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[76]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[77]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[77]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[78]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[78]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[79]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[79]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[7]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[80]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[80]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[81]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[81]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[82]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[82]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[83]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[83]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[84]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[84]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[85]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[85]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[86]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[86]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[87]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[87]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[88]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[88]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[89]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[89]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[8]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[90]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[90]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[91]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[91]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[92]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[92]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[93]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[93]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[94]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[94]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[95]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[95]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[96]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[96]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[97]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[97]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[98]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[98]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[99]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[99]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[9]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tlast}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tlast}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tuser}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tuser}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tvalid}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tvalid}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_in_data[0]}]
set_input_delay 4000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_in_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_in_data[10]}]
set_input_delay 4000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_in_data[10]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_in_data[11]}]
set_input_delay 4000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_in_data[11]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_in_data[12]}]
set_input_delay 4000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_in_data[12]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_in_data[13]}]
set_input_delay 4000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_in_data[13]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_in_data[14]}]
set_input_delay 4000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_in_data[14]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_in_data[15]}]
set_input_delay 4000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_in_data[15]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_in_data[1]}]
set_input_delay 4000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_in_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_in_data[2]}]
set_input_delay 4000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_in_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_in_data[3]}]
set_input_delay 4000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_in_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_in_data[4]}]
set_input_delay 4000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_in_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_in_data[5]}]
set_input_delay 4000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_in_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_in_data[6]}]
set_input_delay 4000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_in_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_in_data[7]}]
set_input_delay 4000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_in_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_in_data[8]}]
set_input_delay 4000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_in_data[8]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_in_data[9]}]
set_input_delay 4000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_in_data[9]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_in_valid}]
set_input_delay 4000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_in_valid}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_en}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_en}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {scan_en}]
set_input_delay 4000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {scan_en}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_in[10]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_in[10]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_in[11]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_in[11]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_in[12]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_in[12]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_in[13]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_in[13]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {scan_in[14]}]
set_input_delay 4000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {scan_in[14]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {scan_in[15]}]
set_input_delay 4000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {scan_in[15]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_in[9]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_in[9]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[0]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[100]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[100]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[101]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[101]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[102]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[102]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[103]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[103]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[104]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[104]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[105]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[105]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[106]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[106]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[107]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[107]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[108]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[108]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[109]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[109]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[10]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[110]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[110]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[111]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[111]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[112]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[112]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[113]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[113]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[114]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[114]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[115]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[115]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[116]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[116]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[117]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[117]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[118]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[118]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[119]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[119]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[11]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[120]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[120]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[121]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[121]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[122]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[122]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[123]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[123]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[124]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[124]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[125]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[125]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[126]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[126]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[127]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[127]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[12]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[13]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[14]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[15]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[16]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[16]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[17]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[17]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[18]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[18]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[19]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[19]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[1]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[20]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[20]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[21]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[21]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[22]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[22]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[23]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[23]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[24]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[24]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[25]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[25]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[26]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[26]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[27]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[27]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[28]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[28]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[29]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[29]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[2]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[30]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[30]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[31]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[31]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[32]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[32]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[33]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[33]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[34]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[34]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[35]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[35]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[36]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[36]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[37]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[37]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[38]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[38]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[39]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[39]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[3]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[40]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[40]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[41]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[41]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[42]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[42]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[43]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[43]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[44]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[44]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[45]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[45]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[46]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[46]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[47]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[47]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[48]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[48]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[49]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[49]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[4]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[50]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[50]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[51]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[51]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[52]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[52]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[53]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[53]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[54]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[54]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[55]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[55]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[56]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[56]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[57]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[57]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[58]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[58]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[59]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[59]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[5]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[60]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[60]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[61]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[61]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[62]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[62]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[63]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[63]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[64]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[64]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[65]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[65]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[66]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[66]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[67]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[67]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[68]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[68]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[69]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[69]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[6]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[70]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[70]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[71]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[71]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[72]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[72]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[73]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[73]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[74]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[74]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[75]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[75]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[76]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[76]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[77]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[77]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[78]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[78]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[79]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[79]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[7]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[80]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[80]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[81]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[81]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[82]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[82]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[83]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[83]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[84]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[84]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[85]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[85]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[86]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[86]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[87]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[87]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[88]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[88]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[89]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[89]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[8]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[90]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[90]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[91]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[91]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[92]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[92]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[93]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[93]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[94]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[94]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[95]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[95]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[96]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[96]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[97]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[97]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[98]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[98]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[99]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[99]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[9]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_last}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_last}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_valid}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {cand_valid}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tready}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {rec_tready}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_out_data[0]}]
set_output_delay 4000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_out_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_out_data[10]}]
set_output_delay 4000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_out_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_out_data[11]}]
set_output_delay 4000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_out_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_out_data[12]}]
set_output_delay 4000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_out_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_out_data[13]}]
set_output_delay 4000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_out_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_out_data[14]}]
set_output_delay 4000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_out_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_out_data[15]}]
set_output_delay 4000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_out_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_out_data[1]}]
set_output_delay 4000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_out_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_out_data[2]}]
set_output_delay 4000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_out_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_out_data[3]}]
set_output_delay 4000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_out_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_out_data[4]}]
set_output_delay 4000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_out_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_out_data[5]}]
set_output_delay 4000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_out_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_out_data[6]}]
set_output_delay 4000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_out_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_out_data[7]}]
set_output_delay 4000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_out_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_out_data[8]}]
set_output_delay 4000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_out_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_out_data[9]}]
set_output_delay 4000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_out_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_out_valid}]
set_output_delay 4000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {ring_out_valid}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_out[10]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_out[10]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_out[11]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_out[11]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_out[12]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_out[12]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_out[13]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_out[13]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {scan_out[14]}]
set_output_delay 4000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {scan_out[14]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {scan_out[15]}]
set_output_delay 4000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/CLK}] [get_ports {scan_out[15]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_out[9]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/CLK}] [get_ports {scan_out[9]}]
set_max_delay -ignore_clock_latency\
    -from [get_clocks {core_clk}]\
    -to [get_clocks {ring_clk}] 909.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {core_clk}]\
    -to [list [get_pins {u_ring_node/cfg_carries_commit$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/cfg_hold[0]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/cfg_hold[10]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/cfg_hold[11]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/cfg_hold[12]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/cfg_hold[13]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/cfg_hold[14]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/cfg_hold[15]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/cfg_hold[16]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/cfg_hold[17]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/cfg_hold[18]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/cfg_hold[19]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/cfg_hold[1]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/cfg_hold[20]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/cfg_hold[21]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/cfg_hold[22]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/cfg_hold[2]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/cfg_hold[3]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/cfg_hold[4]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/cfg_hold[5]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/cfg_hold[6]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/cfg_hold[7]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/cfg_hold[8]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/cfg_hold[9]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/cfg_req$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/cfg_state[0]$_DFF_P_/SE}]\
           [get_pins {u_ring_node/cfg_state[1]$_DFF_P_/SE}]\
           [get_pins {u_ring_node/cfg_state[2]$_DFF_P_/SE}]\
           [get_pins {u_ring_node/commit_pending$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/committed[0]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/committed[10]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/committed[11]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/committed[12]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/committed[13]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/committed[14]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/committed[15]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/committed[16]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/committed[17]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/committed[18]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/committed[19]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/committed[1]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/committed[20]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/committed[21]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/committed[22]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/committed[2]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/committed[3]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/committed[4]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/committed[5]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/committed[6]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/committed[7]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/committed[8]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/committed[9]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/expect_data$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_out_data[0]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/ring_out_data[10]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/ring_out_data[11]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/ring_out_data[12]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/ring_out_data[13]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/ring_out_data[14]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/ring_out_data[15]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/ring_out_data[1]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/ring_out_data[2]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/ring_out_data[3]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/ring_out_data[4]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/ring_out_data[5]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/ring_out_data[6]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/ring_out_data[7]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/ring_out_data[8]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/ring_out_data[9]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/ring_out_valid$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/ring_status[0]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[10]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[11]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[12]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[13]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[14]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[15]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[16]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[17]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[18]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[19]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[1]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[20]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[21]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[22]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[23]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[24]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[25]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[26]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[27]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[28]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[29]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[2]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[30]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[31]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[32]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[33]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[34]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[35]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[36]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[37]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[38]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[39]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[3]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[40]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[41]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[42]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[43]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[44]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[45]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[46]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[47]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[48]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[49]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[4]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[50]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[51]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[52]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[53]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[54]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[55]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[56]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[57]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[58]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[59]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[5]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[60]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[61]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[62]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[63]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[64]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[65]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[66]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[67]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[68]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[69]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[6]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[70]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[71]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[72]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[73]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[74]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[75]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[76]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[77]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[78]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[79]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[7]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[80]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[81]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[82]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[8]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/ring_status[9]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/serve$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/serve_addr[0]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/serve_addr[0]$_SDFFE_PP0P_$clone1/SE}]\
           [get_pins {u_ring_node/serve_addr[0]$_SDFFE_PP0P_$clone2/SE}]\
           [get_pins {u_ring_node/serve_addr[0]$_SDFFE_PP0P_$clone3/SE}]\
           [get_pins {u_ring_node/serve_addr[1]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/serve_addr[1]$_SDFFE_PP0P_$clone1/SE}]\
           [get_pins {u_ring_node/serve_addr[1]$_SDFFE_PP0P_$clone2/SE}]\
           [get_pins {u_ring_node/serve_addr[2]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/serve_addr[2]$_SDFFE_PP0P_$clone1/SE}]\
           [get_pins {u_ring_node/serve_addr[3]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/serve_addr[3]$_SDFFE_PP0P_$clone1/SE}]\
           [get_pins {u_ring_node/serve_addr[4]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/serve_addr[5]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/serve_addr[6]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/serve_addr[7]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/serve_write$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/shadow[0]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/shadow[10]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/shadow[11]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/shadow[12]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/shadow[13]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/shadow[14]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/shadow[15]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/shadow[16]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/shadow[17]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/shadow[18]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/shadow[19]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/shadow[1]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/shadow[20]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/shadow[21]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/shadow[22]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/shadow[2]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/shadow[3]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/shadow[4]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/shadow[5]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/shadow[6]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/shadow[7]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/shadow[8]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/shadow[9]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/st_ack$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/u_cfg_ack_sync/q$_DFF_P_/SE}]\
           [get_pins {u_ring_node/u_cfg_ack_sync/stage1_q$_DFF_P_/SE}]\
           [get_pins {u_ring_node/u_status_req_sync/q$_DFF_P_/SE}]\
           [get_pins {u_ring_node/u_status_req_sync/stage1_q$_DFF_P_/SE}]\
           [get_pins {u_ring_reset/root_q$_DFF_P_/SE}]\
           [get_pins {u_ring_reset/rst$_DFF_P_/SE}]\
           [get_pins {u_ring_reset/rst$_DFF_P_$clone1/SE}]\
           [get_pins {u_ring_reset/rst$_DFF_P_$clone2/SE}]\
           [get_pins {u_ring_reset/rst$_DFF_P_$clone3/SE}]\
           [get_pins {u_ring_reset/rst$_DFF_P_$clone4/SE}]\
           [get_pins {u_ring_reset/rst$_DFF_P_$clone5/SE}]\
           [get_pins {u_ring_reset/rst$_DFF_P_$clone6/SE}]\
           [get_pins {u_ring_reset/rst_hs$_DFF_P_/SE}]] 10000.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {ring_clk}]\
    -to [get_clocks {core_clk}] 909.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {ring_clk}]\
    -to [list [get_pins {drained_q$_DFF_P_/SE}]\
           [get_pins {spare_0_0_sdff_0/SE}]\
           [get_pins {spare_0_1_sdff_0/SE}]\
           [get_pins {spare_0_2_sdff_0/SE}]\
           [get_pins {spare_0_3_sdff_0/SE}]\
           [get_pins {spare_0_4_sdff_0/SE}]\
           [get_pins {spare_0_5_sdff_0/SE}]\
           [get_pins {spare_1_0_sdff_0/SE}]\
           [get_pins {spare_1_1_sdff_0/SE}]\
           [get_pins {spare_1_2_sdff_0/SE}]\
           [get_pins {spare_1_3_sdff_0/SE}]\
           [get_pins {spare_1_4_sdff_0/SE}]\
           [get_pins {spare_1_5_sdff_0/SE}]\
           [get_pins {spare_2_0_sdff_0/SE}]\
           [get_pins {spare_2_1_sdff_0/SE}]\
           [get_pins {spare_2_2_sdff_0/SE}]\
           [get_pins {spare_2_3_sdff_0/SE}]\
           [get_pins {spare_2_4_sdff_0/SE}]\
           [get_pins {spare_2_5_sdff_0/SE}]\
           [get_pins {spare_3_0_sdff_0/SE}]\
           [get_pins {spare_3_1_sdff_0/SE}]\
           [get_pins {spare_3_2_sdff_0/SE}]\
           [get_pins {spare_3_3_sdff_0/SE}]\
           [get_pins {spare_3_4_sdff_0/SE}]\
           [get_pins {spare_3_5_sdff_0/SE}]\
           [get_pins {spare_4_0_sdff_0/SE}]\
           [get_pins {spare_4_1_sdff_0/SE}]\
           [get_pins {spare_4_2_sdff_0/SE}]\
           [get_pins {spare_4_3_sdff_0/SE}]\
           [get_pins {spare_4_4_sdff_0/SE}]\
           [get_pins {spare_4_5_sdff_0/SE}]\
           [get_pins {spare_5_0_sdff_0/SE}]\
           [get_pins {spare_5_1_sdff_0/SE}]\
           [get_pins {spare_5_2_sdff_0/SE}]\
           [get_pins {spare_5_3_sdff_0/SE}]\
           [get_pins {spare_5_4_sdff_0/SE}]\
           [get_pins {spare_5_5_sdff_0/SE}]\
           [get_pins {spare_6_0_sdff_0/SE}]\
           [get_pins {spare_6_1_sdff_0/SE}]\
           [get_pins {spare_6_2_sdff_0/SE}]\
           [get_pins {spare_6_3_sdff_0/SE}]\
           [get_pins {spare_6_4_sdff_0/SE}]\
           [get_pins {spare_6_5_sdff_0/SE}]\
           [get_pins {spare_7_0_sdff_0/SE}]\
           [get_pins {spare_7_1_sdff_0/SE}]\
           [get_pins {spare_7_2_sdff_0/SE}]\
           [get_pins {spare_7_3_sdff_0/SE}]\
           [get_pins {spare_7_4_sdff_0/SE}]\
           [get_pins {spare_7_5_sdff_0/SE}]\
           [get_pins {spare_7_6_sdff_0/SE}]\
           [get_pins {spare_7_7_sdff_0/SE}]\
           [get_pins {spare_8_1_sdff_0/SE}]\
           [get_pins {spare_8_2_sdff_0/SE}]\
           [get_pins {spare_8_3_sdff_0/SE}]\
           [get_pins {spare_8_4_sdff_0/SE}]\
           [get_pins {spare_8_5_sdff_0/SE}]\
           [get_pins {spare_8_6_sdff_0/SE}]\
           [get_pins {spare_8_7_sdff_0/SE}]\
           [get_pins {spare_9_1_sdff_0/SE}]\
           [get_pins {spare_9_2_sdff_0/SE}]\
           [get_pins {spare_9_3_sdff_0/SE}]\
           [get_pins {spare_9_4_sdff_0/SE}]\
           [get_pins {spare_9_5_sdff_0/SE}]\
           [get_pins {spare_9_6_sdff_0/SE}]\
           [get_pins {u_above_row0/u_gate/u_icg/SE}]\
           [get_pins {u_above_row1/u_gate/u_icg/SE}]\
           [get_pins {u_accumulator/bank_filled[0]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_accumulator/bank_filled[1]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_accumulator/bank_size[0]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_accumulator/bank_size[1]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_accumulator/bank_size[2]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_accumulator/bank_size[3]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_accumulator/open_q$_SDFFE_PP0P_/SE}]\
           [get_pins {u_accumulator/ps_waddr[0]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_waddr[1]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_waddr[2]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_waddr[3]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_waddr[4]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_waddr[5]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wbank$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[100]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[101]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[102]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[103]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[104]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[105]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[106]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[107]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[108]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[109]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[10]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[110]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[111]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[112]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[113]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[114]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[115]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[116]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[117]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[118]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[119]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[11]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[120]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[121]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[122]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[123]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[124]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[125]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[126]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[127]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[128]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[129]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[12]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[130]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[131]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[132]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[133]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[134]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[135]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[136]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[137]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[138]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[139]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[13]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[140]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[141]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[142]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[143]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[144]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[145]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[146]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[147]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[148]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[149]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[14]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[150]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[151]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[152]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[153]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[154]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[155]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[156]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[157]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[158]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[159]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[15]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[160]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[161]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[162]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[163]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[164]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[165]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[166]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[167]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[168]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[169]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[16]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[170]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[171]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[172]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[173]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[174]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[175]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[176]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[177]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[178]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[179]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[17]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[180]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[181]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[182]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[183]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[184]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[185]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[186]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[187]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[188]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[189]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[18]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[190]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[191]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[192]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[193]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[194]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[195]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[196]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[197]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[198]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[199]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[19]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[200]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[201]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[202]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[203]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[204]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[205]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[206]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[207]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[208]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[209]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[210]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[211]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[212]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[213]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[214]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[215]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[216]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[217]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[218]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[219]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[220]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[22]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[23]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[24]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[25]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[26]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[27]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[28]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[29]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[2]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[30]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[31]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[32]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[33]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[34]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[35]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[36]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[37]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[38]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[39]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[3]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[42]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[43]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[44]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[45]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[46]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[47]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[48]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[49]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[4]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[50]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[51]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[52]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[53]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[54]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[55]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[56]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[57]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[58]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[59]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[5]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[60]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[61]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[62]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[63]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[64]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[65]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[66]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[67]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[68]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[69]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[6]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[70]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[71]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[72]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[73]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[74]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[75]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[76]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[77]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[78]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[79]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[7]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[80]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[81]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[82]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[83]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[84]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[85]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[86]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[87]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[88]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[89]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[8]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[90]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[91]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[92]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[93]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[94]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[95]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[96]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[97]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[98]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[99]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wdata[9]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/ps_wen$_SDFF_PP0_/SE}]\
           [get_pins {u_accumulator/s1_bank$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_ctx[0]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[10]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[11]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[12]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[13]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[14]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[15]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[16]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[17]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[18]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[19]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[1]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[20]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[21]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[22]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[23]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[24]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[25]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[26]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[27]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[28]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[29]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[2]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[30]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[31]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[32]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[33]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[34]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[35]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[36]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[37]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[38]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[39]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[3]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[40]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[41]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[42]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[43]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[44]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[45]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[46]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[47]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[48]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[49]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[4]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[50]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[51]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[52]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[53]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[54]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[55]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[56]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[57]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[58]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[59]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[5]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[60]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[61]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[62]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[63]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[64]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[65]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[66]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[67]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[68]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[69]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[6]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[70]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[71]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[72]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[73]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[74]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[75]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[76]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[77]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[78]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[79]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[7]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[80]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[8]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_ctx[9]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s1_first$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_index[0]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_index[1]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_index[2]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_index[3]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_index[4]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_index[5]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[0]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[0]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[10]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[10]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[11]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[11]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[12]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[12]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[13]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[13]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[14]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[14]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[15]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[15]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[16]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[16]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[17]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[17]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[18]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[18]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[19]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[19]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[1]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[1]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[20]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[20]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[21]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[22]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[22]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[23]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[23]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[25]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[25]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[25]$_DFF_P_$clone2/SE}]\
           [get_pins {u_accumulator/s1_lane[25]$_DFF_P_$clone3/SE}]\
           [get_pins {u_accumulator/s1_lane[26]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[26]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[26]$_DFF_P_$clone2/SE}]\
           [get_pins {u_accumulator/s1_lane[26]$_DFF_P_$clone3/SE}]\
           [get_pins {u_accumulator/s1_lane[27]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[27]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[27]$_DFF_P_$clone2/SE}]\
           [get_pins {u_accumulator/s1_lane[27]$_DFF_P_$clone3/SE}]\
           [get_pins {u_accumulator/s1_lane[28]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[28]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[28]$_DFF_P_$clone2/SE}]\
           [get_pins {u_accumulator/s1_lane[28]$_DFF_P_$clone3/SE}]\
           [get_pins {u_accumulator/s1_lane[29]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[29]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[29]$_DFF_P_$clone2/SE}]\
           [get_pins {u_accumulator/s1_lane[29]$_DFF_P_$clone3/SE}]\
           [get_pins {u_accumulator/s1_lane[2]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[2]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[30]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[30]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[30]$_DFF_P_$clone2/SE}]\
           [get_pins {u_accumulator/s1_lane[30]$_DFF_P_$clone3/SE}]\
           [get_pins {u_accumulator/s1_lane[31]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[31]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[31]$_DFF_P_$clone2/SE}]\
           [get_pins {u_accumulator/s1_lane[31]$_DFF_P_$clone3/SE}]\
           [get_pins {u_accumulator/s1_lane[32]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[32]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[32]$_DFF_P_$clone2/SE}]\
           [get_pins {u_accumulator/s1_lane[32]$_DFF_P_$clone3/SE}]\
           [get_pins {u_accumulator/s1_lane[32]$_DFF_P_$clone4/SE}]\
           [get_pins {u_accumulator/s1_lane[32]$_DFF_P_$clone5/SE}]\
           [get_pins {u_accumulator/s1_lane[33]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[33]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[33]$_DFF_P_$clone2/SE}]\
           [get_pins {u_accumulator/s1_lane[33]$_DFF_P_$clone3/SE}]\
           [get_pins {u_accumulator/s1_lane[34]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[34]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[35]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[35]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[36]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[36]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[37]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[37]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[38]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[38]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[39]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[3]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[3]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[40]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[40]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[41]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[42]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[42]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[43]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[43]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[44]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[44]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[45]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[45]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[46]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[46]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[47]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[47]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[48]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[48]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[49]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[49]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[4]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[4]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[50]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[50]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[51]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[52]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[52]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[53]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[53]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[54]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[54]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[55]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[55]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[56]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[56]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[57]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[57]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[59]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[59]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[59]$_DFF_P_$clone2/SE}]\
           [get_pins {u_accumulator/s1_lane[59]$_DFF_P_$clone3/SE}]\
           [get_pins {u_accumulator/s1_lane[5]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[5]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[60]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[60]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[60]$_DFF_P_$clone2/SE}]\
           [get_pins {u_accumulator/s1_lane[60]$_DFF_P_$clone3/SE}]\
           [get_pins {u_accumulator/s1_lane[61]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[61]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[61]$_DFF_P_$clone2/SE}]\
           [get_pins {u_accumulator/s1_lane[61]$_DFF_P_$clone3/SE}]\
           [get_pins {u_accumulator/s1_lane[62]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[62]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[62]$_DFF_P_$clone2/SE}]\
           [get_pins {u_accumulator/s1_lane[62]$_DFF_P_$clone3/SE}]\
           [get_pins {u_accumulator/s1_lane[63]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[63]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[63]$_DFF_P_$clone2/SE}]\
           [get_pins {u_accumulator/s1_lane[63]$_DFF_P_$clone3/SE}]\
           [get_pins {u_accumulator/s1_lane[63]$_DFF_P_$clone4/SE}]\
           [get_pins {u_accumulator/s1_lane[64]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[64]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[64]$_DFF_P_$clone2/SE}]\
           [get_pins {u_accumulator/s1_lane[64]$_DFF_P_$clone3/SE}]\
           [get_pins {u_accumulator/s1_lane[65]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[65]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[65]$_DFF_P_$clone2/SE}]\
           [get_pins {u_accumulator/s1_lane[65]$_DFF_P_$clone3/SE}]\
           [get_pins {u_accumulator/s1_lane[66]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[66]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[66]$_DFF_P_$clone2/SE}]\
           [get_pins {u_accumulator/s1_lane[66]$_DFF_P_$clone3/SE}]\
           [get_pins {u_accumulator/s1_lane[66]$_DFF_P_$clone4/SE}]\
           [get_pins {u_accumulator/s1_lane[66]$_DFF_P_$clone5/SE}]\
           [get_pins {u_accumulator/s1_lane[67]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[67]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[67]$_DFF_P_$clone2/SE}]\
           [get_pins {u_accumulator/s1_lane[67]$_DFF_P_$clone3/SE}]\
           [get_pins {u_accumulator/s1_lane[6]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[6]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[7]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[7]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_lane[8]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[9]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_lane[9]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_last$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_sb_last$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_size[0]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_size[0]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_size[0]$_DFF_P_$clone2/SE}]\
           [get_pins {u_accumulator/s1_size[0]$_DFF_P_$clone3/SE}]\
           [get_pins {u_accumulator/s1_size[0]$_DFF_P_$clone4/SE}]\
           [get_pins {u_accumulator/s1_size[0]$_DFF_P_$clone5/SE}]\
           [get_pins {u_accumulator/s1_size[0]$_DFF_P_$clone6/SE}]\
           [get_pins {u_accumulator/s1_size[0]$_DFF_P_$clone7/SE}]\
           [get_pins {u_accumulator/s1_size[0]$_DFF_P_$clone8/SE}]\
           [get_pins {u_accumulator/s1_size[0]$_DFF_P_$clone9/SE}]\
           [get_pins {u_accumulator/s1_size[1]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s1_size[1]$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s1_size[1]$_DFF_P_$clone2/SE}]\
           [get_pins {u_accumulator/s1_size[1]$_DFF_P_$clone3/SE}]\
           [get_pins {u_accumulator/s1_size[1]$_DFF_P_$clone4/SE}]\
           [get_pins {u_accumulator/s1_size[1]$_DFF_P_$clone5/SE}]\
           [get_pins {u_accumulator/s1_size[1]$_DFF_P_$clone6/SE}]\
           [get_pins {u_accumulator/s1_size[1]$_DFF_P_$clone7/SE}]\
           [get_pins {u_accumulator/s1_size[1]$_DFF_P_$clone8/SE}]\
           [get_pins {u_accumulator/s1_size[1]$_DFF_P_$clone9/SE}]\
           [get_pins {u_accumulator/s1_valid$_SDFF_PP0_/SE}]\
           [get_pins {u_accumulator/s2_bank$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s2_ctx[0]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[10]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[11]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[12]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[13]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[14]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[15]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[16]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[17]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[18]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[19]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[1]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[20]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[21]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[22]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[23]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[24]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[25]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[26]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[27]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[28]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[29]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[2]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[30]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[31]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[32]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[33]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[34]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[35]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[36]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[37]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[38]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[39]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[3]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[40]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[41]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[42]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[43]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[44]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[45]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[46]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[47]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[48]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[49]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[4]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[50]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[51]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[52]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[53]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[54]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[55]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[56]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[57]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[58]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[59]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[5]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[60]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[61]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[62]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[63]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[64]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[65]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[66]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[67]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[68]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[69]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[6]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[70]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[71]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[72]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[73]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[74]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[75]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[76]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[77]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[78]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[79]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[7]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[80]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[8]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_ctx[9]$_DFFE_PP_/SE}]\
           [get_pins {u_accumulator/s2_first$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s2_first$_DFF_P_$clone1/SE}]\
           [get_pins {u_accumulator/s2_first$_DFF_P_$clone10/SE}]\
           [get_pins {u_accumulator/s2_first$_DFF_P_$clone11/SE}]\
           [get_pins {u_accumulator/s2_first$_DFF_P_$clone2/SE}]\
           [get_pins {u_accumulator/s2_first$_DFF_P_$clone3/SE}]\
           [get_pins {u_accumulator/s2_first$_DFF_P_$clone4/SE}]\
           [get_pins {u_accumulator/s2_first$_DFF_P_$clone5/SE}]\
           [get_pins {u_accumulator/s2_first$_DFF_P_$clone6/SE}]\
           [get_pins {u_accumulator/s2_first$_DFF_P_$clone7/SE}]\
           [get_pins {u_accumulator/s2_first$_DFF_P_$clone8/SE}]\
           [get_pins {u_accumulator/s2_first$_DFF_P_$clone9/SE}]\
           [get_pins {u_accumulator/s2_index[0]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s2_index[1]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s2_index[2]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s2_index[3]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s2_index[4]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s2_index[5]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s2_last$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s2_sb_last$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s2_term[100]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[101]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[102]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[103]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[104]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[105]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[106]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[107]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[108]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[109]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[10]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[110]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[111]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[112]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[113]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[114]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[115]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[116]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[117]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[118]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[119]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[11]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[120]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[121]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[122]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[123]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[124]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[125]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[126]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[127]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[128]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[129]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[12]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[130]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[131]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[132]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[133]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[134]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[135]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[136]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[137]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[138]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[139]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[13]$_SDFF_PP0_/SE}]\
           [get_pins {u_accumulator/s2_term[142]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[144]$_SDFF_PP0_/SE}]\
           [get_pins {u_accumulator/s2_term[145]$_SDFF_PP0_/SE}]\
           [get_pins {u_accumulator/s2_term[146]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[147]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[148]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[149]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[14]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[150]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[151]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[152]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[153]$_SDFF_PP0_/SE}]\
           [get_pins {u_accumulator/s2_term[154]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[155]$_SDFF_PP0_/SE}]\
           [get_pins {u_accumulator/s2_term[15]$_SDFF_PP0_/SE}]\
           [get_pins {u_accumulator/s2_term[162]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[163]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[164]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[165]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[166]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[167]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[168]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[169]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[170]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[171]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[172]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[173]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[174]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[175]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[176]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[177]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[178]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[179]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[184]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[185]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[186]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[187]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[188]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[189]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[190]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[191]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[192]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[193]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[194]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[195]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[200]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[201]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[202]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[203]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[204]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[205]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[206]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[207]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[208]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[209]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[210]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[211]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[212]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[213]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[214]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[215]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[216]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[217]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[218]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[219]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[220]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[221]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[222]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[223]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[224]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[225]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[226]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[227]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[228]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[229]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[22]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[230]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[231]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[232]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[233]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[234]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[235]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[236]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[237]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[238]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[239]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[23]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[240]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[241]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[242]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[243]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[244]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[245]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[246]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[247]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[248]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[249]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[24]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[250]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[251]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[252]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[253]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[254]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[255]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[256]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[257]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[258]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[259]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[25]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[260]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[261]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[262]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[263]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[264]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[265]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[266]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[267]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[268]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[269]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[26]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[270]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[271]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[272]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[273]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[274]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[275]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[276]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[277]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[278]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[279]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[27]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[28]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[29]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[2]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[30]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[31]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[32]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[33]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[34]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[35]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[36]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[37]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[38]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[39]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[44]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[45]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[46]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[47]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[48]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[49]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[4]$_SDFF_PP0_/SE}]\
           [get_pins {u_accumulator/s2_term[50]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[51]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[52]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[53]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[54]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[55]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[5]$_SDFF_PP0_/SE}]\
           [get_pins {u_accumulator/s2_term[60]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[61]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[62]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[63]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[64]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[65]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[66]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[67]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[68]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[69]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[6]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[70]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[71]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[72]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[73]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[74]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[75]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[76]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[77]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[78]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[79]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[7]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[80]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[81]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[82]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[83]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[84]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[85]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[86]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[87]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[88]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[89]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[8]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[90]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[91]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[92]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[93]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[94]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[95]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[96]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[97]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[98]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[99]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_term[9]$_SDFF_PN0_/SE}]\
           [get_pins {u_accumulator/s2_used[0]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s2_used[1]$_DFF_P_/SE}]\
           [get_pins {u_accumulator/s2_valid$_SDFF_PP0_/SE}]\
           [get_pins {u_accumulator/s2_valid$_SDFF_PP0_$clone1/SE}]\
           [get_pins {u_accumulator/s2_valid$_SDFF_PP0_$clone10/SE}]\
           [get_pins {u_accumulator/s2_valid$_SDFF_PP0_$clone11/SE}]\
           [get_pins {u_accumulator/s2_valid$_SDFF_PP0_$clone2/SE}]\
           [get_pins {u_accumulator/s2_valid$_SDFF_PP0_$clone3/SE}]\
           [get_pins {u_accumulator/s2_valid$_SDFF_PP0_$clone4/SE}]\
           [get_pins {u_accumulator/s2_valid$_SDFF_PP0_$clone5/SE}]\
           [get_pins {u_accumulator/s2_valid$_SDFF_PP0_$clone6/SE}]\
           [get_pins {u_accumulator/s2_valid$_SDFF_PP0_$clone7/SE}]\
           [get_pins {u_accumulator/s2_valid$_SDFF_PP0_$clone8/SE}]\
           [get_pins {u_accumulator/s2_valid$_SDFF_PP0_$clone9/SE}]\
           [get_pins {u_accumulator/u_gate/u_icg/SE}]\
           [get_pins {u_core_reset/g_leaf[0].leaf_q$_DFF_P_/SE}]\
           [get_pins {u_core_reset/g_leaf[0].leaf_q$_DFF_P_$clone1/SE}]\
           [get_pins {u_core_reset/g_leaf[0].leaf_q$_DFF_P_$clone2/SE}]\
           [get_pins {u_core_reset/g_leaf[0].leaf_q$_DFF_P_$clone3/SE}]\
           [get_pins {u_core_reset/g_leaf[1].leaf_q$_DFF_P_/SE}]\
           [get_pins {u_core_reset/g_leaf[1].leaf_q$_DFF_P_$clone1/SE}]\
           [get_pins {u_core_reset/g_leaf[1].leaf_q$_DFF_P_$clone2/SE}]\
           [get_pins {u_core_reset/g_leaf[2].leaf_q$_DFF_P_/SE}]\
           [get_pins {u_core_reset/g_leaf[3].leaf_q$_DFF_P_/SE}]\
           [get_pins {u_core_reset/g_leaf[3].leaf_q$_DFF_P_$clone1/SE}]\
           [get_pins {u_core_reset/g_leaf[3].leaf_q$_DFF_P_$clone2/SE}]\
           [get_pins {u_core_reset/g_leaf[3].leaf_q$_DFF_P_$clone3/SE}]\
           [get_pins {u_core_reset/g_leaf[4].leaf_q$_DFF_P_/SE}]\
           [get_pins {u_core_reset/g_leaf[5].leaf_q$_DFF_P_/SE}]\
           [get_pins {u_core_reset/g_leaf[5].leaf_q$_DFF_P_$clone1/SE}]\
           [get_pins {u_core_reset/g_leaf[5].leaf_q$_DFF_P_$clone2/SE}]\
           [get_pins {u_core_reset/g_leaf[5].leaf_q$_DFF_P_$clone3/SE}]\
           [get_pins {u_core_reset/g_leaf[5].leaf_q$_DFF_P_$clone4/SE}]\
           [get_pins {u_core_reset/root_q$_DFF_P_/SE}]\
           [get_pins {u_core_reset/rst_hs$_DFF_P_/SE}]\
           [get_pins {u_field_buffer/u_read_gate/u_icg/SE}]\
           [get_pins {u_field_buffer/u_write_gate/u_icg/SE}]\
           [get_pins {u_gatherer/ab_addr[0]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_addr[10]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_addr[11]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_addr[12]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_addr[13]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_addr[14]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_addr[15]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_addr[1]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_addr[2]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_addr[3]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_addr[4]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_addr[5]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_addr[6]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_addr[7]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_addr[8]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_addr[9]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_ce[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_gatherer/ab_ce[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_gatherer/ab_read_q[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_gatherer/ab_read_q[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_gatherer/ab_ret_q[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_gatherer/ab_ret_q[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_gatherer/ab_ret_step_q[0]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_ret_step_q[1]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_ret_step_q[2]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_ret_step_q[3]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_ret_step_q[4]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_ret_step_q[5]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_step_q[0]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_step_q[1]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_step_q[2]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_step_q[3]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_step_q[4]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_step_q[5]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[0]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[100]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[101]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[10]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[11]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[12]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[13]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[14]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[15]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[16]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[17]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[18]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[19]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[1]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[20]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[21]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[22]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[23]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[24]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[25]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[26]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[27]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[28]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[29]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[2]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[30]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[31]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[32]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[33]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[34]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[35]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[36]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[37]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[3]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[4]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[5]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[64]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[65]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[66]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[67]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[68]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[69]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[6]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[70]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[71]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[72]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[73]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[74]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[75]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[76]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[77]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[78]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[79]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[7]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[80]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[81]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[82]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[83]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[84]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[85]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[86]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[87]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[88]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[89]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[8]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[90]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[91]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[92]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[93]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[94]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[95]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[96]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[97]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[98]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[99]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_wdata[9]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/ab_we[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_gatherer/ab_we[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_gatherer/above_count[0]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/above_count[1]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/above_count[2]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/above_fill[0]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/above_fill[100]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[101]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[102]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[103]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[104]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[105]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[106]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[107]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[108]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[109]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[10]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/above_fill[110]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[111]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[112]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[113]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[114]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[115]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[116]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[117]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[118]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[119]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[11]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/above_fill[120]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[121]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[122]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[123]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[124]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[125]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[126]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[127]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[128]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[129]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[12]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/above_fill[130]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[131]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[133]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[134]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[135]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[136]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[137]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[138]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[139]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[13]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/above_fill[140]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[141]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[142]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[143]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[144]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[145]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[146]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[147]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[148]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[149]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[14]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/above_fill[150]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[151]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[152]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[153]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[154]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[155]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[156]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[157]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[158]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[159]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[15]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/above_fill[160]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[161]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[162]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[163]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[164]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[165]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[167]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[168]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[169]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[16]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/above_fill[170]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[171]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[172]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[173]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[174]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[175]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[176]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[177]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[178]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[179]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[17]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/above_fill[180]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[181]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[182]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[183]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[184]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[185]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[186]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[187]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[188]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[189]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[18]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/above_fill[190]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[191]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[192]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[193]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[194]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[195]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[196]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[197]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[198]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[199]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[19]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/above_fill[1]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/above_fill[201]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[202]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[203]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[204]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[205]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[206]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[207]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[208]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[209]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[20]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/above_fill[210]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[211]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[212]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[213]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[214]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[215]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[216]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[217]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[218]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[219]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[21]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/above_fill[220]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[221]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[222]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[223]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[224]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[225]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[226]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[227]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[228]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[229]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[22]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/above_fill[230]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[231]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[232]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[233]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[235]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[236]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[237]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[238]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[239]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[23]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/above_fill[240]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[241]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[242]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[243]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[244]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[245]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[246]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[247]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[248]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[249]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[24]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/above_fill[250]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[251]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[252]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[253]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[254]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[255]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[256]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[257]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[258]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[259]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[25]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/above_fill[260]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[261]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[262]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[263]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[264]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[265]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[266]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[267]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[269]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[26]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/above_fill[270]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[271]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[272]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[273]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[274]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[275]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[276]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[277]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[278]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[279]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[27]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/above_fill[280]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[281]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[282]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[283]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[284]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[285]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[286]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[287]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[288]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[289]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[28]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/above_fill[290]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[291]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[292]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[293]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[294]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[295]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[296]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[297]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[298]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[299]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[29]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/above_fill[2]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/above_fill[300]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[301]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[303]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[304]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[305]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[306]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[307]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[308]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[309]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[310]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[311]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[312]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[313]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[314]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[315]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[316]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[317]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[318]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[319]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[31]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/above_fill[320]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[321]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[322]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[323]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[324]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[325]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[326]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[327]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[328]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[329]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[32]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/above_fill[330]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[331]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[332]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[333]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[334]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[335]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[337]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[338]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[339]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[33]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/above_fill[34]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[35]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[36]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[37]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[38]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[39]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[3]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/above_fill[40]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[41]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[42]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[43]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[44]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[45]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[46]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[47]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[48]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[49]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[4]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/above_fill[50]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[51]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[52]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[53]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[54]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[55]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[56]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[57]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[58]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[59]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[5]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/above_fill[60]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[61]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[62]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[63]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[65]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[66]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[67]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[68]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[69]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[6]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/above_fill[70]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[71]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[72]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[73]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[74]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[75]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[76]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[77]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[78]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[79]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[7]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/above_fill[80]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[81]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[82]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[83]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[84]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[85]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[86]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[87]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[88]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[89]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[8]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/above_fill[90]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[91]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[92]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[93]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[94]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[95]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[96]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[97]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[99]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_fill[9]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/above_hold[0]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[100]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[101]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[102]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[103]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[104]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[105]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[106]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[107]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[108]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[109]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[10]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[110]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[111]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[112]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[113]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[114]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[115]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[116]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[117]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[118]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[119]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[11]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[120]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[121]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[122]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[123]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[124]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[125]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[126]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[127]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[128]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[129]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[12]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[130]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[131]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[133]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[134]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[135]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[136]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[137]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[138]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[139]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[13]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[140]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[141]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[142]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[143]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[144]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[145]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[146]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[147]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[148]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[149]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[14]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[150]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[151]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[152]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[153]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[154]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[155]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[156]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[157]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[158]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[159]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[15]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[160]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[161]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[162]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[163]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[164]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[165]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[167]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[168]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[169]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[16]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[170]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[171]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[172]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[173]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[174]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[175]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[176]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[177]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[178]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[179]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[17]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[180]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[181]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[182]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[183]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[184]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[185]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[186]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[187]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[188]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[189]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[18]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[190]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[191]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[192]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[193]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[194]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[195]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[196]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[197]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[198]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[199]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[19]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[1]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[201]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[202]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[203]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[204]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[205]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[206]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[207]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[208]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[209]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[20]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[210]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[211]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[212]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[213]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[214]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[215]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[216]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[217]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[218]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[219]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[21]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[220]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[221]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[222]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[223]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[224]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[225]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[226]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[227]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[228]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[229]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[22]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[230]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[231]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[232]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[233]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[235]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[236]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[237]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[238]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[239]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[23]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[240]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[241]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[242]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[243]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[244]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[245]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[246]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[247]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[248]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[249]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[24]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[250]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[251]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[252]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[253]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[254]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[255]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[256]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[257]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[258]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[259]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[25]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[260]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[261]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[262]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[263]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[264]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[265]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[266]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[267]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[269]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[26]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[270]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[271]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[272]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[273]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[274]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[275]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[276]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[277]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[278]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[279]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[27]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[280]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[281]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[282]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[283]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[284]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[285]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[286]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[287]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[288]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[289]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[28]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[290]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[291]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[292]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[293]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[294]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[295]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[296]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[297]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[298]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[299]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[29]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[2]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[300]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[301]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[303]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[304]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[305]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[306]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[307]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[308]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[309]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[310]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[311]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[312]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[313]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[314]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[315]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[316]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[317]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[318]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[319]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[31]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[320]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[321]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[322]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[323]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[324]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[325]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[326]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[327]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[328]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[329]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[32]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[330]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[331]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[332]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[333]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[334]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[335]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[337]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[338]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[339]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[33]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[34]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[35]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[36]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[37]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[38]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[39]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[3]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[40]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[41]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[42]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[43]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[44]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[45]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[46]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[47]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[48]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[49]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[4]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[50]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[51]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[52]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[53]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[54]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[55]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[56]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[57]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[58]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[59]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[5]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[60]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[61]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[62]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[63]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[65]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[66]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[67]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[68]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[69]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[6]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[70]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[71]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[72]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[73]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[74]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[75]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[76]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[77]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[78]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[79]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[7]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[80]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[81]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[82]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[83]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[84]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[85]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[86]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[87]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[88]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[89]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[8]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[90]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[91]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[92]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[93]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[94]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[95]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[96]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[97]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[99]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/above_hold[9]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/band_bank$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/band_frame_start$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/band_index[0]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/band_index[1]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/band_index[2]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/band_row8[0]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/band_row8[1]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/band_row8[2]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/band_row8[3]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/band_row8[4]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/band_row8[5]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/band_row8[6]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/band_row8[7]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/band_row8[8]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/band_row8[9]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/band_rows_left[0]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/band_rows_left[10]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/band_rows_left[1]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/band_rows_left[2]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/band_rows_left[3]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/band_rows_left[4]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/band_rows_left[5]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/band_rows_left[6]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/band_rows_left[7]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/band_rows_left[8]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/band_rows_left[9]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/band_size[0]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/band_size[0]$_DFFE_PP_$clone1/SE}]\
           [get_pins {u_gatherer/band_size[0]$_DFFE_PP_$clone2/SE}]\
           [get_pins {u_gatherer/band_size[0]$_DFFE_PP_$clone3/SE}]\
           [get_pins {u_gatherer/band_size[1]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/band_size[1]$_DFFE_PP_$clone1/SE}]\
           [get_pins {u_gatherer/band_size[1]$_DFFE_PP_$clone2/SE}]\
           [get_pins {u_gatherer/band_size[1]$_DFFE_PP_$clone3/SE}]\
           [get_pins {u_gatherer/cand_col8[0]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/cand_col8[1]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/cand_col8[2]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/cand_col8[3]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/cand_col8[4]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/cand_col8[5]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/cand_col8[6]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/cand_col8[7]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/cand_col8[8]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/cand_cols_left[0]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/cand_cols_left[10]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/cand_cols_left[1]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/cand_cols_left[2]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/cand_cols_left[3]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/cand_cols_left[4]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/cand_cols_left[5]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/cand_cols_left[6]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/cand_cols_left[7]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/cand_cols_left[8]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/cand_cols_left[9]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/corner[0]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/corner[10]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/corner[11]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/corner[12]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/corner[13]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/corner[14]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/corner[15]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/corner[16]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/corner[17]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/corner[18]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/corner[19]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/corner[1]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/corner[20]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/corner[21]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/corner[22]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/corner[23]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/corner[24]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/corner[25]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/corner[26]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/corner[27]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/corner[28]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/corner[29]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/corner[2]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/corner[31]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/corner[32]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/corner[33]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/corner[3]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/corner[4]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/corner[5]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/corner[6]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/corner[7]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/corner[8]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/corner[9]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fb_raddr[0]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fb_raddr[1]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fb_raddr[2]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fb_raddr[3]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fb_raddr[4]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fb_raddr[5]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fb_raddr[6]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fb_rd_ptr[0]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/fb_rd_ptr[1]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/fb_rd_ptr[2]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/fb_rd_ptr[3]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/fb_rd_ptr[4]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/fb_rd_ptr[5]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/fb_rd_ptr[6]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/fb_rd_ptr[7]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/fetch_sb_col[0]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fetch_sb_col[1]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fetch_sb_col[2]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fetch_sb_col[3]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fetch_sb_col[4]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fetch_sb_col[5]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fetch_size[0]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fetch_size[1]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fetch_valid$_SDFF_PP0_/SE}]\
           [get_pins {u_gatherer/fetch_valid$_SDFF_PP0_$clone1/SE}]\
           [get_pins {u_gatherer/fetch_word[0]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fetch_word[1]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fetch_word[2]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fetch_word[3]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fetch_word[4]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fetch_word[5]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fill_above_ok$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/fill_count[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_gatherer/fill_count[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_gatherer/fill_full$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/fill_meta[0]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fill_meta[10]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fill_meta[11]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fill_meta[12]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fill_meta[13]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fill_meta[14]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fill_meta[15]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fill_meta[16]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fill_meta[17]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fill_meta[18]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fill_meta[19]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fill_meta[1]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fill_meta[20]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fill_meta[21]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fill_meta[22]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fill_meta[23]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fill_meta[24]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fill_meta[25]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fill_meta[26]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fill_meta[27]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fill_meta[28]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fill_meta[29]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fill_meta[2]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fill_meta[30]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fill_meta[31]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fill_meta[32]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fill_meta[33]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fill_meta[34]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fill_meta[35]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fill_meta[36]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fill_meta[37]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fill_meta[38]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fill_meta[39]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fill_meta[3]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fill_meta[4]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fill_meta[5]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fill_meta[6]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fill_meta[7]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fill_meta[8]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/fill_meta[9]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/first_dcol[3]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/first_dcol[4]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/first_dcol[5]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/first_dcol[6]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/first_drow[2]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/first_drow[3]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/first_drow[4]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/first_drow[5]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/first_drow[6]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/first_mv_col[0]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/first_mv_col[10]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/first_mv_col[11]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/first_mv_col[12]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/first_mv_col[13]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/first_mv_col[14]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/first_mv_col[1]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/first_mv_col[2]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/first_mv_col[3]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/first_mv_col[4]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/first_mv_col[5]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/first_mv_col[6]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/first_mv_col[7]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/first_mv_col[8]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/first_mv_col[9]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/first_mv_row[0]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/first_mv_row[10]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/first_mv_row[11]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/first_mv_row[12]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/first_mv_row[13]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/first_mv_row[14]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/first_mv_row[1]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/first_mv_row[2]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/first_mv_row[3]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/first_mv_row[4]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/first_mv_row[5]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/first_mv_row[6]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/first_mv_row[7]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/first_mv_row[8]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/first_mv_row[9]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/hold_busy$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/land_sb_col[0]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/land_sb_col[1]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/land_sb_col[2]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/land_sb_col[3]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/land_sb_col[4]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/land_sb_col[5]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/land_size[0]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/land_size[1]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/land_valid$_SDFF_PP0_/SE}]\
           [get_pins {u_gatherer/land_word[0]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/land_word[0]$_DFFE_PP_$clone1/SE}]\
           [get_pins {u_gatherer/land_word[1]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/land_word[2]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/land_word[3]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/land_word[4]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/land_word[5]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[0][0]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[0][10]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[0][11]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[0][12]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[0][13]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[0][14]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[0][15]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[0][16]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[0][17]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[0][18]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[0][19]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[0][1]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[0][20]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[0][21]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[0][22]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[0][23]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[0][24]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[0][25]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[0][26]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[0][27]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[0][28]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[0][29]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[0][2]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[0][31]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[0][32]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[0][33]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[0][3]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[0][4]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[0][5]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[0][6]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[0][7]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[0][8]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[0][9]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[1][0]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[1][10]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[1][11]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[1][12]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[1][13]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[1][14]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[1][15]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[1][16]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[1][17]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[1][18]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[1][19]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[1][1]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[1][20]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[1][21]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[1][22]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[1][23]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[1][24]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[1][25]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[1][26]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[1][27]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[1][28]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[1][29]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[1][2]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[1][31]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[1][32]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[1][33]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[1][3]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[1][4]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[1][5]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[1][6]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[1][7]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[1][8]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[1][9]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[2][0]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[2][10]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[2][11]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[2][12]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[2][13]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[2][14]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[2][15]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[2][16]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[2][17]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[2][18]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[2][19]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[2][1]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[2][20]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[2][21]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[2][22]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[2][23]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[2][24]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[2][25]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[2][26]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[2][27]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[2][28]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[2][29]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[2][2]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[2][31]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[2][32]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[2][33]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[2][3]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[2][4]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[2][5]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[2][6]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[2][7]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[2][8]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[2][9]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[3][0]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[3][10]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[3][11]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[3][12]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[3][13]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[3][14]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[3][15]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[3][16]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[3][17]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[3][18]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[3][19]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[3][1]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[3][20]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[3][21]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[3][22]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[3][23]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[3][24]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[3][25]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[3][26]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[3][27]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[3][28]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[3][29]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[3][2]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[3][31]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[3][32]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[3][33]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[3][3]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[3][4]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[3][5]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[3][6]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[3][7]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[3][8]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[3][9]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[4][0]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[4][10]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[4][11]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[4][12]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[4][13]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[4][14]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[4][15]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[4][16]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[4][17]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[4][18]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[4][19]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[4][1]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[4][20]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[4][21]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[4][22]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[4][23]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[4][24]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[4][25]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[4][26]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[4][27]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[4][28]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[4][29]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[4][2]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[4][31]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[4][32]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[4][33]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[4][3]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[4][4]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[4][5]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[4][6]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[4][7]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[4][8]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[4][9]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[5][0]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[5][10]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[5][11]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[5][12]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[5][13]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[5][14]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[5][15]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[5][16]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[5][17]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[5][18]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[5][19]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[5][1]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[5][20]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[5][21]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[5][22]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[5][23]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[5][24]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[5][25]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[5][26]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[5][27]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[5][28]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[5][29]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[5][2]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[5][31]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[5][32]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[5][33]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[5][3]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[5][4]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[5][5]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[5][6]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[5][7]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[5][8]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[5][9]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[6][0]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[6][10]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[6][11]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[6][12]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[6][13]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[6][14]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[6][15]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[6][16]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[6][17]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[6][18]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[6][19]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[6][1]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[6][20]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[6][21]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[6][22]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[6][23]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[6][24]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[6][25]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[6][26]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[6][27]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[6][28]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[6][29]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[6][2]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[6][31]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[6][32]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[6][33]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[6][3]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[6][4]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[6][5]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[6][6]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[6][7]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[6][8]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[6][9]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[7][0]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[7][10]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[7][11]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[7][12]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[7][13]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[7][14]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[7][15]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[7][16]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[7][17]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[7][18]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[7][19]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[7][1]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[7][20]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[7][21]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[7][22]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[7][23]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[7][24]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[7][25]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[7][26]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[7][27]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[7][28]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[7][29]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[7][2]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[7][31]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[7][32]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[7][33]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[7][3]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[7][4]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[7][5]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[7][6]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[7][7]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[7][8]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_column[7][9]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_count[0]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/left_count[1]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/left_count[2]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/left_fill[0]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[100]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[101]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[102]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[103]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[104]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[105]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[106]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[107]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[108]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[109]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[10]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[110]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[111]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[112]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[113]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[114]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[115]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[116]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[117]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[118]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[119]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[11]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[120]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[121]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[122]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[123]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[124]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[125]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[126]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[127]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[128]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[129]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[12]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[130]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[131]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[133]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[134]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[135]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[136]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[137]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[138]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[139]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[13]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[140]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[141]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[142]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[143]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[144]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[145]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[146]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[147]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[148]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[149]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[14]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[150]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[151]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[152]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[153]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[154]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[155]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[156]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[157]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[158]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[159]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[15]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[160]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[161]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[162]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[163]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[164]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[165]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[167]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[168]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[169]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[16]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[170]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[171]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[172]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[173]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[174]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[175]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[176]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[177]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[178]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[179]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[17]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[180]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[181]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[182]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[183]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[184]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[185]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[186]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[187]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[188]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[189]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[18]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[190]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[191]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[192]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[193]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[194]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[195]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[196]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[197]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[198]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[199]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[19]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[1]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[201]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[202]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[203]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[204]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[205]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[206]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[207]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[208]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[209]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[20]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[210]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[211]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[212]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[213]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[214]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[215]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[216]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[217]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[218]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[219]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[21]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[220]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[221]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[222]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[223]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[224]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[225]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[226]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[227]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[228]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[229]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[22]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[230]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[231]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[232]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[233]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[235]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[236]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[237]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[238]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[239]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[23]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[240]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[241]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[242]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[243]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[244]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[245]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[246]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[247]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[248]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[249]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[24]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[250]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[251]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[252]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[253]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[254]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[255]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[256]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[257]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[258]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[259]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[25]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[260]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[261]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[262]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[263]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[264]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[265]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[266]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[267]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[269]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[26]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[270]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[271]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[27]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[28]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[29]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[2]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[31]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[32]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[33]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[34]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[35]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[36]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[37]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[38]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[39]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[3]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[40]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[41]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[42]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[43]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[44]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[45]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[46]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[47]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[48]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[49]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[4]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[50]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[51]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[52]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[53]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[54]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[55]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[56]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[57]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[58]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[59]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[5]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[60]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[61]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[62]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[63]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[65]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[66]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[67]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[68]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[69]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[6]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[70]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[71]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[72]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[73]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[74]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[75]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[76]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[77]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[78]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[79]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[7]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[80]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[81]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[82]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[83]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[84]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[85]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[86]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[87]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[88]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[89]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[8]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[90]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[91]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[92]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[93]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[94]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[95]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[96]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[97]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[99]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_fill[9]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/left_hold[0]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[100]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[101]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[102]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[103]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[104]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[105]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[106]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[107]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[108]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[109]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[10]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[110]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[111]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[112]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[113]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[114]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[115]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[116]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[117]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[118]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[119]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[11]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[120]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[121]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[122]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[123]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[124]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[125]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[126]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[127]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[128]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[129]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[12]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[130]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[131]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[133]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[134]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[135]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[136]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[137]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[138]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[139]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[13]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[140]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[141]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[142]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[143]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[144]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[145]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[146]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[147]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[148]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[149]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[14]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[150]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[151]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[152]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[153]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[154]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[155]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[156]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[157]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[158]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[159]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[15]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[160]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[161]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[162]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[163]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[164]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[165]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[167]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[168]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[169]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[16]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[170]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[171]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[172]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[173]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[174]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[175]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[176]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[177]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[178]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[179]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[17]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[180]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[181]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[182]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[183]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[184]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[185]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[186]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[187]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[188]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[189]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[18]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[190]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[191]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[192]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[193]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[194]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[195]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[196]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[197]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[198]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[199]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[19]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[1]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[201]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[202]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[203]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[204]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[205]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[206]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[207]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[208]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[209]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[20]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[210]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[211]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[212]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[213]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[214]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[215]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[216]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[217]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[218]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[219]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[21]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[220]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[221]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[222]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[223]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[224]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[225]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[226]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[227]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[228]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[229]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[22]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[230]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[231]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[232]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[233]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[235]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[236]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[237]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[238]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[239]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[23]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[240]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[241]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[242]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[243]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[244]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[245]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[246]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[247]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[248]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[249]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[24]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[250]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[251]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[252]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[253]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[254]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[255]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[256]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[257]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[258]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[259]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[25]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[260]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[261]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[262]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[263]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[264]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[265]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[266]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[267]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[269]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[26]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[270]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[271]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[27]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[28]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[29]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[2]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[31]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[32]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[33]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[34]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[35]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[36]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[37]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[38]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[39]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[3]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[40]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[41]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[42]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[43]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[44]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[45]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[46]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[47]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[48]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[49]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[4]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[50]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[51]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[52]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[53]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[54]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[55]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[56]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[57]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[58]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[59]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[5]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[60]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[61]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[62]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[63]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[65]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[66]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[67]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[68]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[69]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[6]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[70]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[71]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[72]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[73]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[74]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[75]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[76]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[77]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[78]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[79]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[7]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[80]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[81]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[82]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[83]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[84]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[85]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[86]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[87]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[88]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[89]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[8]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[90]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[91]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[92]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[93]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[94]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[95]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[96]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[97]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[99]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/left_hold[9]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_fill[0]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[100]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[101]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[102]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[103]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[104]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[105]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[106]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[107]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[108]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[109]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[10]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[110]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[111]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[112]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[113]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[114]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[115]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[116]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[117]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[118]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[119]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[11]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[120]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[121]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[122]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[123]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[124]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[125]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[126]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[127]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[128]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[129]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[12]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[130]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[131]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[132]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[133]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[134]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[135]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[136]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[137]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[138]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[139]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[13]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[140]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[141]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[142]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[143]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[144]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[145]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[146]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[147]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[148]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[149]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[14]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[150]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[151]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[152]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[153]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[154]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[155]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[156]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[157]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[158]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[159]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[15]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[160]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[161]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[162]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[163]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[164]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[165]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[166]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[167]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[168]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[169]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[16]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[170]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[171]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[172]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[173]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[174]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[175]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[176]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[177]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[178]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[179]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[17]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[180]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[181]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[182]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[183]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[184]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[185]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[186]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[187]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[188]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[189]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[18]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[190]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[191]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[192]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[193]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[194]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[195]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[196]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[197]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[198]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[199]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[19]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[1]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[200]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[201]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[202]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[203]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[204]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[205]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[206]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[207]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[208]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[209]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[20]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[210]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[211]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[212]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[213]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[214]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[215]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[216]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[217]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[218]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[219]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[21]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[220]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[221]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[222]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[223]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[224]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[225]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[226]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[227]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[228]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[229]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[22]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[230]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[231]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[232]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[233]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[234]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[235]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[236]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[237]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[238]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[239]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[23]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[240]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[241]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[242]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[243]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[244]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[245]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[246]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[247]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[248]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[249]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[24]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[250]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[251]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[252]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[253]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[254]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[255]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[256]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[257]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[258]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[259]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[25]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[260]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[261]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[262]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[263]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[264]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[265]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[266]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[267]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[268]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[269]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[26]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[270]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[271]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[272]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[273]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[274]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[275]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[276]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[277]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[278]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[279]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[27]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[280]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[281]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[282]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[283]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[284]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[285]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[286]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[287]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[288]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[289]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[28]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[290]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[291]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[292]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[293]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[294]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[295]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[296]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[297]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[298]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[299]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[29]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[2]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[300]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[301]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[302]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[303]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[30]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[31]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[32]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[33]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[34]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[35]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[36]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[37]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[38]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[39]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[3]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[40]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[41]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[42]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[43]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[44]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[45]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[46]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[47]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[48]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[49]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[4]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[50]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[51]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[52]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[53]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[54]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[55]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[56]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[57]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[58]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[59]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[5]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[60]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[61]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[62]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[63]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[64]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[65]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[66]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[67]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[68]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[69]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[6]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[70]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[71]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[72]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[73]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[74]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[75]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[76]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[77]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[78]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[79]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[7]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[80]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[81]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[82]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[83]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[84]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[85]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[86]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[87]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[88]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[89]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[8]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[90]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[91]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[92]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[93]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[94]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[95]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[96]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[97]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[98]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[99]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_fill[9]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/own_hold[0]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[100]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[101]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[102]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[103]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[104]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[105]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[106]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[107]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[108]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[109]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[10]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[110]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[111]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[112]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[113]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[114]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[115]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[116]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[117]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[118]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[119]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[11]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[120]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[121]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[122]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[123]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[124]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[125]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[126]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[127]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[128]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[129]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[12]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[130]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[131]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[132]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[133]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[134]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[135]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[136]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[137]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[138]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[139]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[13]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[140]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[141]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[142]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[143]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[144]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[145]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[146]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[147]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[148]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[149]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[14]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[150]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[151]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[152]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[153]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[154]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[155]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[156]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[157]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[158]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[159]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[15]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[160]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[161]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[162]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[163]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[164]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[165]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[166]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[167]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[168]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[169]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[16]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[170]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[171]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[172]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[173]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[174]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[175]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[176]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[177]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[178]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[179]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[17]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[180]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[181]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[182]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[183]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[184]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[185]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[186]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[187]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[188]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[189]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[18]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[190]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[191]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[192]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[193]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[194]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[195]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[196]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[197]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[198]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[199]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[19]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[1]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[200]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[201]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[202]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[203]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[204]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[205]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[206]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[207]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[208]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[209]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[20]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[210]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[211]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[212]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[213]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[214]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[215]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[216]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[217]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[218]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[219]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[21]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[220]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[221]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[222]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[223]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[224]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[225]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[226]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[227]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[228]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[229]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[22]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[230]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[231]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[232]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[233]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[234]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[235]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[236]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[237]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[238]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[239]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[23]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[240]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[241]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[242]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[243]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[244]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[245]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[246]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[247]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[248]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[249]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[24]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[250]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[251]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[252]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[253]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[254]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[255]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[256]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[257]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[258]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[259]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[25]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[260]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[261]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[262]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[263]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[264]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[265]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[266]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[267]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[268]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[269]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[26]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[270]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[271]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[272]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[273]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[274]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[275]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[276]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[277]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[278]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[279]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[27]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[280]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[281]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[282]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[283]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[284]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[285]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[286]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[287]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[288]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[289]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[28]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[290]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[291]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[292]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[293]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[294]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[295]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[296]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[297]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[298]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[299]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[29]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[2]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[300]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[301]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[302]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[303]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[30]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[31]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[32]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[33]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[34]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[35]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[36]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[37]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[38]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[39]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[3]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[40]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[41]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[42]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[43]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[44]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[45]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[46]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[47]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[48]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[49]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[4]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[50]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[51]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[52]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[53]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[54]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[55]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[56]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[57]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[58]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[59]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[5]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[60]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[61]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[62]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[63]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[64]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[65]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[66]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[67]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[68]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[69]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[6]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[70]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[71]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[72]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[73]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[74]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[75]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[76]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[77]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[78]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[79]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[7]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[80]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[81]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[82]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[83]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[84]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[85]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[86]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[87]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[88]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[89]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[8]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[90]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[91]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[92]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[93]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[94]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[95]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[96]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[97]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[98]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[99]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/own_hold[9]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/rd_bank$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/rd_tag[0]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/rd_tag[10]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/rd_tag[11]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/rd_tag[12]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/rd_tag[13]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/rd_tag[14]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/rd_tag[15]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/rd_tag[16]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/rd_tag[17]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/rd_tag[18]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/rd_tag[19]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/rd_tag[1]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/rd_tag[20]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/rd_tag[21]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/rd_tag[28]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/rd_tag[29]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/rd_tag[2]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/rd_tag[30]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/rd_tag[31]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/rd_tag[32]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/rd_tag[33]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/rd_tag[34]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/rd_tag[35]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/rd_tag[3]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/rd_tag[4]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/rd_tag[5]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/rd_tag[6]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/rd_tag[7]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/rd_tag[8]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/rd_tag[9]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/rd_word[0]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/rd_word[1]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/rd_word[2]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/rd_word[3]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/rd_word[4]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/rd_word[5]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/s1_cand[0]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[10]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[11]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[12]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[13]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[14]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[15]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[16]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[17]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[18]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[19]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[1]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[20]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[21]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[22]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[23]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[24]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[25]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[26]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[27]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[28]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[29]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[2]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[30]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[31]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[32]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[33]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[34]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[35]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[36]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[37]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[3]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[4]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[58]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[59]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[5]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[60]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[61]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[62]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[63]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[64]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[65]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[66]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[67]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[68]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[69]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[6]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[70]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[71]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[72]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[73]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[74]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[75]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[76]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[77]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[78]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[79]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[7]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[80]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[81]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[82]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[83]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[84]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[85]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[86]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[87]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[88]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[89]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[8]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[90]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_cand[9]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[0]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[100]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[101]$_SDFF_PP1_/SE}]\
           [get_pins {u_gatherer/s1_pick[102]$_SDFF_PP0_/SE}]\
           [get_pins {u_gatherer/s1_pick[103]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[104]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[105]$_SDFF_PN1_/SE}]\
           [get_pins {u_gatherer/s1_pick[106]$_SDFF_PN0_/SE}]\
           [get_pins {u_gatherer/s1_pick[107]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[10]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[11]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[12]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[13]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[14]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[15]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[16]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[17]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[18]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[19]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[1]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[20]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[21]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[22]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[23]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[24]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[25]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[26]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[27]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[28]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[29]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[2]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[31]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[32]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[33]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[37]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[38]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[39]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[3]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[40]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[43]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[44]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[45]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[46]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[47]$_SDFF_PP1_/SE}]\
           [get_pins {u_gatherer/s1_pick[48]$_SDFF_PN1_/SE}]\
           [get_pins {u_gatherer/s1_pick[49]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[4]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[50]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[51]$_SDFF_PN1_/SE}]\
           [get_pins {u_gatherer/s1_pick[52]$_SDFF_PN0_/SE}]\
           [get_pins {u_gatherer/s1_pick[53]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[54]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[55]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[56]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[57]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[58]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[59]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[5]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[60]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[61]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[62]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[63]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[64]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[65]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[66]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[67]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[68]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[69]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[6]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[70]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[71]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[72]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[73]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[74]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[75]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[76]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[77]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[78]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[79]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[7]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[80]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[81]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[82]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[83]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[85]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[86]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[87]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[8]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[91]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[92]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[93]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[94]$_SDFF_PP1_/SE}]\
           [get_pins {u_gatherer/s1_pick[98]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[99]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_pick[9]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s1_valid$_SDFF_PP0_/SE}]\
           [get_pins {u_gatherer/s2_cand[0]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[10]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[11]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[12]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[13]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[14]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[15]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[16]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[17]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[18]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[19]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[1]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[20]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[21]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[22]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[23]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[24]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[25]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[26]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[27]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[28]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[29]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[2]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[30]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[31]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[32]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[33]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[34]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[35]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[36]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[37]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[3]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[4]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[58]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[59]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[5]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[60]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[61]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[62]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[63]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[64]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[65]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[66]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[67]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[68]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[69]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[6]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[70]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[71]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[72]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[73]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[74]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[75]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[76]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[77]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[78]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[79]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[7]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[80]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[81]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[82]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[83]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[84]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[85]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[86]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[87]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[88]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[89]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[8]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[90]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_cand[90]$_DFF_P_$clone1/SE}]\
           [get_pins {u_gatherer/s2_cand[90]$_DFF_P_$clone2/SE}]\
           [get_pins {u_gatherer/s2_cand[9]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[0]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[100]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[101]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[105]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[106]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[107]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[108]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[109]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[10]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[110]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[111]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[112]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[113]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[114]$_SDFF_PN1_/SE}]\
           [get_pins {u_gatherer/s2_test[115]$_SDFF_PN1_/SE}]\
           [get_pins {u_gatherer/s2_test[116]$_SDFF_PN1_/SE}]\
           [get_pins {u_gatherer/s2_test[117]$_SDFF_PN1_/SE}]\
           [get_pins {u_gatherer/s2_test[118]$_SDFF_PN1_/SE}]\
           [get_pins {u_gatherer/s2_test[119]$_SDFF_PN1_/SE}]\
           [get_pins {u_gatherer/s2_test[11]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[120]$_SDFF_PN1_/SE}]\
           [get_pins {u_gatherer/s2_test[121]$_SDFF_PN1_/SE}]\
           [get_pins {u_gatherer/s2_test[122]$_SDFF_PN1_/SE}]\
           [get_pins {u_gatherer/s2_test[123]$_SDFF_PN1_/SE}]\
           [get_pins {u_gatherer/s2_test[124]$_SDFF_PN1_/SE}]\
           [get_pins {u_gatherer/s2_test[125]$_SDFF_PN1_/SE}]\
           [get_pins {u_gatherer/s2_test[126]$_SDFF_PN1_/SE}]\
           [get_pins {u_gatherer/s2_test[127]$_SDFF_PN1_/SE}]\
           [get_pins {u_gatherer/s2_test[128]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[129]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[12]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[13]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[14]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[15]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[16]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[17]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[18]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[19]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[1]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[20]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[21]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[22]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[23]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[24]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[25]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[26]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[27]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[28]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[29]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[2]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[32]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[33]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[34]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[35]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[36]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[3]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[40]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[41]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[42]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[43]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[44]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[45]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[46]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[47]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[48]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[49]$_SDFF_PN1_/SE}]\
           [get_pins {u_gatherer/s2_test[4]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[50]$_SDFF_PN1_/SE}]\
           [get_pins {u_gatherer/s2_test[51]$_SDFF_PN1_/SE}]\
           [get_pins {u_gatherer/s2_test[52]$_SDFF_PN1_/SE}]\
           [get_pins {u_gatherer/s2_test[53]$_SDFF_PN1_/SE}]\
           [get_pins {u_gatherer/s2_test[54]$_SDFF_PN1_/SE}]\
           [get_pins {u_gatherer/s2_test[55]$_SDFF_PN1_/SE}]\
           [get_pins {u_gatherer/s2_test[56]$_SDFF_PN1_/SE}]\
           [get_pins {u_gatherer/s2_test[57]$_SDFF_PN1_/SE}]\
           [get_pins {u_gatherer/s2_test[58]$_SDFF_PN1_/SE}]\
           [get_pins {u_gatherer/s2_test[59]$_SDFF_PN1_/SE}]\
           [get_pins {u_gatherer/s2_test[5]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[60]$_SDFF_PN1_/SE}]\
           [get_pins {u_gatherer/s2_test[61]$_SDFF_PN1_/SE}]\
           [get_pins {u_gatherer/s2_test[62]$_SDFF_PN1_/SE}]\
           [get_pins {u_gatherer/s2_test[63]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[64]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[65]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[66]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[67]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[68]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[69]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[6]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[70]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[71]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[72]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[73]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[74]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[75]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[76]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[77]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[78]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[79]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[7]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[80]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[81]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[82]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[83]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[84]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[85]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[86]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[87]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[88]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[89]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[8]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[90]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[91]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[92]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[93]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[94]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[98]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[99]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_test[9]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/s2_valid$_SDFF_PP0_/SE}]\
           [get_pins {u_gatherer/s2_valid$_SDFF_PP0_$clone1/SE}]\
           [get_pins {u_gatherer/sb_count$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/sb_open$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/sb_open$_SDFFE_PP0P_$clone1/SE}]\
           [get_pins {u_gatherer/scan_active$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/scan_cand[0]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/scan_cand[0]$_SDFFE_PP0P_$clone1/SE}]\
           [get_pins {u_gatherer/scan_cand[0]$_SDFFE_PP0P_$clone2/SE}]\
           [get_pins {u_gatherer/scan_cand[0]$_SDFFE_PP0P_$clone3/SE}]\
           [get_pins {u_gatherer/scan_cand[0]$_SDFFE_PP0P_$clone4/SE}]\
           [get_pins {u_gatherer/scan_cand[0]$_SDFFE_PP0P_$clone5/SE}]\
           [get_pins {u_gatherer/scan_cand[0]$_SDFFE_PP0P_$clone6/SE}]\
           [get_pins {u_gatherer/scan_cand[0]$_SDFFE_PP0P_$clone7/SE}]\
           [get_pins {u_gatherer/scan_cand[1]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/scan_cand[1]$_SDFFE_PP0P_$clone1/SE}]\
           [get_pins {u_gatherer/scan_cand[1]$_SDFFE_PP0P_$clone10/SE}]\
           [get_pins {u_gatherer/scan_cand[1]$_SDFFE_PP0P_$clone11/SE}]\
           [get_pins {u_gatherer/scan_cand[1]$_SDFFE_PP0P_$clone12/SE}]\
           [get_pins {u_gatherer/scan_cand[1]$_SDFFE_PP0P_$clone13/SE}]\
           [get_pins {u_gatherer/scan_cand[1]$_SDFFE_PP0P_$clone2/SE}]\
           [get_pins {u_gatherer/scan_cand[1]$_SDFFE_PP0P_$clone3/SE}]\
           [get_pins {u_gatherer/scan_cand[1]$_SDFFE_PP0P_$clone4/SE}]\
           [get_pins {u_gatherer/scan_cand[1]$_SDFFE_PP0P_$clone5/SE}]\
           [get_pins {u_gatherer/scan_cand[1]$_SDFFE_PP0P_$clone6/SE}]\
           [get_pins {u_gatherer/scan_cand[1]$_SDFFE_PP0P_$clone7/SE}]\
           [get_pins {u_gatherer/scan_cand[1]$_SDFFE_PP0P_$clone8/SE}]\
           [get_pins {u_gatherer/scan_cand[1]$_SDFFE_PP0P_$clone9/SE}]\
           [get_pins {u_gatherer/scan_cand[2]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/scan_cand[2]$_SDFFE_PP0P_$clone1/SE}]\
           [get_pins {u_gatherer/scan_cand[2]$_SDFFE_PP0P_$clone2/SE}]\
           [get_pins {u_gatherer/scan_cand[2]$_SDFFE_PP0P_$clone3/SE}]\
           [get_pins {u_gatherer/scan_step[0]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/scan_step[0]$_SDFFE_PP0P_$clone1/SE}]\
           [get_pins {u_gatherer/scan_step[0]$_SDFFE_PP0P_$clone2/SE}]\
           [get_pins {u_gatherer/scan_step[1]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/scan_step[1]$_SDFFE_PP0P_$clone1/SE}]\
           [get_pins {u_gatherer/scan_step[2]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/scan_step[3]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/scan_step[4]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/scanned_count[0]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/scanned_count[1]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/scanned_count[2]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/scanned_count[3]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/seq_active$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/seq_col[0]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/seq_col[1]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/seq_col[2]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/seq_col[3]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/seq_col[4]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/seq_col[5]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/seq_span[0]$_SDFFCE_PN1P_/SE}]\
           [get_pins {u_gatherer/seq_span[1]$_SDFFCE_PN0P_/SE}]\
           [get_pins {u_gatherer/seq_span[2]$_SDFFCE_PN0P_/SE}]\
           [get_pins {u_gatherer/seq_span[3]$_SDFFCE_PN1P_/SE}]\
           [get_pins {u_gatherer/seq_step[0]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/seq_step[1]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/seq_step[2]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/seq_step[3]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/seq_step[4]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/seq_step[5]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/smp_bank$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[0]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[10]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[11]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[12]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[13]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[14]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[15]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[16]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[17]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[18]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[19]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[1]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[20]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[21]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[22]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[23]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[24]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[25]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[26]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[27]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[28]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[29]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[2]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[30]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[31]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[32]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[33]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[34]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[35]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[36]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[37]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[38]$_SDFF_PP1_/SE}]\
           [get_pins {u_gatherer/smp_ctx[39]$_SDFF_PP0_/SE}]\
           [get_pins {u_gatherer/smp_ctx[3]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[40]$_SDFF_PP0_/SE}]\
           [get_pins {u_gatherer/smp_ctx[41]$_SDFF_PP0_/SE}]\
           [get_pins {u_gatherer/smp_ctx[42]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[43]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[44]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[45]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[46]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[47]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[48]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[49]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[4]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[50]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[51]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[52]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[53]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[54]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[55]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[56]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[57]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[58]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[59]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[5]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[60]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[61]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[62]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[63]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[64]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[65]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[66]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[67]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[68]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[69]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[6]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[70]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[71]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[72]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[73]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[74]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[75]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[76]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[77]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[78]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[79]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[7]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[80]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[8]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_ctx[9]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_dcol[10]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_dcol[11]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_dcol[12]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_dcol[13]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_dcol[2]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_dcol[3]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_dcol[4]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_dcol[5]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_dcol[6]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_dcol[9]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_drow[10]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_drow[11]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_drow[12]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_drow[13]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_drow[3]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_drow[4]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_drow[5]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_drow[6]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_first$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_index[0]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_index[1]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_index[2]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_index[3]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_index[4]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_index[5]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_last$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_col[0]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_col[10]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_col[11]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_col[12]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_col[13]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_col[14]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_col[15]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_col[16]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_col[17]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_col[18]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_col[19]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_col[1]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_col[20]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_col[21]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_col[22]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_col[23]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_col[24]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_col[25]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_col[26]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_col[27]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_col[28]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_col[29]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_col[2]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_col[3]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_col[4]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_col[5]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_col[6]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_col[7]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_col[8]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_col[9]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_row[0]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_row[10]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_row[11]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_row[12]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_row[13]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_row[14]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_row[15]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_row[16]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_row[17]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_row[18]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_row[19]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_row[1]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_row[20]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_row[21]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_row[22]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_row[23]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_row[24]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_row[25]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_row[26]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_row[27]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_row[28]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_row[29]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_row[2]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_row[3]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_row[4]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_row[5]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_row[6]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_row[7]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_row[8]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_mv_row[9]$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_sb_last$_DFF_P_/SE}]\
           [get_pins {u_gatherer/smp_use[0]$_SDFF_PP1_/SE}]\
           [get_pins {u_gatherer/smp_use[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_gatherer/smp_valid$_SDFF_PP0_/SE}]\
           [get_pins {u_gatherer/staging[0][0]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[0][10]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[0][11]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[0][12]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[0][13]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[0][14]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[0][15]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[0][16]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[0][17]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[0][18]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[0][19]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[0][1]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[0][20]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[0][21]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[0][22]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[0][23]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[0][24]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[0][25]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[0][26]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[0][27]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[0][28]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[0][29]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[0][2]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[0][31]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[0][32]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[0][33]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[0][3]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[0][4]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[0][5]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[0][6]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[0][7]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[0][8]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[0][9]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[1][0]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[1][10]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[1][11]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[1][12]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[1][13]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[1][14]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[1][15]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[1][16]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[1][17]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[1][18]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[1][19]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[1][1]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[1][20]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[1][21]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[1][22]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[1][23]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[1][24]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[1][25]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[1][26]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[1][27]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[1][28]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[1][29]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[1][2]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[1][31]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[1][32]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[1][33]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[1][3]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[1][4]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[1][5]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[1][6]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[1][7]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[1][8]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[1][9]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[2][0]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[2][10]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[2][11]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[2][12]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[2][13]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[2][14]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[2][15]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[2][16]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[2][17]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[2][18]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[2][19]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[2][1]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[2][20]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[2][21]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[2][22]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[2][23]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[2][24]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[2][25]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[2][26]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[2][27]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[2][28]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[2][29]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[2][2]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[2][31]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[2][32]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[2][33]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[2][3]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[2][4]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[2][5]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[2][6]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[2][7]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[2][8]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[2][9]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[3][0]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[3][10]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[3][11]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[3][12]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[3][13]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[3][14]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[3][15]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[3][16]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[3][17]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[3][18]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[3][19]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[3][1]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[3][20]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[3][21]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[3][22]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[3][23]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[3][24]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[3][25]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[3][26]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[3][27]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[3][28]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[3][29]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[3][2]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[3][31]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[3][32]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[3][33]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[3][3]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[3][4]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[3][5]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[3][6]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[3][7]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[3][8]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[3][9]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[4][0]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[4][10]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[4][11]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[4][12]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[4][13]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[4][14]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[4][15]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[4][16]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[4][17]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[4][18]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[4][19]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[4][1]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[4][20]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[4][21]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[4][22]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[4][23]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[4][24]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[4][25]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[4][26]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[4][27]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[4][28]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[4][29]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[4][2]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[4][31]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[4][32]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[4][33]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[4][3]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[4][4]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[4][5]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[4][6]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[4][7]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[4][8]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[4][9]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[5][0]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[5][10]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[5][11]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[5][12]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[5][13]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[5][14]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[5][15]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[5][16]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[5][17]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[5][18]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[5][19]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[5][1]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[5][20]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[5][21]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[5][22]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[5][23]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[5][24]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[5][25]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[5][26]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[5][27]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[5][28]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[5][29]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[5][2]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[5][31]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[5][32]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[5][33]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[5][3]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[5][4]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[5][5]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[5][6]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[5][7]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[5][8]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[5][9]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[6][0]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[6][10]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[6][11]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[6][12]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[6][13]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[6][14]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[6][15]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[6][16]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[6][17]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[6][18]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[6][19]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[6][1]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[6][20]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[6][21]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[6][22]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[6][23]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[6][24]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[6][25]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[6][26]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[6][27]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[6][28]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[6][29]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[6][2]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[6][31]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[6][32]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[6][33]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[6][3]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[6][4]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[6][5]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[6][6]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[6][7]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[6][8]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[6][9]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[7][0]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[7][10]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[7][11]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[7][12]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[7][13]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[7][14]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[7][15]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[7][16]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[7][17]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[7][18]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[7][19]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[7][1]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[7][20]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[7][21]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[7][22]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[7][23]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[7][24]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[7][25]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[7][26]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[7][27]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[7][28]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[7][29]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[7][2]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[7][31]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[7][32]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[7][33]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[7][3]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[7][4]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[7][5]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[7][6]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[7][7]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[7][8]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[7][9]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[8][0]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[8][10]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[8][11]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[8][12]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[8][13]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[8][14]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[8][15]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[8][16]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[8][17]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[8][18]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[8][19]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[8][1]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[8][20]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[8][21]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[8][22]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[8][23]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[8][24]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[8][25]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[8][26]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[8][27]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[8][28]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[8][29]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[8][2]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[8][31]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[8][32]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[8][33]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[8][3]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[8][4]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[8][5]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[8][6]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[8][7]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[8][8]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/staging[8][9]$_DFFE_PP_/SE}]\
           [get_pins {u_gatherer/tag_pop$_SDFF_PP0_/SE}]\
           [get_pins {u_gatherer/u_fill_gate/u_icg/SE}]\
           [get_pins {u_gatherer/u_hold_gate/u_icg/SE}]\
           [get_pins {u_gatherer/u_row_gate/u_icg/SE}]\
           [get_pins {u_gatherer/u_scan_gate/u_icg/SE}]\
           [get_pins {u_gatherer/valid_count[0]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/valid_count[1]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/valid_count[2]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_gatherer/valid_count[3]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_out_buffer0/u_read_gate/u_icg/SE}]\
           [get_pins {u_out_buffer0/u_write_gate/u_icg/SE}]\
           [get_pins {u_out_buffer1/u_read_gate/u_icg/SE}]\
           [get_pins {u_out_buffer1/u_write_gate/u_icg/SE}]\
           [get_pins {u_packer/beat_freed$_SDFF_PP0_/SE}]\
           [get_pins {u_packer/cand_data[0]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[100]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[101]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[102]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[103]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[104]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[105]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[106]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[107]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[108]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[109]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[10]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[110]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[111]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[112]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[113]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[114]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[115]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[116]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[117]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[118]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[119]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[11]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[120]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[121]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[122]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[123]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[124]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[125]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[126]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[127]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[12]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[13]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[14]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[15]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[16]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[17]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[18]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[19]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[1]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[20]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[21]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[22]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[23]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[24]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[25]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[26]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[27]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[28]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[29]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[2]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[30]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[31]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[32]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[33]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[34]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[35]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[36]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[37]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[38]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[39]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[3]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[40]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[41]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[42]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[43]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[44]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[45]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[46]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[47]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[48]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[49]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[4]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[50]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[51]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[52]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[53]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[54]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[55]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[56]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[57]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[58]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[59]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[5]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[60]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[61]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[62]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[63]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[64]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[65]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[66]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[67]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[68]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[69]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[6]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[70]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[71]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[72]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[73]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[74]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[75]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[76]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[77]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[78]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[79]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[7]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[80]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[81]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[82]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[83]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[84]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[85]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[86]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[87]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[88]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[89]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[8]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[90]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[91]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[92]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[93]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[94]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[95]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[96]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[97]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[98]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[99]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_data[9]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/cand_last$_SDFFE_PP0P_/SE}]\
           [get_pins {u_packer/cand_valid$_SDFFE_PP0P_/SE}]\
           [get_pins {u_packer/evt_cand$_SDFF_PP0_/SE}]\
           [get_pins {u_packer/pending_last$_SDFFE_PP0P_/SE}]\
           [get_pins {u_packer/read_ptr[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_packer/read_ptr[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_packer/read_ptr[2]$_SDFF_PP0_/SE}]\
           [get_pins {u_packer/read_ptr[3]$_SDFF_PP0_/SE}]\
           [get_pins {u_packer/read_ptr[4]$_SDFF_PP0_/SE}]\
           [get_pins {u_packer/read_ptr[5]$_SDFF_PP0_/SE}]\
           [get_pins {u_packer/read_ptr[6]$_SDFF_PP0_/SE}]\
           [get_pins {u_packer/read_ptr[7]$_SDFF_PP0_/SE}]\
           [get_pins {u_packer/second_beat[0]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[100]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[101]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[102]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[103]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[104]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[105]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[106]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[107]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[108]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[109]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[10]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[110]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[11]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[12]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[13]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[14]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[15]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[16]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[17]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[18]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[19]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[1]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[20]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[21]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[22]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[23]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[24]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[25]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[26]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[27]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[28]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[29]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[2]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[30]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[31]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[32]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[33]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[34]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[35]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[36]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[37]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[38]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[39]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[3]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[40]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[41]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[42]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[43]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[44]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[45]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[46]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[47]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[48]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[49]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[4]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[50]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[51]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[52]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[53]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[54]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[55]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[56]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[57]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[58]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[59]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[5]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[60]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[61]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[62]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[63]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[64]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[65]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[66]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[67]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[68]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[69]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[6]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[70]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[71]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[72]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[73]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[74]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[75]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[76]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[77]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[78]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[79]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[7]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[80]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[81]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[82]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[83]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[84]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[85]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[86]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[87]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[88]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[89]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[8]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[90]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[91]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[92]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[93]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[94]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[95]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[96]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[97]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[98]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[99]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_beat[9]$_DFFE_PP_/SE}]\
           [get_pins {u_packer/second_q$_SDFF_PP0_/SE}]\
           [get_pins {u_packer/second_q$_SDFF_PP0_$clone1/SE}]\
           [get_pins {u_packer/second_q$_SDFF_PP0_$clone10/SE}]\
           [get_pins {u_packer/second_q$_SDFF_PP0_$clone2/SE}]\
           [get_pins {u_packer/second_q$_SDFF_PP0_$clone3/SE}]\
           [get_pins {u_packer/second_q$_SDFF_PP0_$clone4/SE}]\
           [get_pins {u_packer/second_q$_SDFF_PP0_$clone5/SE}]\
           [get_pins {u_packer/second_q$_SDFF_PP0_$clone6/SE}]\
           [get_pins {u_packer/second_q$_SDFF_PP0_$clone7/SE}]\
           [get_pins {u_packer/second_q$_SDFF_PP0_$clone8/SE}]\
           [get_pins {u_packer/second_q$_SDFF_PP0_$clone9/SE}]\
           [get_pins {u_packer/waiting$_SDFFE_PP0P_/SE}]\
           [get_pins {u_packer/write_ptr[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_packer/write_ptr[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_packer/write_ptr[2]$_SDFF_PP0_/SE}]\
           [get_pins {u_packer/write_ptr[3]$_SDFF_PP0_/SE}]\
           [get_pins {u_packer/write_ptr[4]$_SDFF_PP0_/SE}]\
           [get_pins {u_packer/write_ptr[5]$_SDFF_PP0_/SE}]\
           [get_pins {u_packer/write_ptr[6]$_SDFF_PP0_/SE}]\
           [get_pins {u_packer/write_ptr[7]$_SDFF_PP0_/SE}]\
           [get_pins {u_psum_bank0/u_gate/u_icg/SE}]\
           [get_pins {u_psum_bank1/u_gate/u_icg/SE}]\
           [get_pins {u_ring_node/cand_count[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/cand_count[10]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/cand_count[11]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/cand_count[12]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/cand_count[13]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/cand_count[14]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/cand_count[15]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/cand_count[16]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/cand_count[17]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/cand_count[18]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/cand_count[19]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/cand_count[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/cand_count[20]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/cand_count[21]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/cand_count[22]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/cand_count[23]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/cand_count[24]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/cand_count[25]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/cand_count[26]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/cand_count[27]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/cand_count[28]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/cand_count[29]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/cand_count[2]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/cand_count[30]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/cand_count[31]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/cand_count[3]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/cand_count[4]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/cand_count[5]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/cand_count[6]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/cand_count[7]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/cand_count[8]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/cand_count[9]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/cfg_ack$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/cfg_enable$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/cfg_height[0]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/cfg_height[1]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/cfg_height[2]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/cfg_height[3]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/cfg_height[4]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/cfg_height[5]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/cfg_height[6]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/cfg_height[7]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/cfg_height[8]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/cfg_height[9]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/cfg_loaded$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/cfg_size[0]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/cfg_size[1]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/cfg_width[0]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/cfg_width[1]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/cfg_width[2]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/cfg_width[3]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/cfg_width[4]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/cfg_width[5]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/cfg_width[6]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/cfg_width[7]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/cfg_width[8]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/cfg_width[9]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/drop_count[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/drop_count[10]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/drop_count[11]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/drop_count[12]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/drop_count[13]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/drop_count[14]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/drop_count[15]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/drop_count[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/drop_count[2]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/drop_count[3]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/drop_count[4]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/drop_count[5]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/drop_count[6]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/drop_count[7]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/drop_count[8]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/drop_count[9]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/error_count[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/error_count[10]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/error_count[11]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/error_count[12]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/error_count[13]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/error_count[14]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/error_count[15]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/error_count[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/error_count[2]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/error_count[3]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/error_count[4]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/error_count[5]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/error_count[6]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/error_count[7]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/error_count[8]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/error_count[9]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/evt_cand_q$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/evt_drop_q$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/evt_error_q$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/evt_frame_q$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/frame_count[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/frame_count[10]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/frame_count[11]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/frame_count[12]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/frame_count[13]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/frame_count[14]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/frame_count[15]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/frame_count[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/frame_count[2]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/frame_count[3]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/frame_count[4]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/frame_count[5]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/frame_count[6]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/frame_count[7]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/frame_count[8]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/frame_count[9]$_SDFF_PP0_/SE}]\
           [get_pins {u_ring_node/snapshot[0]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[10]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[11]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[12]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[13]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[14]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[15]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[16]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[17]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[18]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[19]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[1]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[20]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[21]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[22]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[23]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[24]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[25]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[26]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[27]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[28]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[29]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[2]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[30]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[31]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[32]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[33]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[34]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[35]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[36]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[37]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[38]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[39]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[3]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[40]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[41]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[42]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[43]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[44]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[45]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[46]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[47]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[48]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[49]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[4]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[50]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[51]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[52]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[53]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[54]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[55]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[56]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[57]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[58]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[59]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[5]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[60]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[61]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[62]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[63]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[64]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[65]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[66]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[67]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[68]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[69]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[6]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[70]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[71]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[72]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[73]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[74]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[75]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[76]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[77]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[78]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[79]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[7]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[80]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[81]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[82]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[8]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/snapshot[9]$_DFFE_PP_/SE}]\
           [get_pins {u_ring_node/st_req$_SDFFE_PP0P_/SE}]\
           [get_pins {u_ring_node/st_state[0]$_DFF_P_/SE}]\
           [get_pins {u_ring_node/st_state[1]$_DFF_P_/SE}]\
           [get_pins {u_ring_node/st_state[2]$_DFF_P_/SE}]\
           [get_pins {u_ring_node/u_cfg_req_sync/q$_DFF_P_/SE}]\
           [get_pins {u_ring_node/u_cfg_req_sync/stage1_q$_DFF_P_/SE}]\
           [get_pins {u_ring_node/u_status_ack_sync/q$_DFF_P_/SE}]\
           [get_pins {u_ring_node/u_status_ack_sync/stage1_q$_DFF_P_/SE}]\
           [get_pins {u_solver/bank_release[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/bank_release[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/credit[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/credit[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/credit[2]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/credit[3]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/credit[4]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/credit[5]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/credit[6]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/credit[7]$_SDFF_PP1_/SE}]\
           [get_pins {u_solver/held[0]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[100]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[101]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[102]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[103]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[104]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[105]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[106]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[107]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[108]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[109]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[10]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[110]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[111]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[112]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[113]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[114]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[115]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[116]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[117]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[118]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[119]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[11]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[120]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[121]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[122]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[123]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[124]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[125]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[126]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[127]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[128]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[129]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[12]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[130]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[131]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[132]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[133]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[134]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[135]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[136]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[137]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[138]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[139]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[13]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[140]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[141]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[142]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[143]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[144]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[145]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[146]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[147]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[148]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[149]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[14]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[150]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[151]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[152]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[153]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[154]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[155]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[156]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[157]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[158]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[159]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[15]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[160]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[161]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[162]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[163]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[164]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[165]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[166]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[167]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[168]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[169]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[16]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[170]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[171]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[172]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[173]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[174]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[175]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[176]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[177]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[178]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[179]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[17]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[180]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[181]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[182]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[183]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[184]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[185]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[186]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[187]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[188]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[189]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[18]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[190]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[191]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[192]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[193]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[194]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[195]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[196]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[197]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[198]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[199]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[19]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[1]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[200]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[201]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[202]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[203]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[204]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[205]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[206]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[207]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[208]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[209]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[20]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[20]$_DFFE_PP_$clone1/SE}]\
           [get_pins {u_solver/held[210]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[211]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[212]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[213]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[214]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[215]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[216]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[217]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[218]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[219]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[21]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[220]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[22]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[23]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[24]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[25]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[26]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[27]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[28]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[29]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[2]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[30]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[31]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[32]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[33]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[34]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[35]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[36]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[37]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[38]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[39]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[3]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[40]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[41]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[42]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[43]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[44]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[45]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[46]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[47]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[48]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[49]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[4]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[50]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[51]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[52]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[53]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[54]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[55]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[56]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[57]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[58]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[59]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[5]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[60]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[61]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[62]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[63]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[64]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[65]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[66]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[67]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[68]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[69]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[6]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[70]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[71]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[72]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[73]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[74]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[75]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[76]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[77]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[78]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[79]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[7]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[80]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[81]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[82]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[83]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[84]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[85]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[86]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[87]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[88]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[89]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[8]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[90]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[91]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[92]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[93]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[94]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[95]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[96]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[97]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[98]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[99]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/held[9]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/ps_raddr[0]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_solver/ps_raddr[1]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_solver/ps_raddr[2]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_solver/ps_raddr[3]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_solver/ps_raddr[4]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_solver/ps_raddr[5]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_solver/ps_rbank$_SDFFE_PP0P_/SE}]\
           [get_pins {u_solver/ps_ren$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/read_bank$_SDFFE_PP0P_/SE}]\
           [get_pins {u_solver/read_bank_copy[0]$_DFF_P_/SE}]\
           [get_pins {u_solver/read_bank_copy[10]$_DFF_P_/SE}]\
           [get_pins {u_solver/read_bank_copy[11]$_DFF_P_/SE}]\
           [get_pins {u_solver/read_bank_copy[12]$_DFF_P_/SE}]\
           [get_pins {u_solver/read_bank_copy[13]$_DFF_P_/SE}]\
           [get_pins {u_solver/read_bank_copy[14]$_DFF_P_/SE}]\
           [get_pins {u_solver/read_bank_copy[15]$_DFF_P_/SE}]\
           [get_pins {u_solver/read_bank_copy[16]$_DFF_P_/SE}]\
           [get_pins {u_solver/read_bank_copy[17]$_DFF_P_/SE}]\
           [get_pins {u_solver/read_bank_copy[18]$_DFF_P_/SE}]\
           [get_pins {u_solver/read_bank_copy[19]$_DFF_P_/SE}]\
           [get_pins {u_solver/read_bank_copy[1]$_DFF_P_/SE}]\
           [get_pins {u_solver/read_bank_copy[20]$_DFF_P_/SE}]\
           [get_pins {u_solver/read_bank_copy[21]$_DFF_P_/SE}]\
           [get_pins {u_solver/read_bank_copy[22]$_DFF_P_/SE}]\
           [get_pins {u_solver/read_bank_copy[23]$_DFF_P_/SE}]\
           [get_pins {u_solver/read_bank_copy[2]$_DFF_P_/SE}]\
           [get_pins {u_solver/read_bank_copy[3]$_DFF_P_/SE}]\
           [get_pins {u_solver/read_bank_copy[4]$_DFF_P_/SE}]\
           [get_pins {u_solver/read_bank_copy[5]$_DFF_P_/SE}]\
           [get_pins {u_solver/read_bank_copy[6]$_DFF_P_/SE}]\
           [get_pins {u_solver/read_bank_copy[7]$_DFF_P_/SE}]\
           [get_pins {u_solver/read_bank_copy[8]$_DFF_P_/SE}]\
           [get_pins {u_solver/read_bank_copy[9]$_DFF_P_/SE}]\
           [get_pins {u_solver/read_bank_inverse$_SDFFE_PP1P_/SE}]\
           [get_pins {u_solver/read_index[0]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_solver/read_index[1]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_solver/read_index[2]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_solver/read_index[3]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_solver/read_index[4]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_solver/read_index[5]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_solver/read_last$_SDFFE_PP0P_/SE}]\
           [get_pins {u_solver/read_valid$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/res[0]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[100]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[101]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[102]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[103]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[104]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[105]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[106]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[10]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[11]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[12]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[13]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[14]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[15]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[16]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[177]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[178]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[179]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[17]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[180]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[181]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[182]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[183]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[184]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[185]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[186]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[187]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[188]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[189]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[18]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[190]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[191]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[192]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[193]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[194]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[195]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[196]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[197]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[198]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[199]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[19]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[1]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[200]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[201]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[202]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[203]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[204]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[205]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[206]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[207]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[208]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[209]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[20]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[210]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[211]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[212]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[213]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[214]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[215]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[216]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[217]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[218]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[219]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[21]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[220]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[221]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[222]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[223]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[224]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[225]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[226]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[227]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[228]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[229]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[22]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[230]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[231]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[232]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[233]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[234]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[235]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[236]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[237]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[238]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[239]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[23]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[240]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[241]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[242]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[243]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[244]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[245]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[246]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[247]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[248]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[249]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[250]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[251]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[252]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[253]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[254]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[255]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[256]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[257]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[2]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[3]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[48]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[49]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[4]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[50]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[51]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[52]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[53]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[54]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[55]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[56]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[57]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[58]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[59]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[5]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[60]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[61]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[65]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[66]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[67]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[68]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[69]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[6]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[70]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[71]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[72]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[73]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[74]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[75]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[76]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[77]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[78]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[79]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[7]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[80]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[81]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[82]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[83]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[84]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[85]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[86]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[87]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[88]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[89]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[8]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[90]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[91]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[92]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[93]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[94]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[95]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[96]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[97]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[98]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[99]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res[9]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/res_valid$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/res_valid$_SDFF_PP0_$clone1/SE}]\
           [get_pins {u_solver/res_valid$_SDFF_PP0_$clone2/SE}]\
           [get_pins {u_solver/res_valid$_SDFF_PP0_$clone3/SE}]\
           [get_pins {u_solver/res_valid$_SDFF_PP0_$clone4/SE}]\
           [get_pins {u_solver/res_valid$_SDFF_PP0_$clone5/SE}]\
           [get_pins {u_solver/res_valid$_SDFF_PP0_$clone6/SE}]\
           [get_pins {u_solver/res_valid$_SDFF_PP0_$clone7/SE}]\
           [get_pins {u_solver/res_valid$_SDFF_PP0_$clone8/SE}]\
           [get_pins {u_solver/res_valid$_SDFF_PP0_$clone9/SE}]\
           [get_pins {u_solver/slot_phase[0]$_SDFF_PP1_/SE}]\
           [get_pins {u_solver/slot_phase[10]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/slot_phase[11]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/slot_phase[12]$_SDFF_PP1_/SE}]\
           [get_pins {u_solver/slot_phase[13]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/slot_phase[13]$_SDFF_PP0_$clone1/SE}]\
           [get_pins {u_solver/slot_phase[13]$_SDFF_PP0_$clone2/SE}]\
           [get_pins {u_solver/slot_phase[14]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/slot_phase[15]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/slot_phase[16]$_SDFF_PP1_/SE}]\
           [get_pins {u_solver/slot_phase[17]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/slot_phase[17]$_SDFF_PP0_$clone1/SE}]\
           [get_pins {u_solver/slot_phase[18]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/slot_phase[19]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/slot_phase[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/slot_phase[20]$_SDFF_PP1_/SE}]\
           [get_pins {u_solver/slot_phase[21]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/slot_phase[21]$_SDFF_PP0_$clone1/SE}]\
           [get_pins {u_solver/slot_phase[22]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/slot_phase[23]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/slot_phase[24]$_SDFF_PP1_/SE}]\
           [get_pins {u_solver/slot_phase[25]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/slot_phase[25]$_SDFF_PP0_$clone1/SE}]\
           [get_pins {u_solver/slot_phase[26]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/slot_phase[27]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/slot_phase[28]$_SDFF_PP1_/SE}]\
           [get_pins {u_solver/slot_phase[29]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/slot_phase[29]$_SDFF_PP0_$clone1/SE}]\
           [get_pins {u_solver/slot_phase[2]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/slot_phase[30]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/slot_phase[31]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/slot_phase[32]$_SDFF_PP1_/SE}]\
           [get_pins {u_solver/slot_phase[33]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/slot_phase[33]$_SDFF_PP0_$clone1/SE}]\
           [get_pins {u_solver/slot_phase[34]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/slot_phase[35]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/slot_phase[36]$_SDFF_PP1_/SE}]\
           [get_pins {u_solver/slot_phase[37]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/slot_phase[37]$_SDFF_PP0_$clone1/SE}]\
           [get_pins {u_solver/slot_phase[38]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/slot_phase[39]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/slot_phase[3]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/slot_phase[40]$_SDFF_PP1_/SE}]\
           [get_pins {u_solver/slot_phase[41]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/slot_phase[41]$_SDFF_PP0_$clone1/SE}]\
           [get_pins {u_solver/slot_phase[42]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/slot_phase[43]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/slot_phase[44]$_SDFF_PP1_/SE}]\
           [get_pins {u_solver/slot_phase[45]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/slot_phase[45]$_SDFF_PP0_$clone1/SE}]\
           [get_pins {u_solver/slot_phase[46]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/slot_phase[47]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/slot_phase[48]$_SDFF_PP1_/SE}]\
           [get_pins {u_solver/slot_phase[49]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/slot_phase[49]$_SDFF_PP0_$clone1/SE}]\
           [get_pins {u_solver/slot_phase[4]$_SDFF_PP1_/SE}]\
           [get_pins {u_solver/slot_phase[50]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/slot_phase[51]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/slot_phase[5]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/slot_phase[6]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/slot_phase[7]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/slot_phase[8]$_SDFF_PP1_/SE}]\
           [get_pins {u_solver/slot_phase[9]$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/stage01_det_rows[0]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[100]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[101]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[102]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[103]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[104]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[105]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[106]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[107]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[108]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[109]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[10]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[110]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[111]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[112]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[113]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[114]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[115]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[116]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[117]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[118]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[119]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[11]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[120]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[121]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[122]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[123]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[124]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[125]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[126]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[127]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[128]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[129]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[12]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[130]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[131]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[132]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[133]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[134]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[135]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[136]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[137]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[138]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[139]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[13]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[140]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[141]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[142]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[143]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[144]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[145]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[146]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[147]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[148]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[149]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[14]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[150]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[151]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[152]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[153]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[154]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[155]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[156]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[157]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[158]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[159]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[15]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[16]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[17]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[18]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[19]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[1]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[20]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[21]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[22]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[23]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[24]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[25]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[26]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[27]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[28]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[29]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[2]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[30]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[31]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[32]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[33]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[34]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[35]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[36]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[37]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[38]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[39]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[3]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[40]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[41]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[42]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[43]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[44]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[45]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[46]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[47]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[48]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[49]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[4]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[50]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[51]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[52]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[53]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[54]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[55]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[56]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[57]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[58]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[59]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[5]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[60]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[61]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[62]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[63]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[64]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[65]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[66]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[67]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[68]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[69]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[6]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[70]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[71]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[72]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[73]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[74]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[75]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[76]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[77]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[78]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[79]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[7]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[80]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[81]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[82]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[83]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[84]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[85]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[86]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[87]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[88]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[89]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[8]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[90]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[91]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[92]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[93]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[94]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[95]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[96]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[97]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[98]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[99]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_det_rows[9]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_select_odd[0]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_select_odd[1]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_select_odd[2]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_select_odd[3]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_select_odd[4]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_select_odd[5]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_select_odd[6]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_select_odd[7]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_select_odd[8]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_select_x[0]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_select_x[1]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_select_x[2]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_select_x[3]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_select_x[4]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_select_x[5]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage01_valid$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[0]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[100]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[101]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[102]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[103]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[104]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[105]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[106]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[107]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[108]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[109]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[10]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[110]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[111]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[112]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[113]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[114]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[115]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[116]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[117]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[118]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[119]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[11]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[120]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[121]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[122]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[123]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[124]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[125]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[126]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[127]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[128]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[129]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[12]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[130]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[131]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[132]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[133]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[134]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[135]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[136]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[137]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[138]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[139]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[13]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[140]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[141]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[142]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[143]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[144]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[145]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[146]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[147]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[148]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[149]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[14]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[150]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[151]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[152]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[153]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[154]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[155]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[156]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[157]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[158]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[159]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[15]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[160]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[161]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[162]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[163]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[164]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[165]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[166]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[167]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[168]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[169]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[16]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[170]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[171]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[172]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[173]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[174]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[175]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[176]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[177]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[178]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[179]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[17]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[180]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[181]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[182]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[183]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[184]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[185]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[186]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[187]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[188]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[189]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[18]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[190]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[191]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[192]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[193]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[194]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[195]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[196]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[197]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[198]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[199]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[19]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[1]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[20]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[21]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[22]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[23]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[24]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[25]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[26]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[27]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[28]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[29]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[2]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[30]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[31]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[32]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[33]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[34]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[35]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[36]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[37]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[38]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[39]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[3]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[40]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[41]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[42]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[43]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[44]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[45]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[46]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[47]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[48]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[49]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[4]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[50]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[51]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[52]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[53]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[54]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[55]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[56]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[57]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[58]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[59]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[5]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[60]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[61]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[62]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[63]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[64]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[65]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[66]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[67]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[68]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[69]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[6]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[70]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[71]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[72]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[73]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[74]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[75]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[76]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[77]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[78]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[79]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[7]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[80]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[81]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[82]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[83]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[84]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[85]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[86]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[87]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[88]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[89]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[8]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[90]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[91]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[92]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[93]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[94]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[95]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[96]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[97]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[98]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[99]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_cross_rows[9]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det[0]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det[10]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det[11]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det[12]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det[13]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det[14]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det[15]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det[16]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det[17]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det[18]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det[19]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det[1]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det[20]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det[21]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det[22]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det[23]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det[24]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det[25]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det[26]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det[27]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det[28]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det[29]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det[2]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det[30]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det[31]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det[32]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det[33]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det[34]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det[35]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det[36]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det[3]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det[4]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det[5]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det[6]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det[7]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det[8]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det[9]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det_lz[0]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det_lz[12]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det_lz[13]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det_lz[14]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det_lz[15]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det_lz[18]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det_lz[19]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det_lz[1]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det_lz[20]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det_lz[21]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det_lz[22]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det_lz[23]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det_lz[24]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det_lz[25]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det_lz[26]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det_lz[27]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det_lz[28]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det_lz[29]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det_lz[2]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det_lz[30]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det_lz[31]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det_lz[32]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det_lz[33]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det_lz[34]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det_lz[35]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det_lz[3]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det_lz[4]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det_lz[6]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det_lz[7]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det_lz[8]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det_lz[9]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_det_zero$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_enable_divisor[0]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_enable_divisor[0]$_DFF_P_$clone1/SE}]\
           [get_pins {u_solver/stage02_enable_divisor[1]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_enable_divisor[1]$_DFF_P_$clone1/SE}]\
           [get_pins {u_solver/stage02_enable_divisor[2]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_enable_divisor[2]$_DFF_P_$clone1/SE}]\
           [get_pins {u_solver/stage02_enable_divisor[3]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_enable_divisor[4]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_enable_divisor[5]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_enable_divisor[6]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_enable_divisor[7]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage02_valid$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/stage03_divisor[0]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[10]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[11]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[12]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[13]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[14]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[15]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[16]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[17]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[18]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[19]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[1]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[20]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[21]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[22]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[23]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[24]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[25]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[26]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[27]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[28]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[29]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[2]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[30]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[31]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[32]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[33]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[34]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[35]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[36]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[37]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[38]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[39]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[3]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[3]$_DFFE_PP_$clone1/SE}]\
           [get_pins {u_solver/stage03_divisor[40]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[41]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[42]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[43]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[44]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[4]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[5]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[5]$_DFFE_PP_$clone1/SE}]\
           [get_pins {u_solver/stage03_divisor[6]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[7]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[8]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_divisor[9]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_enable_param[0]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_enable_param[10]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_enable_param[11]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_enable_param[1]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_enable_param[2]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_enable_param[3]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_enable_param[4]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_enable_param[5]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_enable_param[6]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_enable_param[7]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_enable_param[8]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_enable_param[9]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_ls_valid$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_numerator[0]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator[0]$_DFF_P_$clone1/SE}]\
           [get_pins {u_solver/stage03_numerator[10]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator[11]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator[12]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator[13]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator[14]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator[15]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator[16]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator[17]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator[18]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator[19]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator[1]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator[20]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator[21]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator[22]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator[23]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator[24]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator[25]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator[26]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator[27]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator[28]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator[29]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator[2]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator[30]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator[31]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator[32]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator[33]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator[34]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator[35]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator[36]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator[37]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator[38]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator[39]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator[3]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator[4]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator[5]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator[6]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator[7]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator[8]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator[9]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator_negative[0]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator_negative[1]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator_negative[1]$_DFF_P_$clone1/SE}]\
           [get_pins {u_solver/stage03_numerator_negative[2]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator_negative[2]$_DFF_P_$clone1/SE}]\
           [get_pins {u_solver/stage03_numerator_negative[3]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_numerator_negative[3]$_DFF_P_$clone1/SE}]\
           [get_pins {u_solver/stage03_select_diagonal[0]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_select_diagonal[1]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_select_diagonal[2]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_select_diagonal[3]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage03_shift[0]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_shift[10]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_shift[11]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_shift[11]$_DFFE_PP_$clone1/SE}]\
           [get_pins {u_solver/stage03_shift[12]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_shift[13]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_shift[14]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_shift[15]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_shift[16]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_shift[17]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_shift[18]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_shift[19]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_shift[1]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_shift[20]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_shift[21]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_shift[22]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_shift[23]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_shift[2]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_shift[3]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_shift[4]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_shift[5]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_shift[6]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_shift[7]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_shift[7]$_DFFE_PP_$clone1/SE}]\
           [get_pins {u_solver/stage03_shift[8]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_shift[9]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage03_valid$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/stage04_ctx[0]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[10]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[11]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[12]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[13]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[14]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[15]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[16]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[17]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[18]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[19]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[1]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[20]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[21]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[22]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[23]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[24]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[25]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[26]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[27]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[28]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[29]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[2]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[30]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[31]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[32]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[33]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[34]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[35]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[36]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[37]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[38]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[39]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[3]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[40]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[41]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[42]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[43]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[44]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[45]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[46]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[47]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[48]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[49]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[4]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[50]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[51]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[52]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[53]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[54]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[55]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[56]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[57]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[58]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[59]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[5]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[60]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[61]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[62]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[63]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[64]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[65]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[66]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[67]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[68]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[69]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[6]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[70]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[71]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[72]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[73]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[74]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[75]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[76]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[77]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[78]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[79]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[7]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[80]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[8]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ctx[9]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_ls_valid$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_param_generate[0]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[10]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[11]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[12]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[13]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[14]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[15]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[16]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[17]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[18]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[19]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[1]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[20]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[21]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[22]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[23]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[24]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[25]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[26]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[27]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[28]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[29]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[2]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[30]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[31]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[32]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[33]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[34]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[35]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[36]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[37]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[38]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[39]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[3]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[40]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[41]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[42]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[43]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[44]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[45]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[46]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[47]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[48]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[49]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[4]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[50]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[51]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[52]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[53]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[54]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[5]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[6]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[7]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[8]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_generate[9]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[0]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[10]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[11]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[12]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[13]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[14]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[15]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[16]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[17]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[18]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[19]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[1]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[20]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[21]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[22]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[23]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[24]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[25]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[26]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[27]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[28]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[29]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[2]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[30]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[31]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[32]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[33]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[34]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[35]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[36]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[37]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[38]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[39]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[3]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[40]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[41]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[42]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[43]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[44]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[45]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[46]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[47]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[48]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[49]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[4]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[50]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[51]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[52]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[53]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[54]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[5]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[6]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[7]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[8]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_half[9]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[0]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[10]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[11]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[12]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[13]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[14]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[15]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[16]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[17]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[18]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[19]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[1]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[20]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[21]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[22]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[23]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[24]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[25]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[26]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[27]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[28]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[29]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[2]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[30]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[31]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[32]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[33]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[34]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[35]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[36]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[37]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[38]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[39]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[3]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[40]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[41]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[42]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[43]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[44]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[45]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[46]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[47]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[48]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[49]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[4]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[50]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[51]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[52]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[53]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[54]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[5]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[6]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[7]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[8]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_param_propagate[9]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage04_shift[0]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_shift[0]$_DFFE_PP_$clone1/SE}]\
           [get_pins {u_solver/stage04_shift[10]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_shift[11]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_shift[12]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_shift[12]$_DFFE_PP_$clone1/SE}]\
           [get_pins {u_solver/stage04_shift[13]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_shift[13]$_DFFE_PP_$clone1/SE}]\
           [get_pins {u_solver/stage04_shift[14]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_shift[14]$_DFFE_PP_$clone1/SE}]\
           [get_pins {u_solver/stage04_shift[15]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_shift[15]$_DFFE_PP_$clone1/SE}]\
           [get_pins {u_solver/stage04_shift[16]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_shift[17]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_shift[18]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_shift[18]$_DFFE_PP_$clone1/SE}]\
           [get_pins {u_solver/stage04_shift[19]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_shift[19]$_DFFE_PP_$clone1/SE}]\
           [get_pins {u_solver/stage04_shift[1]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_shift[1]$_DFFE_PP_$clone1/SE}]\
           [get_pins {u_solver/stage04_shift[20]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_shift[20]$_DFFE_PP_$clone1/SE}]\
           [get_pins {u_solver/stage04_shift[21]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_shift[22]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_shift[23]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_shift[24]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_shift[24]$_DFFE_PP_$clone1/SE}]\
           [get_pins {u_solver/stage04_shift[25]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_shift[25]$_DFFE_PP_$clone1/SE}]\
           [get_pins {u_solver/stage04_shift[26]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_shift[26]$_DFFE_PP_$clone1/SE}]\
           [get_pins {u_solver/stage04_shift[27]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_shift[28]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_shift[29]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_shift[2]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_shift[30]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_shift[30]$_DFFE_PP_$clone1/SE}]\
           [get_pins {u_solver/stage04_shift[31]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_shift[31]$_DFFE_PP_$clone1/SE}]\
           [get_pins {u_solver/stage04_shift[32]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_shift[32]$_DFFE_PP_$clone1/SE}]\
           [get_pins {u_solver/stage04_shift[33]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_shift[34]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_shift[35]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_shift[3]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_shift[4]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_shift[5]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_shift[6]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_shift[6]$_DFFE_PP_$clone1/SE}]\
           [get_pins {u_solver/stage04_shift[7]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_shift[7]$_DFFE_PP_$clone1/SE}]\
           [get_pins {u_solver/stage04_shift[8]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_shift[8]$_DFFE_PP_$clone1/SE}]\
           [get_pins {u_solver/stage04_shift[9]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage04_shift[9]$_DFFE_PP_$clone1/SE}]\
           [get_pins {u_solver/stage04_valid$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/stage05_enable_translation[0]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_enable_translation[0]$_DFF_P_$clone1/SE}]\
           [get_pins {u_solver/stage05_enable_translation[10]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_enable_translation[11]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_enable_translation[1]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_enable_translation[1]$_DFF_P_$clone1/SE}]\
           [get_pins {u_solver/stage05_enable_translation[2]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_enable_translation[2]$_DFF_P_$clone1/SE}]\
           [get_pins {u_solver/stage05_enable_translation[3]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_enable_translation[3]$_DFF_P_$clone1/SE}]\
           [get_pins {u_solver/stage05_enable_translation[4]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_enable_translation[4]$_DFF_P_$clone1/SE}]\
           [get_pins {u_solver/stage05_enable_translation[5]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_enable_translation[5]$_DFF_P_$clone1/SE}]\
           [get_pins {u_solver/stage05_enable_translation[6]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_enable_translation[6]$_DFF_P_$clone1/SE}]\
           [get_pins {u_solver/stage05_enable_translation[7]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_enable_translation[7]$_DFF_P_$clone1/SE}]\
           [get_pins {u_solver/stage05_enable_translation[8]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_enable_translation[9]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_param[0]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_param[10]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_param[11]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_param[12]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_param[13]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_param[1]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_param[2]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_param[3]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_param[4]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_param[5]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_param[6]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_param[7]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_param[8]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_param[9]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_negative[0]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_negative[0]$_DFF_P_$clone1/SE}]\
           [get_pins {u_solver/stage05_shear_negative[1]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_param[0]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_param[10]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_param[11]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_param[12]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_param[13]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_param[14]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_param[15]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_param[16]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_param[17]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_param[18]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_param[19]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_param[1]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_param[20]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_param[21]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_param[22]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_param[23]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_param[24]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_param[25]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_param[26]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_param[27]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_param[28]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_param[28]$_DFF_P_$clone1/SE}]\
           [get_pins {u_solver/stage05_shear_param[29]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_param[2]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_param[30]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_param[31]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_param[32]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_param[33]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_param[34]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_param[35]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_param[36]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_param[37]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_param[38]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_param[39]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_param[3]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_param[40]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_param[41]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_param[4]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_param[5]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_param[6]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_param[7]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_param[8]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_shear_param[9]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_translation_param[0]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_translation_param[10]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_translation_param[11]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_translation_param[12]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_translation_param[13]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_translation_param[14]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_translation_param[15]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_translation_param[16]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_translation_param[17]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_translation_param[18]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_translation_param[19]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_translation_param[1]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_translation_param[20]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_translation_param[21]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_translation_param[22]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_translation_param[23]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_translation_param[24]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_translation_param[25]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_translation_param[26]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_translation_param[27]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_translation_param[2]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_translation_param[3]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_translation_param[4]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_translation_param[5]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_translation_param[6]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_translation_param[7]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_translation_param[8]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_translation_param[9]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage05_valid$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/stage06_line[0]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_line[10]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_line[11]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_line[12]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_line[13]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_line[1]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_line[2]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_line[3]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_line[4]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_line[5]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_line[6]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_line[7]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_line[8]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_line[9]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_mid_neg[0]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_neg[10]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_neg[11]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_neg[12]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_neg[13]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_neg[14]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_neg[15]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_neg[16]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_neg[17]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_neg[18]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_neg[19]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_neg[1]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_neg[20]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_neg[21]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_neg[22]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_neg[23]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_neg[24]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_neg[25]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_neg[26]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_neg[27]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_neg[28]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_neg[29]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_neg[2]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_neg[30]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_neg[31]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_neg[3]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_neg[4]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_neg[5]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_neg[6]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_neg[7]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_neg[8]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_neg[9]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_one[0]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_one[10]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_one[11]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_one[12]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_one[13]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_one[14]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_one[15]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_one[16]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_one[17]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_one[18]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_one[19]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_one[1]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_one[20]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_one[21]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_one[22]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_one[23]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_one[24]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_one[25]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_one[26]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_one[27]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_one[28]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_one[29]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_one[2]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_one[30]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_one[31]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_one[3]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_one[4]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_one[5]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_one[6]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_one[7]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_one[8]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_one[9]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_two[0]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_two[10]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_two[11]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_two[12]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_two[13]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_two[14]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_two[15]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_two[16]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_two[17]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_two[18]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_two[19]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_two[1]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_two[20]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_two[21]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_two[22]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_two[23]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_two[24]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_two[25]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_two[26]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_two[27]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_two[28]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_two[29]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_two[2]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_two[30]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_two[31]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_two[3]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_two[4]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_two[5]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_two[6]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_two[7]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_two[8]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mid_two[9]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mv_col[0]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mv_col[10]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mv_col[11]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mv_col[12]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mv_col[13]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mv_col[14]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mv_col[1]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mv_col[2]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mv_col[3]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mv_col[4]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mv_col[5]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mv_col[6]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mv_col[7]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mv_col[8]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mv_col[9]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mv_row[0]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mv_row[10]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mv_row[11]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mv_row[12]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mv_row[13]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mv_row[14]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mv_row[1]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mv_row[2]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mv_row[3]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mv_row[4]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mv_row[5]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mv_row[6]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mv_row[7]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mv_row[8]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_mv_row[9]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage06_select_row[0]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_select_row[1]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_translation_line[0]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_translation_line[10]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_translation_line[11]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_translation_line[12]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_translation_line[13]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_translation_line[14]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_translation_line[15]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_translation_line[16]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_translation_line[17]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_translation_line[18]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_translation_line[19]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_translation_line[1]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_translation_line[20]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_translation_line[21]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_translation_line[22]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_translation_line[23]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_translation_line[24]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_translation_line[25]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_translation_line[26]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_translation_line[27]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_translation_line[2]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_translation_line[3]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_translation_line[4]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_translation_line[5]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_translation_line[6]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_translation_line[7]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_translation_line[8]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_translation_line[9]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage06_valid$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/stage07_enable_context[0]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_enable_context[1]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_enable_context[2]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_enable_context[3]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_enable_context[4]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_enable_context[5]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_enable_context[6]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_enable_context[7]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_line[0]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_line[10]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_line[11]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_line[12]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_line[13]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_line[1]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_line[2]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_line[3]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_line[4]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_line[5]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_line[6]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_line[7]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_line[8]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_line[9]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_translation[0]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_translation[10]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_translation[11]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_translation[12]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_translation[13]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_translation[14]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_translation[15]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_translation[16]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_translation[17]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_translation[18]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_translation[19]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_translation[1]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_translation[20]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_translation[21]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_translation[22]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_translation[23]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_translation[24]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_translation[25]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_translation[26]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_translation[27]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_translation[28]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_translation[29]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_translation[2]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_translation[3]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_translation[4]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_translation[5]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_translation[6]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_translation[7]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_translation[8]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_translation[9]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage07_valid$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/stage08_enable_result[0]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_enable_result[1]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_enable_result[2]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_enable_result[3]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_enable_result[4]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_enable_result[5]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_enable_result[6]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_enable_result[7]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_enable_result[8]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_line[0]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_line[10]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_line[11]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_line[12]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_line[13]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_line[1]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_line[2]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_line[3]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_line[4]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_line[5]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_line[6]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_line[7]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_line[8]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_line[9]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_ls_valid$_DFFE_PP_/SE}]\
           [get_pins {u_solver/stage08_translation[0]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_translation[10]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_translation[11]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_translation[12]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_translation[13]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_translation[14]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_translation[15]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_translation[16]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_translation[17]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_translation[18]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_translation[19]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_translation[1]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_translation[20]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_translation[21]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_translation[22]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_translation[23]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_translation[2]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_translation[3]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_translation[4]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_translation[5]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_translation[6]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_translation[7]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_translation[8]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_translation[9]$_DFF_P_/SE}]\
           [get_pins {u_solver/stage08_valid$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/stage09_valid$_SDFF_PP0_/SE}]\
           [get_pins {u_solver/u_clock_gate/u_icg/SE}]\
           [get_pins {u_solver/u_shear/alpha[10]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/alpha[11]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/alpha[12]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/alpha[13]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/alpha[14]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/alpha[6]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/alpha[7]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/alpha[8]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/alpha[9]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/beta[10]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/beta[11]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/beta[12]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/beta[13]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/beta[14]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/beta[6]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/beta[7]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/beta[8]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/beta[9]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/delta[10]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/delta[11]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/delta[12]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/delta[13]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/delta[14]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/delta[6]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/delta[7]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/delta[8]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/delta[9]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/gamma[10]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/gamma[11]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/gamma[12]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/gamma[13]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/gamma[14]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/gamma[6]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/gamma[7]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/gamma[8]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/gamma[9]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/shear_valid$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage05_enable_p2[0]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage05_enable_p2[10]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage05_enable_p2[1]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage05_enable_p2[2]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage05_enable_p2[3]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage05_enable_p2[4]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage05_enable_p2[5]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage05_enable_p2[6]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage05_enable_p2[7]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage05_enable_p2[8]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage05_enable_p2[9]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage06_alpha[0]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_alpha[1]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_alpha[2]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_alpha[3]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_alpha[4]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_alpha[5]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_alpha[6]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_alpha[7]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_alpha[8]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_enable_p3[0]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage06_enable_p3[1]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage06_enable_p3[2]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage06_enable_p3[3]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_neg[0]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_neg[10]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_neg[11]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_neg[12]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_neg[13]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_neg[14]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_neg[15]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_neg[16]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_neg[17]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_neg[18]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_neg[19]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_neg[1]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_neg[20]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_neg[21]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_neg[22]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_neg[23]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_neg[2]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_neg[3]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_neg[4]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_neg[5]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_neg[6]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_neg[7]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_neg[8]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_neg[9]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_one[0]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_one[10]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_one[11]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_one[12]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_one[13]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_one[14]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_one[15]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_one[16]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_one[17]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_one[18]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_one[19]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_one[1]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_one[20]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_one[21]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_one[22]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_one[23]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_one[2]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_one[3]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_one[4]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_one[5]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_one[6]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_one[7]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_one[8]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_one[9]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_two[0]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_two[10]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_two[11]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_two[12]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_two[13]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_two[14]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_two[15]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_two[16]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_two[17]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_two[18]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_two[19]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_two[1]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_two[20]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_two[21]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_two[22]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_two[23]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_two[2]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_two[3]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_two[4]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_two[5]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_two[6]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_two[7]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_two[8]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_factor_two[9]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_p2_high[0]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_p2_high[1]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_p2_high[2]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_p2_high[3]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_p2_high[4]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_p2_high[5]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_p2_high[6]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage06_p2_high[7]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage07_beta[0]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage07_beta[1]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage07_beta[2]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage07_beta[3]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage07_beta[4]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage07_beta[5]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage07_beta[6]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage07_beta[7]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage07_beta[8]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage07_p3[0]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage07_p3[10]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage07_p3[11]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage07_p3[11]$_DFFE_PP_$clone1/SE}]\
           [get_pins {u_solver/u_shear/stage07_p3[12]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage07_p3[13]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage07_p3[13]$_DFFE_PP_$clone1/SE}]\
           [get_pins {u_solver/u_shear/stage07_p3[1]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage07_p3[2]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage07_p3[3]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage07_p3[4]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage07_p3[5]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage07_p3[6]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage07_p3[7]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage07_p3[7]$_DFFE_PP_$clone1/SE}]\
           [get_pins {u_solver/u_shear/stage07_p3[8]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage07_p3[9]$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage07_p3_negative$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage07_p3_zero$_DFFE_PP_/SE}]\
           [get_pins {u_solver/u_shear/stage08_alpha_beta_ok$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_cross_negative[0]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_cross_negative[0]$_DFF_P_$clone1/SE}]\
           [get_pins {u_solver/u_shear/stage08_cross_negative[1]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_cross_negative[1]$_DFF_P_$clone1/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[0]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[10]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[11]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[12]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[13]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[14]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[15]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[16]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[17]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[18]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[19]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[1]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[20]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[21]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[22]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[23]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[24]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[25]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[26]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[27]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[28]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[29]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[2]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[30]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[31]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[32]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[33]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[34]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[35]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[36]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[37]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[38]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[39]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[3]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[40]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[41]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[42]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[43]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[44]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[45]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[46]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[47]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[48]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[49]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[4]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[50]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[51]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[52]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[53]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[54]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[55]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[56]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[57]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[58]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[59]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[5]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[60]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[61]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[62]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[63]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[64]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[65]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[66]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[67]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[68]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[69]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[6]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[70]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[71]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[72]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[73]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[74]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[75]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[76]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[77]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[78]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[79]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[7]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[80]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[81]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[82]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[83]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[84]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[85]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[86]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[8]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_gamma_rows[9]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_negated_product[0]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_negated_product[0]$_DFF_P_$clone1/SE}]\
           [get_pins {u_solver/u_shear/stage08_negated_product[10]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_negated_product[11]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_negated_product[12]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_negated_product[13]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_negated_product[14]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_negated_product[15]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_negated_product[16]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_negated_product[17]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_negated_product[18]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_negated_product[19]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_negated_product[1]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_negated_product[20]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_negated_product[21]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_negated_product[22]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_negated_product[23]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_negated_product[24]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_negated_product[25]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_negated_product[26]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_negated_product[2]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_negated_product[3]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_negated_product[4]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_negated_product[5]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_negated_product[6]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_negated_product[7]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_negated_product[8]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage08_negated_product[9]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_alpha_beta_ok$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[0]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[10]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[11]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[12]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[13]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[14]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[15]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[16]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[17]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[18]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[19]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[1]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[20]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[21]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[22]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[23]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[24]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[25]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[26]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[27]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[28]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[29]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[2]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[30]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[31]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[32]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[33]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[34]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[35]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[36]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[37]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[38]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[39]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[3]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[40]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[41]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[42]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[43]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[44]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[4]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[5]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[6]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[7]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[8]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_generate[9]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_half[29]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_half[30]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_half[31]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_half[32]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_half[33]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_half[34]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_half[35]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_half[36]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_half[37]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_half[38]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_half[39]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_half[40]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_half[41]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_half[42]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_half[43]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_half[44]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[0]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[10]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[11]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[12]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[13]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[14]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[15]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[16]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[17]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[18]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[19]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[1]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[20]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[21]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[22]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[23]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[24]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[25]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[26]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[27]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[28]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[29]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[2]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[30]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[31]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[32]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[33]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[34]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[35]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[36]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[37]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[38]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[39]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[3]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[40]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[41]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[42]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[43]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[44]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[4]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[5]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[6]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[7]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[8]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_delta_propagate[9]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_gamma[0]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_gamma[1]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_gamma[2]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_gamma[3]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_gamma[4]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_gamma[5]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_gamma[6]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_gamma[7]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_gamma[8]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_gamma_magnitude[1]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_gamma_magnitude[2]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_gamma_magnitude[3]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_gamma_magnitude[4]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_gamma_magnitude[5]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_gamma_magnitude[6]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_gamma_magnitude[7]$_DFF_P_/SE}]\
           [get_pins {u_solver/u_shear/stage09_gamma_magnitude[8]$_SDFF_PN0_/SE}]\
           [get_pins {u_solver/u_shear/warp_valid$_DFF_P_/SE}]\
           [get_pins {u_unpacker/active_height[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/active_height[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/active_height[2]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/active_height[3]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/active_height[4]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/active_height[5]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/active_height[6]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/active_height[7]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/active_height[8]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/active_height[9]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/active_size[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/active_size[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/active_width[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/active_width[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/active_width[2]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/active_width[3]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/active_width[4]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/active_width[5]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/active_width[6]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/active_width[7]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/active_width[8]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/active_width[9]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/cols_left[0]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_unpacker/cols_left[1]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_unpacker/cols_left[2]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_unpacker/cols_left[3]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_unpacker/cols_left[4]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_unpacker/cols_left[5]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_unpacker/cols_left[6]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_unpacker/cols_left[7]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_unpacker/cols_left[8]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_unpacker/cols_left[9]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_unpacker/dropping$_SDFFE_PP0P_/SE}]\
           [get_pins {u_unpacker/entry[0][0]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][10]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][11]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][12]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][13]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][14]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][15]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][16]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][17]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][18]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][19]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][1]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][20]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][21]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][22]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][23]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][24]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][25]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][26]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][27]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][28]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][29]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][2]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][30]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][31]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][32]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][33]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][34]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][35]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][36]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][37]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][38]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][39]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][3]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][40]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][41]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][42]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][43]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][44]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][45]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][46]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][47]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][48]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][49]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][4]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][50]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][51]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][52]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][53]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][54]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][55]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][56]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][57]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][58]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][59]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][5]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][60]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][61]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][62]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][63]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][64]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][65]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][66]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][67]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][68]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][69]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][6]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][7]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][8]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[0][9]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][0]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][10]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][11]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][12]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][13]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][14]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][15]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][16]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][17]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][18]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][19]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][1]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][20]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][21]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][22]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][23]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][24]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][25]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][26]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][27]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][28]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][29]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][2]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][30]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][31]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][32]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][33]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][34]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][35]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][36]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][37]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][38]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][39]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][3]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][40]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][41]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][42]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][43]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][44]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][45]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][46]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][47]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][48]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][49]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][4]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][50]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][51]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][52]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][53]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][54]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][55]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][56]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][57]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][58]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][59]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][5]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][60]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][61]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][62]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][63]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][64]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][65]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][66]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][67]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][68]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][69]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][6]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][7]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][8]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry[1][9]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[0][0]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[0][10]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[0][11]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[0][12]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[0][13]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[0][14]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[0][15]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[0][16]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[0][17]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[0][18]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[0][19]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[0][1]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[0][20]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[0][21]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[0][22]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[0][2]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[0][3]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[0][4]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[0][5]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[0][6]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[0][7]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[0][8]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[0][9]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[1][0]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[1][10]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[1][11]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[1][12]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[1][13]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[1][14]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[1][15]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[1][16]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[1][17]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[1][18]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[1][19]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[1][1]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[1][20]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[1][21]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[1][22]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[1][2]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[1][3]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[1][4]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[1][5]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[1][6]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[1][7]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[1][8]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/entry_set[1][9]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/evt_drop$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/evt_error$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/evt_frame$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_waddr[0]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/fb_waddr[1]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/fb_waddr[2]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/fb_waddr[3]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/fb_waddr[4]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/fb_waddr[5]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/fb_waddr[6]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/fb_wdata[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wdata[10]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wdata[11]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wdata[12]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wdata[13]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wdata[14]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wdata[15]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wdata[16]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wdata[17]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wdata[18]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wdata[19]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wdata[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wdata[20]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wdata[21]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wdata[22]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wdata[23]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wdata[24]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wdata[25]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wdata[26]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wdata[27]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wdata[28]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wdata[29]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wdata[2]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wdata[30]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wdata[31]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wdata[32]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wdata[33]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wdata[34]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wdata[35]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wdata[3]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wdata[4]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wdata[5]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wdata[6]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wdata[7]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wdata[8]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wdata[9]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wen$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wr_ptr[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wr_ptr[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wr_ptr[2]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wr_ptr[3]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wr_ptr[4]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wr_ptr[5]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wr_ptr[6]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/fb_wr_ptr[7]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/frame_wide_q$_SDFFE_PP0P_/SE}]\
           [get_pins {u_unpacker/frame_wide_q$_SDFFE_PP0P_$clone1/SE}]\
           [get_pins {u_unpacker/frame_wide_q$_SDFFE_PP0P_$clone2/SE}]\
           [get_pins {u_unpacker/frame_wide_q$_SDFFE_PP0P_$clone3/SE}]\
           [get_pins {u_unpacker/frame_wide_q$_SDFFE_PP0P_$clone4/SE}]\
           [get_pins {u_unpacker/head_last$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/head_set[0]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/head_set[10]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/head_set[11]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/head_set[12]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/head_set[13]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/head_set[14]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/head_set[15]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/head_set[16]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/head_set[17]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/head_set[18]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/head_set[19]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/head_set[1]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/head_set[20]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/head_set[21]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/head_set[22]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/head_set[22]$_DFFE_PP_$clone1/SE}]\
           [get_pins {u_unpacker/head_set[22]$_DFFE_PP_$clone2/SE}]\
           [get_pins {u_unpacker/head_set[2]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/head_set[3]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/head_set[4]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/head_set[5]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/head_set[6]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/head_set[7]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/head_set[8]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/head_set[9]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/head_user$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/held[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/held[0]$_SDFF_PP0_$clone1/SE}]\
           [get_pins {u_unpacker/held[0]$_SDFF_PP0_$clone2/SE}]\
           [get_pins {u_unpacker/held[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/held[1]$_SDFF_PP0_$clone1/SE}]\
           [get_pins {u_unpacker/held[1]$_SDFF_PP0_$clone2/SE}]\
           [get_pins {u_unpacker/issue_ptr[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/issue_ptr[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/issue_ptr[2]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/issue_ptr[3]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/issue_ptr[4]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/issue_ptr[5]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/issue_ptr[6]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/issue_ptr[7]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/padding$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/padding$_SDFF_PP0_$clone1/SE}]\
           [get_pins {u_unpacker/read_sel$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/read_sel$_SDFF_PP0_$clone1/SE}]\
           [get_pins {u_unpacker/read_sel$_SDFF_PP0_$clone2/SE}]\
           [get_pins {u_unpacker/read_sel$_SDFF_PP0_$clone3/SE}]\
           [get_pins {u_unpacker/read_sel$_SDFF_PP0_$clone4/SE}]\
           [get_pins {u_unpacker/read_sel$_SDFF_PP0_$clone5/SE}]\
           [get_pins {u_unpacker/rec_tready$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/rows_left[0]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_unpacker/rows_left[1]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_unpacker/rows_left[2]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_unpacker/rows_left[3]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/rows_left[4]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/rows_left[5]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/rows_left[6]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/rows_left[7]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/rows_left[8]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/rows_left[9]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/sb_col[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/sb_col[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/sb_col[2]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/sb_col[3]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/sb_col[4]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/sb_col[5]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/sb_row[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/sb_row[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/sb_row[2]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/sb_row[3]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/sb_row[4]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/sb_row[5]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/sb_row[6]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/tag[0]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/tag[10]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/tag[11]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/tag[12]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/tag[13]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/tag[14]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/tag[15]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/tag[16]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/tag[17]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/tag[18]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/tag[19]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/tag[1]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/tag[20]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/tag[21]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/tag[22]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/tag[23]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/tag[24]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/tag[25]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/tag[26]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/tag[27]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/tag[28]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/tag[29]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/tag[2]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/tag[30]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/tag[31]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/tag[32]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/tag[33]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/tag[34]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/tag[35]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/tag[3]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/tag[4]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/tag[5]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/tag[6]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/tag[7]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/tag[8]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/tag[9]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/tag_count[0]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/tag_count[1]$_SDFF_PP0_/SE}]\
           [get_pins {u_unpacker/tag_entry[0]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[100]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[101]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[102]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[103]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[104]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[105]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[106]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[107]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[10]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[11]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[12]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[13]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[14]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[15]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[16]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[17]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[18]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[19]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[1]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[20]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[21]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[22]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[23]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[24]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[25]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[26]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[27]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[28]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[29]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[2]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[30]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[31]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[32]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[33]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[34]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[35]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[36]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[37]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[38]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[39]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[3]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[40]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[41]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[42]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[43]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[44]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[45]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[46]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[47]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[48]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[49]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[4]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[50]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[51]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[52]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[53]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[54]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[55]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[56]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[57]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[58]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[59]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[5]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[60]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[61]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[62]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[63]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[64]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[65]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[66]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[67]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[68]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[69]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[6]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[70]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[71]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[72]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[73]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[74]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[75]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[76]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[77]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[78]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[79]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[7]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[80]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[81]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[82]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[83]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[84]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[85]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[86]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[87]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[88]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[89]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[8]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[90]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[91]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[92]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[93]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[94]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[95]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[96]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[97]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[98]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[99]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_entry[9]$_DFFE_PP_/SE}]\
           [get_pins {u_unpacker/tag_head[0]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/tag_head[1]$_DFF_P_/SE}]\
           [get_pins {u_unpacker/tag_tail[0]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_unpacker/tag_tail[1]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_unpacker/word_index[0]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_unpacker/word_index[0]$_SDFFE_PP0P_$clone1/SE}]\
           [get_pins {u_unpacker/word_index[0]$_SDFFE_PP0P_$clone2/SE}]\
           [get_pins {u_unpacker/word_index[0]$_SDFFE_PP0P_$clone3/SE}]\
           [get_pins {u_unpacker/word_index[0]$_SDFFE_PP0P_$clone4/SE}]\
           [get_pins {u_unpacker/word_index[0]$_SDFFE_PP0P_$clone5/SE}]\
           [get_pins {u_unpacker/word_index[0]$_SDFFE_PP0P_$clone6/SE}]\
           [get_pins {u_unpacker/word_index[1]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_unpacker/word_index[2]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_unpacker/word_index[3]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_unpacker/word_index[4]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_unpacker/word_index[5]$_SDFFE_PP0P_/SE}]\
           [get_pins {u_unpacker/write_sel$_SDFF_PP0_/SE}]] 10000.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {core_rst_n}]\
           [get_ports {ring_rst_n}]] 909.0000
set_false_path -hold\
    -from [get_clocks {core_clk}]\
    -to [get_clocks {ring_clk}]
set_false_path -hold\
    -from [get_clocks {ring_clk}]\
    -to [get_clocks {core_clk}]
set_false_path -hold\
    -from [list [get_ports {core_rst_n}]\
           [get_ports {ring_rst_n}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 10.0000 [get_ports {cand_last}]
set_load -pin_load 10.0000 [get_ports {cand_valid}]
set_load -pin_load 10.0000 [get_ports {rec_tready}]
set_load -pin_load 10.0000 [get_ports {ring_out_valid}]
set_load -pin_load 10.0000 [get_ports {cand_data[127]}]
set_load -pin_load 10.0000 [get_ports {cand_data[126]}]
set_load -pin_load 10.0000 [get_ports {cand_data[125]}]
set_load -pin_load 10.0000 [get_ports {cand_data[124]}]
set_load -pin_load 10.0000 [get_ports {cand_data[123]}]
set_load -pin_load 10.0000 [get_ports {cand_data[122]}]
set_load -pin_load 10.0000 [get_ports {cand_data[121]}]
set_load -pin_load 10.0000 [get_ports {cand_data[120]}]
set_load -pin_load 10.0000 [get_ports {cand_data[119]}]
set_load -pin_load 10.0000 [get_ports {cand_data[118]}]
set_load -pin_load 10.0000 [get_ports {cand_data[117]}]
set_load -pin_load 10.0000 [get_ports {cand_data[116]}]
set_load -pin_load 10.0000 [get_ports {cand_data[115]}]
set_load -pin_load 10.0000 [get_ports {cand_data[114]}]
set_load -pin_load 10.0000 [get_ports {cand_data[113]}]
set_load -pin_load 10.0000 [get_ports {cand_data[112]}]
set_load -pin_load 10.0000 [get_ports {cand_data[111]}]
set_load -pin_load 10.0000 [get_ports {cand_data[110]}]
set_load -pin_load 10.0000 [get_ports {cand_data[109]}]
set_load -pin_load 10.0000 [get_ports {cand_data[108]}]
set_load -pin_load 10.0000 [get_ports {cand_data[107]}]
set_load -pin_load 10.0000 [get_ports {cand_data[106]}]
set_load -pin_load 10.0000 [get_ports {cand_data[105]}]
set_load -pin_load 10.0000 [get_ports {cand_data[104]}]
set_load -pin_load 10.0000 [get_ports {cand_data[103]}]
set_load -pin_load 10.0000 [get_ports {cand_data[102]}]
set_load -pin_load 10.0000 [get_ports {cand_data[101]}]
set_load -pin_load 10.0000 [get_ports {cand_data[100]}]
set_load -pin_load 10.0000 [get_ports {cand_data[99]}]
set_load -pin_load 10.0000 [get_ports {cand_data[98]}]
set_load -pin_load 10.0000 [get_ports {cand_data[97]}]
set_load -pin_load 10.0000 [get_ports {cand_data[96]}]
set_load -pin_load 10.0000 [get_ports {cand_data[95]}]
set_load -pin_load 10.0000 [get_ports {cand_data[94]}]
set_load -pin_load 10.0000 [get_ports {cand_data[93]}]
set_load -pin_load 10.0000 [get_ports {cand_data[92]}]
set_load -pin_load 10.0000 [get_ports {cand_data[91]}]
set_load -pin_load 10.0000 [get_ports {cand_data[90]}]
set_load -pin_load 10.0000 [get_ports {cand_data[89]}]
set_load -pin_load 10.0000 [get_ports {cand_data[88]}]
set_load -pin_load 10.0000 [get_ports {cand_data[87]}]
set_load -pin_load 10.0000 [get_ports {cand_data[86]}]
set_load -pin_load 10.0000 [get_ports {cand_data[85]}]
set_load -pin_load 10.0000 [get_ports {cand_data[84]}]
set_load -pin_load 10.0000 [get_ports {cand_data[83]}]
set_load -pin_load 10.0000 [get_ports {cand_data[82]}]
set_load -pin_load 10.0000 [get_ports {cand_data[81]}]
set_load -pin_load 10.0000 [get_ports {cand_data[80]}]
set_load -pin_load 10.0000 [get_ports {cand_data[79]}]
set_load -pin_load 10.0000 [get_ports {cand_data[78]}]
set_load -pin_load 10.0000 [get_ports {cand_data[77]}]
set_load -pin_load 10.0000 [get_ports {cand_data[76]}]
set_load -pin_load 10.0000 [get_ports {cand_data[75]}]
set_load -pin_load 10.0000 [get_ports {cand_data[74]}]
set_load -pin_load 10.0000 [get_ports {cand_data[73]}]
set_load -pin_load 10.0000 [get_ports {cand_data[72]}]
set_load -pin_load 10.0000 [get_ports {cand_data[71]}]
set_load -pin_load 10.0000 [get_ports {cand_data[70]}]
set_load -pin_load 10.0000 [get_ports {cand_data[69]}]
set_load -pin_load 10.0000 [get_ports {cand_data[68]}]
set_load -pin_load 10.0000 [get_ports {cand_data[67]}]
set_load -pin_load 10.0000 [get_ports {cand_data[66]}]
set_load -pin_load 10.0000 [get_ports {cand_data[65]}]
set_load -pin_load 10.0000 [get_ports {cand_data[64]}]
set_load -pin_load 10.0000 [get_ports {cand_data[63]}]
set_load -pin_load 10.0000 [get_ports {cand_data[62]}]
set_load -pin_load 10.0000 [get_ports {cand_data[61]}]
set_load -pin_load 10.0000 [get_ports {cand_data[60]}]
set_load -pin_load 10.0000 [get_ports {cand_data[59]}]
set_load -pin_load 10.0000 [get_ports {cand_data[58]}]
set_load -pin_load 10.0000 [get_ports {cand_data[57]}]
set_load -pin_load 10.0000 [get_ports {cand_data[56]}]
set_load -pin_load 10.0000 [get_ports {cand_data[55]}]
set_load -pin_load 10.0000 [get_ports {cand_data[54]}]
set_load -pin_load 10.0000 [get_ports {cand_data[53]}]
set_load -pin_load 10.0000 [get_ports {cand_data[52]}]
set_load -pin_load 10.0000 [get_ports {cand_data[51]}]
set_load -pin_load 10.0000 [get_ports {cand_data[50]}]
set_load -pin_load 10.0000 [get_ports {cand_data[49]}]
set_load -pin_load 10.0000 [get_ports {cand_data[48]}]
set_load -pin_load 10.0000 [get_ports {cand_data[47]}]
set_load -pin_load 10.0000 [get_ports {cand_data[46]}]
set_load -pin_load 10.0000 [get_ports {cand_data[45]}]
set_load -pin_load 10.0000 [get_ports {cand_data[44]}]
set_load -pin_load 10.0000 [get_ports {cand_data[43]}]
set_load -pin_load 10.0000 [get_ports {cand_data[42]}]
set_load -pin_load 10.0000 [get_ports {cand_data[41]}]
set_load -pin_load 10.0000 [get_ports {cand_data[40]}]
set_load -pin_load 10.0000 [get_ports {cand_data[39]}]
set_load -pin_load 10.0000 [get_ports {cand_data[38]}]
set_load -pin_load 10.0000 [get_ports {cand_data[37]}]
set_load -pin_load 10.0000 [get_ports {cand_data[36]}]
set_load -pin_load 10.0000 [get_ports {cand_data[35]}]
set_load -pin_load 10.0000 [get_ports {cand_data[34]}]
set_load -pin_load 10.0000 [get_ports {cand_data[33]}]
set_load -pin_load 10.0000 [get_ports {cand_data[32]}]
set_load -pin_load 10.0000 [get_ports {cand_data[31]}]
set_load -pin_load 10.0000 [get_ports {cand_data[30]}]
set_load -pin_load 10.0000 [get_ports {cand_data[29]}]
set_load -pin_load 10.0000 [get_ports {cand_data[28]}]
set_load -pin_load 10.0000 [get_ports {cand_data[27]}]
set_load -pin_load 10.0000 [get_ports {cand_data[26]}]
set_load -pin_load 10.0000 [get_ports {cand_data[25]}]
set_load -pin_load 10.0000 [get_ports {cand_data[24]}]
set_load -pin_load 10.0000 [get_ports {cand_data[23]}]
set_load -pin_load 10.0000 [get_ports {cand_data[22]}]
set_load -pin_load 10.0000 [get_ports {cand_data[21]}]
set_load -pin_load 10.0000 [get_ports {cand_data[20]}]
set_load -pin_load 10.0000 [get_ports {cand_data[19]}]
set_load -pin_load 10.0000 [get_ports {cand_data[18]}]
set_load -pin_load 10.0000 [get_ports {cand_data[17]}]
set_load -pin_load 10.0000 [get_ports {cand_data[16]}]
set_load -pin_load 10.0000 [get_ports {cand_data[15]}]
set_load -pin_load 10.0000 [get_ports {cand_data[14]}]
set_load -pin_load 10.0000 [get_ports {cand_data[13]}]
set_load -pin_load 10.0000 [get_ports {cand_data[12]}]
set_load -pin_load 10.0000 [get_ports {cand_data[11]}]
set_load -pin_load 10.0000 [get_ports {cand_data[10]}]
set_load -pin_load 10.0000 [get_ports {cand_data[9]}]
set_load -pin_load 10.0000 [get_ports {cand_data[8]}]
set_load -pin_load 10.0000 [get_ports {cand_data[7]}]
set_load -pin_load 10.0000 [get_ports {cand_data[6]}]
set_load -pin_load 10.0000 [get_ports {cand_data[5]}]
set_load -pin_load 10.0000 [get_ports {cand_data[4]}]
set_load -pin_load 10.0000 [get_ports {cand_data[3]}]
set_load -pin_load 10.0000 [get_ports {cand_data[2]}]
set_load -pin_load 10.0000 [get_ports {cand_data[1]}]
set_load -pin_load 10.0000 [get_ports {cand_data[0]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[15]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[14]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[13]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[12]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[11]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[10]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[9]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[8]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[7]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[6]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[5]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[4]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[3]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[2]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[1]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[0]}]
set_load -pin_load 10.0000 [get_ports {scan_out[15]}]
set_load -pin_load 10.0000 [get_ports {scan_out[14]}]
set_load -pin_load 10.0000 [get_ports {scan_out[13]}]
set_load -pin_load 10.0000 [get_ports {scan_out[12]}]
set_load -pin_load 10.0000 [get_ports {scan_out[11]}]
set_load -pin_load 10.0000 [get_ports {scan_out[10]}]
set_load -pin_load 10.0000 [get_ports {scan_out[9]}]
set_load -pin_load 10.0000 [get_ports {scan_out[8]}]
set_load -pin_load 10.0000 [get_ports {scan_out[7]}]
set_load -pin_load 10.0000 [get_ports {scan_out[6]}]
set_load -pin_load 10.0000 [get_ports {scan_out[5]}]
set_load -pin_load 10.0000 [get_ports {scan_out[4]}]
set_load -pin_load 10.0000 [get_ports {scan_out[3]}]
set_load -pin_load 10.0000 [get_ports {scan_out[2]}]
set_load -pin_load 10.0000 [get_ports {scan_out[1]}]
set_load -pin_load 10.0000 [get_ports {scan_out[0]}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_64x256/fakeram7_64x256}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_64x256/fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
###############################################################################
# Design Rules
###############################################################################
set_max_transition 200.0000 [current_design]
set_max_fanout 32.0000 [current_design]
