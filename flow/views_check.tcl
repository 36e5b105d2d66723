# the timing model read back into a chip-level session, with the block's
# port budgets applied at the model's pins; its slacks are printed beside the
# block's own at the same corner
set views $::env(VIEWS_DIR)
set code $::env(VIEW_CODE)

read_liberty $views/mfr_$code.lib
set wrapper [open $views/check_$code.v w]
puts $wrapper "module chip (core_clk, rec_tvalid, rec_tlast, rec_tready, cand_ready, cand_valid);
  input core_clk, rec_tvalid, rec_tlast, cand_ready;
  output rec_tready, cand_valid;
  mfr u_mfr (.core_clk(core_clk), .rec_tvalid(rec_tvalid), .rec_tlast(rec_tlast),
    .rec_tready(rec_tready), .cand_ready(cand_ready), .cand_valid(cand_valid));
endmodule"
close $wrapper
read_verilog $views/check_$code.v
link_design chip

set block {}
set figures [open $views/block_$code.txt]
foreach line [split [read $figures] \n] {
  if {[regexp {^mean_arrival core_clk (\S+)} $line -> mean]} continue
  if {[regexp {^slack (\S+) (max|min) (\S+)} $line -> port side slack]} {
    dict set block $port,$side $slack
  }
}
close $figures
if {![info exists mean] || [dict size $block] != 10} {
  error "views check: $views/block_$code.txt is incomplete"
}

# budgets as in the block's SDC, from the block's mean arrival
create_clock -name core_clk -period 909 [get_ports core_clk]
# the model's clock arcs carry the block's insertion delay
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_input_delay -clock core_clk -max [expr {$mean + 410}] [get_ports {rec_tvalid rec_tlast}]
set_input_delay -clock core_clk -min $mean [get_ports {rec_tvalid rec_tlast}]
set_input_delay -clock core_clk -max [expr {$mean + 320}] [get_ports cand_ready]
set_input_delay -clock core_clk -min $mean [get_ports cand_ready]
set_output_delay -clock core_clk -max [expr {410 - $mean}] [get_ports rec_tready]
set_output_delay -clock core_clk -min [expr {-$mean}] [get_ports rec_tready]
set_output_delay -clock core_clk -max [expr {320 - $mean}] [get_ports cand_valid]
set_output_delay -clock core_clk -min [expr {-$mean}] [get_ports cand_valid]
set_load 10 [get_ports {rec_tready cand_valid}]

foreach {port top} {rec_tvalid rec_tvalid rec_tlast rec_tlast cand_ready cand_ready rec_tready rec_tready cand_valid cand_valid} {
  foreach side {max min} {
    set path [lindex [find_timing_paths -through [get_ports $top] -path_delay $side -group_path_count 1] 0]
    if {$path eq ""} {
      error "views check: no $side path through $top in the $code model"
    }
    set model [get_property $path slack]
    set own [dict get $block $port,$side]
    puts [format "%-12s %s  model %+8.2f ps  block %+8.2f ps  difference %+6.2f ps" \
      $port [expr {$side eq "max" ? "setup" : "hold "}] $model $own [expr {$model - $own}]]
  }
}
