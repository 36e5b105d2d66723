set core_period 10000
set ring_period 10000
set crossing_bound 909
source constraints/clocks.tcl

set record_budget 4000
set candidate_budget 4000
set ring_budget 4000
source constraints/ports.tcl

# scan chains, 14 and 15 on ring registers
set scan_budget 4000
port_budget core_clk $scan_budget \
  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}] \
  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
port_budget ring_clk $scan_budget \
  [get_ports {scan_in[14] scan_in[15]}] \
  [get_ports {scan_out[14] scan_out[15]}]

# scan enable
# scan_en is left free in this mode so that its tree to the scan muxes and
# the clock gates' test enables is timed, and the functional D paths are then
# timed at the shift period as well. It also reaches the ring registers of
# chains 14 and 15, so it takes the same budget against ring_clk
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max $scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_en]

# scan enable pins by clock, the clock gates with the core
set ring_enables [get_pins -of_objects [all_registers -clock ring_clk] -filter "lib_pin_name == SE"]
set core_enables [get_pins -of_objects [concat [all_registers -clock core_clk] [get_cells -filter "ref_name =~ ICG*" *]] \
  -filter "lib_pin_name == SE"]

# each budget times scan_en into the registers of its own clock. Launched by
# one clock into the registers of the other, it would come under the 909 ps
# bound of the handshake crossings, which it never passes through, so these
# paths get one shift period instead. The tester changes scan_en between
# shift and capture, with both clocks at that period. The bounds end on the
# enable pins because sign-off's exception check counted a -through on the
# port as matching no path
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $ring_enables
# as above, for the ring budget into core registers and clock gates
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks ring_clk] -to $core_enables
