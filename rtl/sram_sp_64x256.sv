module sram_sp_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // macro clock, open only in a cycle with an access
  logic macro_clk;

  clock_gate u_gate (
    .clk     (clk),
    .en      (ce),
    .test_en (scan_en),
    .gclk    (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // lost access check
  // the macro clock records the edge count at every edge that it passes, so
  // an access whose edge was gated leaves an old count; these registers drive
  // nothing and synthesis removes them
  logic [3:0] edges;
  logic [3:0] macro_edge;

  always_ff @(posedge clk) edges <= edges + 4'd1;
  always_ff @(posedge macro_clk) macro_edge <= edges;

  gate_open : assert property (@(posedge clk) $past(ce) |-> (macro_edge == edges - 4'd1));

endmodule
