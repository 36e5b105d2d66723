proc port_budget {clock max inputs outputs} {
  set outside [at_mean_arrival $clock]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $max $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $max $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# the block's timing views are written without the driving cell, which the
# model would otherwise count into every input arc
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# record input
port_budget core_clk $record_budget \
  [get_ports {rec_tvalid rec_tdata[*] rec_tlast rec_tuser}] \
  [get_ports rec_tready]

# candidate output
port_budget core_clk $candidate_budget \
  [get_ports cand_ready] \
  [get_ports {cand_valid cand_data[*] cand_last}]

# configuration ring
port_budget ring_clk $ring_budget \
  [get_ports {ring_in_valid ring_in_data[*]}] \
  [get_ports {ring_out_valid ring_out_data[*]}]
