module sram_2p_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  // port clocks, each open only in a cycle that accesses its port
  logic write_clk;
  logic read_clk;

  clock_gate u_write_gate (
    .clk     (clk),
    .en      (wen),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  clock_gate u_read_gate (
    .clk     (clk),
    .en      (ren),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

  // the macro gives no defined result for a read of the word written at the same edge
  no_read_during_write : assert property (@(posedge clk) !(wen && ren && (waddr == raddr)));

  // lost access check
  // each port clock records the edge count at every edge that it passes, so
  // an access whose edge was gated leaves an old count; these registers drive
  // nothing and synthesis removes them
  logic [3:0] edges;
  logic [3:0] write_edge;
  logic [3:0] read_edge;

  always_ff @(posedge clk) edges <= edges + 4'd1;
  always_ff @(posedge write_clk) write_edge <= edges;
  always_ff @(posedge read_clk) read_edge <= edges;

  write_gate_open : assert property (@(posedge clk) $past(wen) |-> (write_edge == edges - 4'd1));
  read_gate_open : assert property (@(posedge clk) $past(ren) |-> (read_edge == edges - 4'd1));

endmodule
