module warp_solver
  import mfr_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic [1:0]    bank_filled,
  input  logic [1:0]    bank_size [0:1],
  output logic [1:0]    bank_release,

  output logic          ps_ren,
  output logic          ps_rbank,
  output logic [5:0]    ps_raddr,
  input  psum_word_t    ps_rdata [0:1],

  input  logic          beat_freed,

  output logic          res_valid,
  output fit_result_t   res,
  output logic          idle
);

  // register copies, so that no register drives more than 24 loads
  localparam int BANK_COPIES = 24;
  localparam int WORD_ENABLE_COPIES = 10;
  localparam int X_COPIES = 6;
  localparam int ODD_COPIES = 9;
  localparam int LZ_COPIES = 6;
  localparam int DIVISOR_ENABLE_COPIES = 8;
  localparam int FACTOR_COPIES = 3;
  localparam int DECODE_COPIES = 3;
  localparam int SIGN_COPIES = 4;
  localparam int DIAGONAL_COPIES = 4;
  localparam int SHIFT_COPIES = 6;
  localparam int PARAM_ENABLE_COPIES = 12;
  localparam int OPERAND_COPIES = 2;
  localparam int TRANSLATION_ENABLE_COPIES = 12;
  localparam int MID_COPIES = 2;
  localparam int ROW_COPIES = 2;
  localparam int CONTEXT_ENABLE_COPIES = 8;
  localparam int RESULT_ENABLE_COPIES = 9;

  localparam int CTX_BITS = $bits(cand_ctx_t);
  localparam int WORD_BITS = CTX_BITS + 7 * SUM_W;

  // rows of the carry-save trees at the stage cuts
  localparam int DET_ROWS = 4;
  localparam int CROSS_ROWS = 5;

  // slot phase, one-hot and free-running; three copies for the selects and enables,
  // and one for each group of read-data hold registers
  localparam int PHASE_COPIES = 3 + WORD_ENABLE_COPIES;

  logic [PHASE_COPIES-1:0][3:0] slot_phase;

  for (genvar copy = 0; copy < PHASE_COPIES; copy++) begin : g_slot_phase
    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        slot_phase[copy] <= 4'b0001;
      end else begin
        slot_phase[copy] <= {slot_phase[copy][2:0], slot_phase[copy][3]};
      end
    end
  end

  // bank reads in Z order, at phase 0
  logic read_bank;
  logic [5:0] read_index;
  logic [5:0] last_index;
  logic [5:0] address;
  logic read_last;
  logic read_bank_inverse;
  logic read_valid;
  logic [7:0] credit;
  logic [8:0] credit_next;
  logic issue;

  always_comb begin
    case (bank_size[read_bank])
      2'd0: begin
        last_index = 6'd63;
        address = {read_index[5], read_index[3], read_index[1], read_index[4], read_index[2], read_index[0]};
      end
      2'd1: begin
        last_index = 6'd15;
        address = {2'b00, read_index[3], read_index[1], read_index[2], read_index[0]};
      end
      2'd2: begin
        last_index = 6'd3;
        address = {4'b0000, read_index[1], read_index[0]};
      end
      default: begin
        last_index = 6'd0;
        address = 6'd0;
      end
    endcase
  end

  assign issue = slot_phase[0][3] & bank_filled[read_bank] & (credit >= 8'd2);

  // the packer never frees more beats than were issued; the bound keeps a free-running
  // beat_freed from wrapping the counter
  assign credit_next = 9'(credit) - (issue ? 9'd2 : 9'd0) + 9'(beat_freed);

  always_ff @(posedge clk) begin
    if (rst) begin
      ps_ren <= 1'b0;
      ps_rbank <= 1'b0;
      ps_raddr <= '0;
      read_last <= 1'b0;
      read_bank <= 1'b0;
      read_index <= '0;
      read_valid <= 1'b0;
      credit <= 8'd128;
      bank_release <= 2'b00;
    end else begin
      ps_ren <= issue;
      read_valid <= ps_ren;
      if (issue) begin
        ps_rbank <= read_bank;
        ps_raddr <= address;
        read_last <= (read_index == last_index);
        if (read_index == last_index) begin
          read_index <= '0;
          read_bank <= ~read_bank;
        end else begin
          read_index <= read_index + 6'd1;
        end
      end
      credit <= (credit_next > 9'd128) ? 8'd128 : credit_next[7:0];
      bank_release <= {ps_ren & read_last & ps_rbank, ps_ren & read_last & ~ps_rbank};
    end
  end

  // a second copy of ps_rbank for the read-data select, stored inverted, so that
  // synthesis cannot merge it with ps_rbank after the mapping of the enable has dropped
  // its keep attribute
  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      read_bank_inverse <= 1'b1;
    end else if (issue) begin
      read_bank_inverse <= ~read_bank;
    end
  end

  // copies of the read bank for the read-data select; ps_rbank holds from the issue
  // edge to the next issue, so each copy is right in the cycle after the bank read
  (* keep *) logic [BANK_COPIES-1:0] read_bank_copy;

  for (genvar copy = 0; copy < BANK_COPIES; copy++) begin : g_bank
    (* keep *) always_ff @(posedge clk) begin
      read_bank_copy[copy] <= (copy % 2 == 0) ? ps_rbank : ~read_bank_inverse;
    end
  end

  // candidates in flight
  logic stage01_valid;
  logic stage02_valid;
  logic stage03_valid;
  logic stage04_valid;
  logic stage05_valid;
  logic stage06_valid;
  logic stage07_valid;
  logic stage08_valid;
  logic stage09_valid;
  logic stage10_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage01_valid <= 1'b0;
      stage02_valid <= 1'b0;
      stage03_valid <= 1'b0;
      stage04_valid <= 1'b0;
      stage05_valid <= 1'b0;
      stage06_valid <= 1'b0;
      stage07_valid <= 1'b0;
      stage08_valid <= 1'b0;
      stage09_valid <= 1'b0;
      stage10_valid <= 1'b0;
    end else begin
      stage01_valid <= read_valid;
      stage02_valid <= stage01_valid;
      stage03_valid <= stage02_valid;
      stage04_valid <= stage03_valid;
      stage05_valid <= stage04_valid;
      stage06_valid <= stage05_valid;
      stage07_valid <= stage06_valid;
      stage08_valid <= stage07_valid;
      stage09_valid <= stage08_valid;
      stage10_valid <= stage09_valid;
    end
  end

  logic busy;

  assign busy = ps_ren | read_valid | stage01_valid | stage02_valid | stage03_valid | stage04_valid
              | stage05_valid | stage06_valid | stage07_valid | stage08_valid | stage09_valid;

  assign idle = ~busy & ~stage10_valid;
  assign res_valid = stage10_valid;

  // the datapath clock runs from the bank read to the result edge, and in reset
  logic gclk;

  clock_gate u_clock_gate (
    .clk(clk),
    .en(busy | rst),
    .test_en(scan_en),
    .gclk(gclk)
  );

  // Every datapath register below is loaded at a fixed edge of the slot, counted from
  // the bank read (stage NN at edge NN). Hold registers keep a value for the four cycles
  // of a slot; their enables and the operand selects are copies of the slot phase,
  // loaded one edge ahead.

  // stage 01: read data, held for the four numerator phases; determinant rows
  logic [255:0] bank_word [2];
  logic [255:0] read_word;
  psum_word_t word;

  assign bank_word[0] = ps_rdata[0];
  assign bank_word[1] = ps_rdata[1];

  for (genvar i = 0; i < 256; i++) begin : g_read_mux
    assign read_word[i] = read_bank_copy[i * BANK_COPIES / 256] ? bank_word[1][i] : bank_word[0][i];
  end

  assign word = psum_word_t'(read_word);

  // the hold enable is phase 1 of the slot, the cycle after the bank read
  logic [WORD_BITS-1:0] stage01_word;
  psum_word_t held;

  for (genvar i = 0; i < WORD_BITS; i++) begin : g_word
    always_ff @(posedge gclk) begin
      if (slot_phase[3 + i * WORD_ENABLE_COPIES / WORD_BITS][1]) begin
        stage01_word[i] <= read_word[i];
      end
    end
  end

  assign held = psum_word_t'({{(256 - WORD_BITS){1'b0}}, stage01_word});

  // determinant A00 A11 - A01 A01, cut after five carry-save levels
  logic [9:0] a11_one;
  logic [9:0] a11_two;
  logic [9:0] a11_neg;
  logic [9:0] a01_one;
  logic [9:0] a01_two;
  logic [9:0] a01_neg;

  fit_booth_encoder #(
    .WIDTH(20)
  ) u_a11_digits (
    .multiplier(word.a11),
    .one(a11_one),
    .two(a11_two),
    .neg(a11_neg)
  );

  fit_booth_encoder #(
    .WIDTH(20),
    .NEGATE(1'b1)
  ) u_a01_digits (
    .multiplier(word.a01),
    .one(a01_one),
    .two(a01_two),
    .neg(a01_neg)
  );

  logic [DET_ROWS-1:0][39:0] det_rows;

  fit_multiplier #(
    .X_WIDTH(20),
    .DIGITS(10),
    .TERMS(2),
    .COPIES(1),
    .M_COPIES(1),
    .EXTRA(0),
    .P_WIDTH(40),
    .OUT_ROWS(DET_ROWS)
  ) u_det_product (
    .multiplicand({word.a01, word.a00}),
    .one({a01_one, a11_one}),
    .two({a01_two, a11_two}),
    .neg({a01_neg, a11_neg}),
    .extra('0),
    .sum(),
    .carry(),
    .tree_rows(det_rows)
  );

  logic [DET_ROWS-1:0][39:0] stage01_det_rows;

  always_ff @(posedge gclk) begin
    stage01_det_rows <= det_rows;
  end

  // numerator operand selects for P2 to P5, in cycles 2 to 5 of the slot
  (* keep *) logic [ODD_COPIES-1:0] stage01_select_odd;
  (* keep *) logic [X_COPIES-1:0] stage01_select_x;

  for (genvar copy = 0; copy < ODD_COPIES; copy++) begin : g_select_odd
    (* keep *) always_ff @(posedge gclk) begin
      stage01_select_odd[copy] <= slot_phase[0][0] | slot_phase[0][2];
    end
  end

  for (genvar copy = 0; copy < X_COPIES; copy++) begin : g_select_x
    (* keep *) always_ff @(posedge gclk) begin
      stage01_select_x[copy] <= slot_phase[0][1] | slot_phase[0][2];
    end
  end

  // stage 02: determinant and its leading zeros; numerator rows, one term a phase
  logic [1:0][39:0] det_pair;
  logic [39:0] det;
  logic [5:0] det_lz;

  fit_compressor #(
    .ROWS(DET_ROWS),
    .OUT_ROWS(2),
    .WIDTH(40)
  ) u_det_tree (
    .rows_in(stage01_det_rows),
    .rows_out(det_pair)
  );

  fit_adder #(
    .WIDTH(40)
  ) u_det_adder (
    .a(det_pair[0]),
    .b(det_pair[1]),
    .sum(det)
  );

  // A00 A11 < 2^38, so the leading one is at bit 37 or below; a one below bit 1 makes
  // Det of 0 and 1 both count 37, as the divisor needs
  logic [63:0] lz_bits;
  logic [63:0] lz_found [7];
  logic [5:0] lz_count [7][64];

  assign lz_bits = {det[37:1], 1'b1, 26'b0};

  for (genvar i = 0; i < 64; i++) begin : g_lz_bit
    assign lz_found[0][i] = lz_bits[i];
    assign lz_count[0][i] = '0;
  end

  for (genvar level = 1; level <= 6; level++) begin : g_lz_level
    for (genvar group = 0; group < (64 >> level); group++) begin : g_group
      assign lz_found[level][group] = lz_found[level-1][2*group+1] | lz_found[level-1][2*group];
      assign lz_count[level][group] = lz_found[level-1][2*group+1] ? lz_count[level-1][2*group+1]
                                    : (6'(1) << (level - 1)) | lz_count[level-1][2*group];
    end
  end

  assign det_lz = lz_count[6][0];

  logic [37:0] stage02_det;
  logic [LZ_COPIES-1:0][5:0] stage02_det_lz;
  logic stage02_det_zero;

  always_ff @(posedge gclk) begin
    stage02_det <= det[37:0];
    stage02_det_zero <= (det == '0);
  end

  for (genvar copy = 0; copy < LZ_COPIES; copy++) begin : g_lz
    (* keep *) always_ff @(posedge gclk) begin
      stage02_det_lz[copy] <= det_lz;
    end
  end

  // P2 = A11 Bx0 - A01 Bx1, P3 = A00 Bx1 - A01 Bx0, P4 = A11 By0 - A01 By1, P5 = A00 By1 - A01 By0
  logic [19:0] first_b;
  logic [19:0] second_b;
  logic [19:0] cross_b1;
  logic [19:0] cross_b2;
  logic [19:0] cross_a;
  logic [9:0] b1_one;
  logic [9:0] b1_two;
  logic [9:0] b1_neg;
  logic [9:0] b2_one;
  logic [9:0] b2_two;
  logic [9:0] b2_neg;

  for (genvar i = 0; i < 20; i++) begin : g_cross_select
    localparam int THIRD = i * 3 / 20;
    assign first_b[i] = stage01_select_x[THIRD] ? held.bx0[i] : held.by0[i];
    assign second_b[i] = stage01_select_x[3 + THIRD] ? held.bx1[i] : held.by1[i];
    assign cross_b1[i] = stage01_select_odd[THIRD] ? second_b[i] : first_b[i];
    assign cross_b2[i] = stage01_select_odd[3 + THIRD] ? first_b[i] : second_b[i];
    assign cross_a[i] = stage01_select_odd[6 + THIRD] ? held.a00[i] : held.a11[i];
  end

  fit_booth_encoder #(
    .WIDTH(20)
  ) u_b1_digits (
    .multiplier(cross_b1),
    .one(b1_one),
    .two(b1_two),
    .neg(b1_neg)
  );

  fit_booth_encoder #(
    .WIDTH(20),
    .NEGATE(1'b1)
  ) u_b2_digits (
    .multiplier(cross_b2),
    .one(b2_one),
    .two(b2_two),
    .neg(b2_neg)
  );

  logic [CROSS_ROWS-1:0][39:0] cross_rows;

  fit_multiplier #(
    .X_WIDTH(20),
    .DIGITS(10),
    .TERMS(2),
    .COPIES(1),
    .M_COPIES(1),
    .EXTRA(0),
    .P_WIDTH(40),
    .OUT_ROWS(CROSS_ROWS)
  ) u_cross_product (
    .multiplicand({held.a01, cross_a}),
    .one({b2_one, b1_one}),
    .two({b2_two, b1_two}),
    .neg({b2_neg, b1_neg}),
    .extra('0),
    .sum(),
    .carry(),
    .tree_rows(cross_rows)
  );

  logic [CROSS_ROWS-1:0][39:0] stage02_cross_rows;

  always_ff @(posedge gclk) begin
    stage02_cross_rows <= cross_rows;
  end

  // stage 03: divisor table; numerators
  (* keep *) logic [DIVISOR_ENABLE_COPIES-1:0] stage02_enable_divisor;

  for (genvar copy = 0; copy < DIVISOR_ENABLE_COPIES; copy++) begin : g_enable_divisor
    (* keep *) always_ff @(posedge gclk) begin
      stage02_enable_divisor[copy] <= slot_phase[0][2];
    end
  end

  // the nine bits below the leading one give Round2(e, n - 8), or e << (8 - n) for n <= 8
  logic [37:0] normalized [7];
  logic [8:0] divisor_index;
  logic [14:0] divisor;
  logic [5:0] shift;

  assign normalized[0] = stage02_det;

  for (genvar level = 0; level < 6; level++) begin : g_normalize
    for (genvar i = 0; i < 38; i++) begin : g_bit
      localparam int COPY = i * (LZ_COPIES - 1) / 38;
      if (i >= (1 << level)) begin : g_shift
        assign normalized[level+1][i] = stage02_det_lz[COPY][level] ? normalized[level][i-(1<<level)] : normalized[level][i];
      end else begin : g_fill
        assign normalized[level+1][i] = ~stage02_det_lz[COPY][level] & normalized[level][i];
      end
    end
  end

  assign divisor_index = {1'b0, normalized[6][36:29]} + 9'(normalized[6][28]);

  div_lut u_div_lut (
    .index(divisor_index),
    .value(divisor)
  );

  // divShift = n - 2 with n = 37 - lz
  assign shift = 6'd35 - stage02_det_lz[LZ_COPIES-1];

  logic [FACTOR_COPIES-1:0][14:0] stage03_divisor;
  logic [DECODE_COPIES:0][5:0] stage03_shift;
  logic stage03_ls_valid;

  for (genvar copy = 0; copy < FACTOR_COPIES; copy++) begin : g_divisor
    (* keep *) always_ff @(posedge gclk) begin
      if (stage02_enable_divisor[copy]) begin
        stage03_divisor[copy] <= divisor;
      end
    end
  end

  for (genvar copy = 0; copy <= DECODE_COPIES; copy++) begin : g_shift_hold
    (* keep *) always_ff @(posedge gclk) begin
      if (stage02_enable_divisor[FACTOR_COPIES + copy]) begin
        stage03_shift[copy] <= shift;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (stage02_enable_divisor[DIVISOR_ENABLE_COPIES-1]) begin
      stage03_ls_valid <= ~stage02_det_zero;
    end
  end

  logic [1:0][39:0] cross_pair;
  logic [39:0] numerator;

  fit_compressor #(
    .ROWS(CROSS_ROWS),
    .OUT_ROWS(2),
    .WIDTH(40)
  ) u_cross_tree (
    .rows_in(stage02_cross_rows),
    .rows_out(cross_pair)
  );

  fit_adder #(
    .WIDTH(40)
  ) u_cross_adder (
    .a(cross_pair[0]),
    .b(cross_pair[1]),
    .sum(numerator)
  );

  logic [0:0][39:0] stage03_numerator;
  logic [SIGN_COPIES-1:0] stage03_numerator_negative;

  (* keep *) always_ff @(posedge gclk) begin
    stage03_numerator[0] <= numerator;
  end

  for (genvar copy = 0; copy < SIGN_COPIES; copy++) begin : g_numerator_sign
    (* keep *) always_ff @(posedge gclk) begin
      stage03_numerator_negative[copy] <= numerator[39];
    end
  end

  // stage 04: numerator times divFactor, plus one row with the Round2Signed constant
  // 2^(s-1) - [x < 0] and, for P2 and P5, -2^(s+16), so that the result is an offset
  // from 2^16 like P3 and P4; the final adder's first three prefix levels
  (* keep *) logic [DIAGONAL_COPIES-1:0] stage03_select_diagonal;

  for (genvar copy = 0; copy < DIAGONAL_COPIES; copy++) begin : g_select_diagonal
    (* keep *) always_ff @(posedge gclk) begin
      stage03_select_diagonal[copy] <= slot_phase[2][2] | slot_phase[2][3];
    end
  end

  logic [0:0][FACTOR_COPIES-1:0][7:0] factor_one;
  logic [0:0][FACTOR_COPIES-1:0][7:0] factor_two;
  logic [0:0][FACTOR_COPIES-1:0][7:0] factor_neg;

  for (genvar copy = 0; copy < FACTOR_COPIES; copy++) begin : g_factor_digits
    fit_booth_encoder #(
      .WIDTH(16)
    ) u_factor_digits (
      .multiplier({1'b0, stage03_divisor[copy]}),
      .one(factor_one[0][copy]),
      .two(factor_two[0][copy]),
      .neg(factor_neg[0][copy])
    );
  end

  logic [0:0][54:0] param_extra;
  logic [54:0] param_sum;
  logic [54:0] param_carry;

  always_comb begin
    param_extra = '0;
    for (int i = 0; i < 55; i++) begin
      logic [5:0] s;
      s = stage03_shift[i * DECODE_COPIES / 55];
      if (7'(i) + 7'd1 == 7'(s)) begin
        param_extra[0][i] = ~stage03_numerator_negative[i * SIGN_COPIES / 55];
      end else if (7'(i) + 7'd1 < 7'(s)) begin
        param_extra[0][i] = stage03_numerator_negative[i * SIGN_COPIES / 55];
      end else if (7'(i) >= 7'(s) + 7'd16) begin
        param_extra[0][i] = stage03_select_diagonal[i * DIAGONAL_COPIES / 55];
      end
    end
  end

  fit_multiplier #(
    .X_WIDTH(40),
    .DIGITS(8),
    .TERMS(1),
    .COPIES(FACTOR_COPIES),
    .EXTRA(1),
    .P_WIDTH(55)
  ) u_param_product (
    .multiplicand(stage03_numerator),
    .one(factor_one),
    .two(factor_two),
    .neg(factor_neg),
    .extra(param_extra),
    .sum(param_sum),
    .carry(param_carry),
    .tree_rows()
  );

  logic [54:0] param_generate;
  logic [54:0] param_propagate;

  fit_prefix #(
    .WIDTH(55),
    .FIRST(0),
    .LAST(3)
  ) u_param_prefix_first (
    .generate_in(param_sum & param_carry),
    .propagate_in(param_sum ^ param_carry),
    .generate_out(param_generate),
    .propagate_out(param_propagate)
  );

  logic [54:0] stage04_param_half;
  logic [54:0] stage04_param_generate;
  logic [54:0] stage04_param_propagate;

  always_ff @(posedge gclk) begin
    stage04_param_half <= param_sum ^ param_carry;
    stage04_param_generate <= param_generate;
    stage04_param_propagate <= param_propagate;
  end

  (* keep *) logic [PARAM_ENABLE_COPIES-1:0] stage03_enable_param;

  for (genvar copy = 0; copy < PARAM_ENABLE_COPIES; copy++) begin : g_enable_param
    (* keep *) always_ff @(posedge gclk) begin
      stage03_enable_param[copy] <= slot_phase[1][3];
    end
  end

  logic [SHIFT_COPIES-1:0][5:0] stage04_shift;
  logic stage04_ls_valid;
  cand_ctx_t stage04_ctx;

  for (genvar copy = 0; copy < SHIFT_COPIES; copy++) begin : g_shift
    (* keep *) always_ff @(posedge gclk) begin
      if (stage03_enable_param[copy * 3 / SHIFT_COPIES]) begin
        stage04_shift[copy] <= stage03_shift[DECODE_COPIES];
      end
    end
  end

  for (genvar i = 0; i < CTX_BITS; i++) begin : g_context_04
    always_ff @(posedge gclk) begin
      if (stage03_enable_param[4 + i * (PARAM_ENABLE_COPIES - 4) / CTX_BITS]) begin
        stage04_ctx[i] <= held.ctx[i];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (stage03_enable_param[3]) begin
      stage04_ls_valid <= stage03_ls_valid;
    end
  end

  // stage 05: product, shift by divShift and clamp to -8191 .. 8191; zero, the identity,
  // when Det = 0
  logic [54:0] product_generate;
  logic [54:0] product;
  logic [54:0] shifted [7];
  logic in_range;
  logic signed [13:0] term;

  fit_prefix #(
    .WIDTH(55),
    .FIRST(3),
    .LAST(6)
  ) u_param_prefix_rest (
    .generate_in(stage04_param_generate),
    .propagate_in(stage04_param_propagate),
    .generate_out(product_generate),
    .propagate_out()
  );

  assign product = stage04_param_half ^ {product_generate[53:0], 1'b0};

  assign shifted[0] = product;

  for (genvar level = 0; level < 6; level++) begin : g_round_shift
    for (genvar i = 0; i < 55; i++) begin : g_bit
      localparam int COPY = i * SHIFT_COPIES / 55;
      if (i + (1 << level) < 55) begin : g_shift
        assign shifted[level+1][i] = stage04_shift[COPY][level] ? shifted[level][i+(1<<level)] : shifted[level][i];
      end else begin : g_sign
        assign shifted[level+1][i] = stage04_shift[COPY][level] ? shifted[level][54] : shifted[level][i];
      end
    end
  end

  assign in_range = (shifted[6][54:13] == '0) | (shifted[6][54:13] == '1);

  always_comb begin
    if (!in_range) begin
      term = shifted[6][54] ? -14'sd8191 : 14'sd8191;
    end else if (shifted[6][13:0] == 14'h2000) begin
      term = -14'sd8191;
    end else begin
      term = shifted[6][13:0];
    end
    if (!stage04_ls_valid) begin
      term = '0;
    end
  end

  // copies for the translation, the result holds and the shear unit
  logic signed [13:0] stage05_param;
  logic [OPERAND_COPIES-1:0][13:0] stage05_translation_param;
  logic [2:0][13:0] stage05_shear_param;
  logic [1:0] stage05_shear_negative;

  (* keep *) always_ff @(posedge gclk) begin
    stage05_param <= term;
  end

  for (genvar copy = 0; copy < OPERAND_COPIES; copy++) begin : g_translation_param
    (* keep *) always_ff @(posedge gclk) begin
      stage05_translation_param[copy] <= term;
    end
  end

  for (genvar copy = 0; copy < 3; copy++) begin : g_shear_param
    (* keep *) always_ff @(posedge gclk) begin
      stage05_shear_param[copy] <= term;
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_shear_negative
    (* keep *) always_ff @(posedge gclk) begin
      stage05_shear_negative[copy] <= term[13];
    end
  end

  // stage 06: translation operands, midX = 8 col8 + S/2 - 1 and midY = 8 row8 + S/2 - 1
  (* keep *) logic [TRANSLATION_ENABLE_COPIES-1:0] stage05_enable_translation;
  (* keep *) logic [ROW_COPIES-1:0] stage06_select_row;

  for (genvar copy = 0; copy < TRANSLATION_ENABLE_COPIES; copy++) begin : g_enable_translation
    (* keep *) always_ff @(posedge gclk) begin
      stage05_enable_translation[copy] <= slot_phase[0][1];
    end
  end

  // vx in cycle 7 of the slot takes mv_col, vy in cycle 9 mv_row
  for (genvar copy = 0; copy < ROW_COPIES; copy++) begin : g_select_row
    (* keep *) always_ff @(posedge gclk) begin
      stage06_select_row[copy] <= slot_phase[0][0];
    end
  end

  logic [12:0] half_size;
  logic [15:0] mid_x;
  logic [15:0] mid_y;
  logic [7:0] mid_x_one;
  logic [7:0] mid_x_two;
  logic [7:0] mid_x_neg;
  logic [7:0] mid_y_one;
  logic [7:0] mid_y_two;
  logic [7:0] mid_y_neg;

  assign half_size = (13'd4 << stage04_ctx.size) - 13'd1;
  assign mid_x = {4'b0000, stage04_ctx.col8, 3'b000} + 16'(half_size);
  assign mid_y = {3'b000, stage04_ctx.row8, 3'b000} + 16'(half_size);

  fit_booth_encoder #(
    .WIDTH(16),
    .NEGATE(1'b1)
  ) u_mid_x_digits (
    .multiplier(mid_x),
    .one(mid_x_one),
    .two(mid_x_two),
    .neg(mid_x_neg)
  );

  fit_booth_encoder #(
    .WIDTH(16),
    .NEGATE(1'b1)
  ) u_mid_y_digits (
    .multiplier(mid_y),
    .one(mid_y_one),
    .two(mid_y_two),
    .neg(mid_y_neg)
  );

  logic signed [13:0] stage06_line;
  logic [OPERAND_COPIES-1:0][13:0] stage06_translation_line;
  logic [1:0][MID_COPIES-1:0][7:0] stage06_mid_one;
  logic [1:0][MID_COPIES-1:0][7:0] stage06_mid_two;
  logic [1:0][MID_COPIES-1:0][7:0] stage06_mid_neg;
  logic signed [14:0] stage06_mv_col;
  logic signed [14:0] stage06_mv_row;

  (* keep *) always_ff @(posedge gclk) begin
    stage06_line <= stage05_param;
  end

  for (genvar copy = 0; copy < OPERAND_COPIES; copy++) begin : g_translation_line
    (* keep *) always_ff @(posedge gclk) begin
      stage06_translation_line[copy] <= stage05_param;
    end
  end

  for (genvar copy = 0; copy < MID_COPIES; copy++) begin : g_mid
    (* keep *) always_ff @(posedge gclk) begin
      if (stage05_enable_translation[4 * copy]) begin
        stage06_mid_one[0][copy] <= mid_x_one;
        stage06_mid_two[0][copy][3:0] <= mid_x_two[3:0];
      end
      if (stage05_enable_translation[4 * copy + 1]) begin
        stage06_mid_two[0][copy][7:4] <= mid_x_two[7:4];
        stage06_mid_neg[0][copy] <= mid_x_neg;
      end
      if (stage05_enable_translation[4 * copy + 2]) begin
        stage06_mid_one[1][copy] <= mid_y_one;
        stage06_mid_two[1][copy][3:0] <= mid_y_two[3:0];
      end
      if (stage05_enable_translation[4 * copy + 3]) begin
        stage06_mid_two[1][copy][7:4] <= mid_y_two[7:4];
        stage06_mid_neg[1][copy] <= mid_y_neg;
      end
    end
  end

  for (genvar i = 0; i < 15; i++) begin : g_mv
    always_ff @(posedge gclk) begin
      if (stage05_enable_translation[4 * MID_COPIES + i * (TRANSLATION_ENABLE_COPIES - 4 * MID_COPIES) / 15]) begin
        stage06_mv_col[i] <= stage04_ctx.mv_col[i];
        stage06_mv_row[i] <= stage04_ctx.mv_row[i];
      end
    end
  end

  // stage 07: vx = mv_col 2^13 - midX (P2 - 2^16) - midY P3, then vy from P4 and P5
  logic [0:0][29:0] translation_extra;
  logic [29:0] translation_sum;
  logic [29:0] translation_carry;
  logic [29:0] translation;
  logic [14:0] mv;

  for (genvar i = 0; i < 15; i++) begin : g_mv_select
    assign mv[i] = stage06_select_row[i * ROW_COPIES / 15] ? stage06_mv_row[i] : stage06_mv_col[i];
  end

  assign translation_extra[0] = {{2{mv[14]}}, mv, 13'b0};

  fit_multiplier #(
    .X_WIDTH(14),
    .DIGITS(8),
    .TERMS(2),
    .COPIES(MID_COPIES),
    .M_COPIES(OPERAND_COPIES),
    .EXTRA(1),
    .P_WIDTH(30)
  ) u_translation_product (
    .multiplicand({stage05_translation_param, stage06_translation_line}),
    .one(stage06_mid_one),
    .two(stage06_mid_two),
    .neg(stage06_mid_neg),
    .extra(translation_extra),
    .sum(translation_sum),
    .carry(translation_carry),
    .tree_rows()
  );

  fit_adder #(
    .WIDTH(30)
  ) u_translation_adder (
    .a(translation_sum),
    .b(translation_carry),
    .sum(translation)
  );

  logic [29:0] stage07_translation;
  logic signed [13:0] stage07_line;

  always_ff @(posedge gclk) begin
    stage07_translation <= translation;
    stage07_line <= stage06_line;
  end

  // stage 08: clamp of the translation to 24 bits
  logic signed [23:0] translation_clamped;

  always_comb begin
    if ((stage07_translation[29:23] == '0) || (stage07_translation[29:23] == '1)) begin
      translation_clamped = stage07_translation[23:0];
    end else begin
      translation_clamped = stage07_translation[29] ? 24'sh800000 : 24'sh7fffff;
    end
  end

  (* keep *) logic [CONTEXT_ENABLE_COPIES-1:0] stage07_enable_context;

  for (genvar copy = 0; copy < CONTEXT_ENABLE_COPIES; copy++) begin : g_enable_context
    (* keep *) always_ff @(posedge gclk) begin
      stage07_enable_context[copy] <= slot_phase[2][3];
    end
  end

  logic signed [23:0] stage08_translation;
  logic signed [13:0] stage08_line;
  cand_ctx_t stage08_ctx;
  logic stage08_ls_valid;

  always_ff @(posedge gclk) begin
    stage08_translation <= translation_clamped;
    stage08_line <= stage07_line;
  end

  for (genvar i = 0; i < CTX_BITS; i++) begin : g_context_08
    always_ff @(posedge gclk) begin
      if (stage07_enable_context[i * CONTEXT_ENABLE_COPIES / CTX_BITS]) begin
        stage08_ctx[i] <= stage04_ctx[i];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (stage07_enable_context[CONTEXT_ENABLE_COPIES-1]) begin
      stage08_ls_valid <= stage04_ls_valid;
    end
  end

  // stage 09: P0 and the four affine terms, held for the result
  (* keep *) logic [RESULT_ENABLE_COPIES-1:0] stage08_enable_result;

  for (genvar copy = 0; copy < RESULT_ENABLE_COPIES; copy++) begin : g_enable_result
    (* keep *) always_ff @(posedge gclk) begin
      stage08_enable_result[copy] <= slot_phase[0][0];
    end
  end

  logic signed [23:0] stage09_p0;
  logic signed [13:0] stage09_p2;
  logic signed [13:0] stage09_p3;
  logic signed [13:0] stage09_p4;
  logic signed [13:0] stage09_p5;

  for (genvar i = 0; i < 24; i++) begin : g_p0
    always_ff @(posedge gclk) begin
      if (stage08_enable_result[i * 3 / 24]) begin
        stage09_p0[i] <= stage08_translation[i];
      end
    end
  end

  for (genvar i = 0; i < 14; i++) begin : g_terms
    always_ff @(posedge gclk) begin
      if (stage08_enable_result[3 + i * 3 / 14]) begin
        stage09_p2[i] <= stage08_line[i];
        stage09_p3[i] <= stage07_line[i];
      end
      if (stage08_enable_result[6 + i * 3 / 14]) begin
        stage09_p4[i] <= stage06_line[i];
        stage09_p5[i] <= stage05_param[i];
      end
    end
  end

  // shear parameters, stages 06 to 10
  logic signed [15:0] shear_alpha;
  logic signed [15:0] shear_beta;
  logic signed [15:0] shear_gamma;
  logic signed [15:0] shear_delta;
  logic shear_valid;
  logic warp_valid;

  shear_unit u_shear (
    .clk(gclk),
    .slot_phase(slot_phase[2]),
    .param(stage05_shear_param),
    .param_negative(stage05_shear_negative),
    .warp_candidate((stage08_ctx.code >= 4'd4) & stage08_ls_valid),
    .alpha(shear_alpha),
    .beta(shear_beta),
    .gamma(shear_gamma),
    .delta(shear_delta),
    .shear_valid(shear_valid),
    .warp_valid(warp_valid)
  );

  // result, in the cycle after stage 10: each field comes straight from the register
  // that holds it, and P1 is the translation of that cycle
  always_comb begin
    res.ctx = stage08_ctx;
    res.warp_valid = warp_valid;
    res.shear_valid = shear_valid;
    res.ls_valid = stage08_ls_valid;
    res.delta = shear_delta;
    res.gamma = shear_gamma;
    res.beta = shear_beta;
    res.alpha = shear_alpha;
    res.p5 = {~stage09_p5[13], {2{stage09_p5[13]}}, stage09_p5};
    res.p4 = stage09_p4;
    res.p3 = stage09_p3;
    res.p2 = {~stage09_p2[13], {2{stage09_p2[13]}}, stage09_p2};
    res.p1 = stage08_translation;
    res.p0 = stage09_p0;
  end

endmodule
