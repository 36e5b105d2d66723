module fit_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_bits [LEVELS+1];
  logic [WIDTH-1:0] propagate_bits [LEVELS+1];
  logic [WIDTH-1:0] half_sum;

  assign half_sum = a ^ b;
  assign generate_bits[0] = a & b;
  assign propagate_bits[0] = half_sum;

  // kogge-stone prefix tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        assign generate_bits[level+1][i] = generate_bits[level][i] | (propagate_bits[level][i] & generate_bits[level][i-SPAN]);
        assign propagate_bits[level+1][i] = propagate_bits[level][i] & propagate_bits[level][i-SPAN];
      end else begin : g_pass
        assign generate_bits[level+1][i] = generate_bits[level][i];
        assign propagate_bits[level+1][i] = propagate_bits[level][i];
      end
    end
  end

  assign sum = half_sum ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule

// levels FIRST to LAST of the kogge-stone prefix tree, so that an adder can be cut
// between two stages
module fit_prefix #(
  parameter int WIDTH = 32,
  parameter int FIRST = 0,
  parameter int LAST = 5
) (
  input  logic [WIDTH-1:0] generate_in,
  input  logic [WIDTH-1:0] propagate_in,
  output logic [WIDTH-1:0] generate_out,
  output logic [WIDTH-1:0] propagate_out
);

  logic [WIDTH-1:0] generate_bits [FIRST:LAST];
  logic [WIDTH-1:0] propagate_bits [FIRST:LAST];

  assign generate_bits[FIRST] = generate_in;
  assign propagate_bits[FIRST] = propagate_in;

  for (genvar level = FIRST; level < LAST; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        assign generate_bits[level+1][i] = generate_bits[level][i] | (propagate_bits[level][i] & generate_bits[level][i-SPAN]);
        assign propagate_bits[level+1][i] = propagate_bits[level][i] & propagate_bits[level][i-SPAN];
      end else begin : g_pass
        assign generate_bits[level+1][i] = generate_bits[level][i];
        assign propagate_bits[level+1][i] = propagate_bits[level][i];
      end
    end
  end

  assign generate_out = generate_bits[LAST];
  assign propagate_out = propagate_bits[LAST];

endmodule
