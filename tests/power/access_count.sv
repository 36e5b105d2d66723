// counts, at each core clock edge, the macro accesses and clock gate enables
// that the edge samples; bound into mfr, so the bench stays as it is
module access_count (
  input logic       clk,
  input logic       field_write,
  input logic       field_read,
  input logic       field_landed,
  input logic [1:0] above_enable,
  input logic [1:0] above_write,
  input logic [1:0] bank_write,
  input logic [1:0] bank_read,
  input logic       out_write,
  input logic       out_read,
  input logic       in_reset,
  input logic [5:0] gate_enable,
  input logic [9:0] macro_clocks
);

  localparam int MACROS = 7;
  localparam string MACRO_NAMES [MACROS] = '{"u_field_buffer", "u_above_row0", "u_above_row1",
    "u_psum_bank0", "u_psum_bank1", "u_out_buffer0", "u_out_buffer1"};
  localparam string CLOCK_NAMES [10] = '{"u_field_buffer wclk", "u_field_buffer rclk",
    "u_above_row0 clk", "u_above_row1 clk", "u_psum_bank0 clk", "u_psum_bank1 clk",
    "u_out_buffer0 wclk", "u_out_buffer0 rclk", "u_out_buffer1 wclk", "u_out_buffer1 rclk"};
  localparam string GATE_NAMES [6] = '{"u_solver.u_clock_gate", "u_accumulator.u_gate",
    "u_gatherer.u_fill_gate", "u_gatherer.u_hold_gate", "u_gatherer.u_row_gate", "u_gatherer.u_scan_gate"};

  longint cycles = 0;
  longint reset_cycles = 0;
  longint landed = 0;
  longint reads [MACROS];
  longint writes [MACROS];
  longint either [MACROS];
  longint enabled [6];
  longint macro_edges [10];

  logic [MACROS-1:0] read_now;
  logic [MACROS-1:0] write_now;

  // single-port macros count a cycle with ce as a read unless we is set
  assign write_now = {out_write, out_write, bank_write[1], bank_write[0],
    above_enable[1] && above_write[1], above_enable[0] && above_write[0], field_write};
  assign read_now = {out_read, out_read, bank_read[1], bank_read[0],
    above_enable[1] && !above_write[1], above_enable[0] && !above_write[0], field_read};

  initial begin
    for (int m = 0; m < MACROS; m++) begin
      reads[m] = 0;
      writes[m] = 0;
      either[m] = 0;
    end
    for (int g = 0; g < 6; g++) begin
      enabled[g] = 0;
    end
    for (int c = 0; c < 10; c++) begin
      macro_edges[c] = 0;
    end
  end

  // edges that each gated macro clock pin receives
  for (genvar c = 0; c < 10; c++) begin : edge_counters
    always @(posedge macro_clocks[c]) begin
      macro_edges[c] <= macro_edges[c] + 1;
    end
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    reset_cycles <= reset_cycles + longint'(in_reset);
    landed <= landed + longint'(field_landed);
    for (int m = 0; m < MACROS; m++) begin
      reads[m] <= reads[m] + longint'(read_now[m]);
      writes[m] <= writes[m] + longint'(write_now[m]);
      either[m] <= either[m] + longint'(read_now[m] || write_now[m]);
    end
    for (int g = 0; g < 6; g++) begin
      enabled[g] <= enabled[g] + longint'(gate_enable[g]);
    end
  end

  final begin
    $display("ACCESS cycles %0d reset %0d field_words_landed %0d", cycles, reset_cycles, landed);
    for (int m = 0; m < MACROS; m++) begin
      $display("ACCESS macro %s read %0d write %0d either %0d of %0d", MACRO_NAMES[m], reads[m], writes[m],
        either[m], cycles);
    end
    for (int g = 0; g < 6; g++) begin
      $display("ACCESS gate %s enabled %0d of %0d", GATE_NAMES[g], enabled[g], cycles);
    end
    for (int c = 0; c < 10; c++) begin
      $display("ACCESS macro clock %s edges %0d of %0d", CLOCK_NAMES[c], macro_edges[c], cycles);
    end
  end

endmodule

bind mfr access_count u_access_count (
  .clk          (core_clk),
  .field_write  (fb_wen),
  .field_read   (fb_ren),
  .field_landed (u_gatherer.land_valid),
  .above_enable (ab_ce),
  .above_write  (ab_we),
  .bank_write   (bank_write),
  .bank_read    (bank_read),
  .out_write    (ob_wen),
  .out_read     (ob_ren),
  .in_reset     (core_rst_hs),
  .gate_enable  ({u_gatherer.u_scan_gate.en, u_gatherer.u_row_gate.en, u_gatherer.u_hold_gate.en,
                  u_gatherer.u_fill_gate.en, u_accumulator.u_gate.en, u_solver.u_clock_gate.en}),
  .macro_clocks ({u_out_buffer1.read_clk, u_out_buffer1.write_clk, u_out_buffer0.read_clk, u_out_buffer0.write_clk,
                  u_psum_bank1.macro_clk, u_psum_bank0.macro_clk, u_above_row1.macro_clk, u_above_row0.macro_clk,
                  u_field_buffer.read_clk, u_field_buffer.write_clk})
);
