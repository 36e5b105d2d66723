module fit_multiplier #(
  parameter int X_WIDTH = 20,
  parameter int DIGITS = 10,
  parameter int TERMS = 1,
  parameter int COPIES = 1,
  parameter int M_COPIES = 1,
  parameter int EXTRA = 0,
  parameter int P_WIDTH = 40,
  parameter int OUT_ROWS = 2
) (
  input  logic [TERMS-1:0][M_COPIES-1:0][X_WIDTH-1:0] multiplicand,
  input  logic [TERMS-1:0][COPIES-1:0][DIGITS-1:0] one,
  input  logic [TERMS-1:0][COPIES-1:0][DIGITS-1:0] two,
  input  logic [TERMS-1:0][COPIES-1:0][DIGITS-1:0] neg,
  input  logic [(EXTRA > 0 ? EXTRA : 1)-1:0][P_WIDTH-1:0] extra,
  output logic [P_WIDTH-1:0] sum,
  output logic [P_WIDTH-1:0] carry,
  output logic [OUT_ROWS-1:0][P_WIDTH-1:0] tree_rows
);

  localparam int ROWS = TERMS * DIGITS + 2 + EXTRA;

  function automatic int rows_after(int levels);
    int count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count = ROWS;
    int levels = 0;
    while (count > OUT_ROWS) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Each row's sign is taken as its complement at the row's top bit, less that bit's weight;
  // the weights of all rows add up to one constant row. This keeps the sign bits off the
  // upper columns of the tree.
  function automatic logic [P_WIDTH-1:0] sign_constant();
    logic [P_WIDTH-1:0] total = '0;
    for (int row = 0; row < TERMS * DIGITS; row++) begin
      if (X_WIDTH + 2 * (row % DIGITS) < P_WIDTH) begin
        total = total - (P_WIDTH'(1) << (X_WIDTH + 2 * (row % DIGITS)));
      end
    end
    return total;
  endfunction

  logic [P_WIDTH-1:0] partial [ROWS];
  logic [P_WIDTH-1:0] correction;

  // booth rows; each copy of a digit drives one slice of its row, and each copy of the
  // multiplicand a group of rows
  for (genvar term = 0; term < TERMS; term++) begin : g_term
    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_row
      localparam int M_COPY = digit * M_COPIES / DIGITS;
      logic [X_WIDTH+1:0] padded;
      logic [X_WIDTH:0] row;
      assign padded = {multiplicand[term][M_COPY][X_WIDTH-1], multiplicand[term][M_COPY], 1'b0};
      for (genvar i = 0; i <= X_WIDTH; i++) begin : g_bit
        localparam int COPY = i * COPIES / (X_WIDTH + 1);
        logic selected;
        if (i < X_WIDTH) begin : g_select
          assign selected = (one[term][COPY][digit] & padded[i+1]) | (two[term][COPY][digit] & padded[i]);
          assign row[i] = selected ^ neg[term][COPY][digit];
        end else begin : g_sign
          // both choices take the sign bit here
          assign selected = (one[term][COPY][digit] | two[term][COPY][digit]) & padded[i];
          assign row[i] = ~(selected ^ neg[term][COPY][digit]);
        end
      end
      assign partial[term*DIGITS+digit] = P_WIDTH'(row) << (2 * digit);
    end
  end

  // the +1 of each negated row; two terms share the row
  if (TERMS == 1) begin : g_correction_one
    always_comb begin
      correction = '0;
      for (int digit = 0; digit < DIGITS; digit++) begin
        correction[2*digit] = neg[0][0][digit];
      end
    end
  end else begin : g_correction_two
    always_comb begin
      correction = '0;
      for (int digit = 0; digit < DIGITS; digit++) begin
        correction[2*digit] = neg[0][0][digit] ^ neg[1][0][digit];
        correction[2*digit+1] = neg[0][0][digit] & neg[1][0][digit];
      end
    end
  end

  assign partial[TERMS*DIGITS] = correction;
  assign partial[TERMS*DIGITS+1] = sign_constant();

  for (genvar row = 0; row < EXTRA; row++) begin : g_extra
    assign partial[TERMS*DIGITS+2+row] = extra[row];
  end

  // 3:2 carry-save levels; each level passes on the rows that fill no group, so a tree
  // cut at OUT_ROWS rows and finished by fit_compressor reduces exactly as a whole one.
  // The levels stay in this module because synthesis keeps the hierarchy, and only here
  // can it fold the constant rows.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    logic [P_WIDTH-1:0] rows [COUNT];
    if (level == 0) begin : g_input
      assign rows = partial;
    end else begin : g_reduce
      localparam int PREVIOUS = rows_after(level - 1);
      localparam int GROUPS = PREVIOUS / 3;
      for (genvar group = 0; group < GROUPS; group++) begin : g_csa
        logic [P_WIDTH-1:0] a;
        logic [P_WIDTH-1:0] b;
        logic [P_WIDTH-1:0] c;
        assign a = g_level[level-1].rows[3*group];
        assign b = g_level[level-1].rows[3*group+1];
        assign c = g_level[level-1].rows[3*group+2];
        assign rows[2*group] = a ^ b ^ c;
        assign rows[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (genvar row = 3 * GROUPS; row < PREVIOUS; row++) begin : g_pass
        assign rows[row-GROUPS] = g_level[level-1].rows[row];
      end
    end
  end

  for (genvar row = 0; row < OUT_ROWS; row++) begin : g_out
    assign tree_rows[row] = g_level[LEVELS].rows[row];
  end

  assign sum = tree_rows[0];
  assign carry = tree_rows[1];

endmodule

module fit_compressor #(
  parameter int ROWS = 4,
  parameter int OUT_ROWS = 2,
  parameter int WIDTH = 40
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows_in,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] rows_out
);

  function automatic int rows_after(int levels);
    int count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count = ROWS;
    int levels = 0;
    while (count > OUT_ROWS) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // the same 3:2 levels as in fit_multiplier
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    logic [WIDTH-1:0] rows [COUNT];
    if (level == 0) begin : g_input
      for (genvar row = 0; row < ROWS; row++) begin : g_row
        assign rows[row] = rows_in[row];
      end
    end else begin : g_reduce
      localparam int PREVIOUS = rows_after(level - 1);
      localparam int GROUPS = PREVIOUS / 3;
      for (genvar group = 0; group < GROUPS; group++) begin : g_csa
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        assign a = g_level[level-1].rows[3*group];
        assign b = g_level[level-1].rows[3*group+1];
        assign c = g_level[level-1].rows[3*group+2];
        assign rows[2*group] = a ^ b ^ c;
        assign rows[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (genvar row = 3 * GROUPS; row < PREVIOUS; row++) begin : g_pass
        assign rows[row-GROUPS] = g_level[level-1].rows[row];
      end
    end
  end

  for (genvar row = 0; row < OUT_ROWS; row++) begin : g_out
    assign rows_out[row] = g_level[LEVELS].rows[row];
  end

endmodule
