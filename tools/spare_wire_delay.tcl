# delay that ECO wiring of a given length adds at SS: a register drives a
# spare NAND2x1 and a spare INVx2 of one cluster (LVT), which drive the next
# register; the net into the cluster and the net out of it each carry the
# wire capacitance of that length (0.173 fF/um, the platform's signal wire
# setting); run with sta -exit -no_init
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib {SIMPLE_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
  read_liberty $platform/asap7sc7p5t_$lib
}
set netlist [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] spare_wire_delay.v]
set file [open $netlist w]
puts $file {module eco_path(input clk, input a, input b, output y);
  wire q, n1, n2;
  SDFHx1_ASAP7_75t_L launch (.CLK(clk), .D(a), .SE(1'b0), .SI(1'b0), .QN(q));
  NAND2x1_ASAP7_75t_L gate (.A(q), .B(b), .Y(n1));
  INVx2_ASAP7_75t_L inverter (.A(n1), .Y(n2));
  SDFHx1_ASAP7_75t_L capture (.CLK(clk), .D(n2), .SE(1'b0), .SI(1'b0), .QN(y));
endmodule}
close $file
read_verilog $netlist
link_design eco_path
create_clock -name clk -period 909 [get_ports clk]
set_input_delay 0 -clock clk [get_ports {a b}]

set base ""
foreach length {0 10 20 30 40 60} {
  set_load [expr {0.173 * $length}] [get_nets {q n2}]
  set delay [expr {909 - [get_property [find_timing_paths -to [get_pins capture/D] -path_delay max] slack]}]
  if {$base eq ""} {
    set base $delay
  }
  puts [format "eco wire %2d um a net: register to register %.1f ps, %.1f ps added" $length $delay [expr {$delay - $base}]]
}
