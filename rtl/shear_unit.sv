module shear_unit (
  input  logic               clk,
  input  logic [3:0]         slot_phase,
  input  logic [2:0][13:0]   param,
  input  logic [1:0]         param_negative,
  input  logic               warp_candidate,
  output logic signed [15:0] alpha,
  output logic signed [15:0] beta,
  output logic signed [15:0] gamma,
  output logic signed [15:0] delta,
  output logic               shear_valid,
  output logic               warp_valid
);

  // param carries P2 - 2^16, P3, P4 and P5 - 2^16 in consecutive cycles, the first of
  // them while slot_phase[2] is set; its three copies and param_negative, two copies of
  // the sign, only split the load. warp_candidate (single reference and ls_valid) is read
  // four cycles after P2, when the results are registered.

  // copies of the divisor digits: one for the gamma row, two slices of the delta row
  localparam int FACTOR_COPIES = 3;
  localparam int EXPONENT_COPIES = 8;
  localparam int P2_ENABLE_COPIES = 11;
  localparam int P3_ENABLE_COPIES = 4;
  localparam int NEGATIVE_COPIES = 2;

  // Round2Signed(x, 6) of the setup shear process
  function automatic logic signed [8:0] reduce(input logic signed [15:0] value);
    logic signed [9:0] high;
    logic round_up;
    high = 10'(value >>> 6);
    round_up = value[5] & (~value[15] | (value[4:0] != '0));
    return 9'(high + 10'(round_up));
  endfunction

  function automatic logic [8:0] magnitude(input logic signed [8:0] value);
    return value[8] ? 9'(-value) : 9'(value);
  endfunction

  // hold enables, loaded one edge ahead of the edge that they enable
  (* keep *) logic [P2_ENABLE_COPIES-1:0] stage05_enable_p2;
  (* keep *) logic [P3_ENABLE_COPIES-1:0] stage06_enable_p3;

  for (genvar copy = 0; copy < P2_ENABLE_COPIES; copy++) begin : g_enable_p2
    (* keep *) always_ff @(posedge clk) begin
      stage05_enable_p2[copy] <= slot_phase[1];
    end
  end

  for (genvar copy = 0; copy < P3_ENABLE_COPIES; copy++) begin : g_enable_p3
    (* keep *) always_ff @(posedge clk) begin
      stage06_enable_p3[copy] <= slot_phase[2];
    end
  end

  // stage 06: divisor of P2, and alpha
  logic signed [13:0] p2;
  logic p2_high;
  logic [15:0] index_high;
  logic [15:0] index_low;
  logic [8:0] index;
  logic [14:0] factor;
  logic [7:0] factor_one;
  logic [7:0] factor_two;
  logic [7:0] factor_neg;

  assign p2 = param[0];
  assign p2_high = ~param_negative[1];

  // P2 >= 2^16 has FloorLog2 16 and Round2 by 8, P2 < 2^16 has 15 and Round2 by 7
  assign index_high = 16'(p2) + 16'd128;
  assign index_low = 16'(p2) + 16'd32832;
  assign index = p2_high ? 9'(index_high >> 8) : 9'(index_low >> 7);

  div_lut u_div_lut (
    .index(index),
    .value(factor)
  );

  fit_booth_encoder #(
    .WIDTH(16)
  ) u_factor_digits (
    .multiplier({1'b0, factor}),
    .one(factor_one),
    .two(factor_two),
    .neg(factor_neg)
  );

  logic [FACTOR_COPIES-1:0][7:0] stage06_factor_one;
  logic [FACTOR_COPIES-1:0][7:0] stage06_factor_two;
  logic [FACTOR_COPIES-1:0][7:0] stage06_factor_neg;
  logic [EXPONENT_COPIES-1:0] stage06_p2_high;
  logic signed [8:0] stage06_alpha;

  for (genvar copy = 0; copy < FACTOR_COPIES; copy++) begin : g_factor
    (* keep *) always_ff @(posedge clk) begin
      if (stage05_enable_p2[3 * copy]) begin
        stage06_factor_one[copy] <= factor_one;
      end
      if (stage05_enable_p2[3 * copy + 1]) begin
        stage06_factor_two[copy] <= factor_two;
      end
      if (stage05_enable_p2[3 * copy + 2]) begin
        stage06_factor_neg[copy] <= factor_neg;
      end
    end
  end

  for (genvar copy = 0; copy < EXPONENT_COPIES; copy++) begin : g_exponent
    (* keep *) always_ff @(posedge clk) begin
      if (stage05_enable_p2[3 * FACTOR_COPIES]) begin
        stage06_p2_high[copy] <= p2_high;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage05_enable_p2[P2_ENABLE_COPIES-1]) begin
      stage06_alpha <= reduce(16'(p2));
    end
  end

  // stage 07: P3, and beta
  logic signed [13:0] p3;

  assign p3 = param[0];

  logic [1:0][6:0] stage07_p3;
  logic stage07_p3_zero;
  logic stage07_p3_negative;
  logic signed [8:0] stage07_beta;

  always_ff @(posedge clk) begin
    if (stage06_enable_p3[0]) begin
      stage07_p3[0] <= p3[6:0];
    end
    if (stage06_enable_p3[1]) begin
      stage07_p3[1] <= p3[13:7];
    end
    if (stage06_enable_p3[2]) begin
      stage07_p3_zero <= (p3 == '0);
      stage07_p3_negative <= p3[13];
    end
    if (stage06_enable_p3[3]) begin
      stage07_beta <= reduce(16'(p3));
    end
  end

  // stage 08: P4 times the divisor, with the Round2Signed constant of gamma, up to three
  // rows, and -P3 P4
  logic [0:0][0:0][6:0] p3_one;
  logic [0:0][0:0][6:0] p3_two;
  logic [0:0][0:0][6:0] p3_neg;

  fit_booth_encoder #(
    .WIDTH(14),
    .NEGATE(1'b1)
  ) u_p3_digits (
    .multiplier(stage07_p3),
    .one(p3_one),
    .two(p3_two),
    .neg(p3_neg)
  );

  logic [13:0] p4_gamma;
  logic [13:0] p4_delta;
  logic [0:0][28:0] gamma_round;
  logic [2:0][28:0] gamma_rows;
  logic [26:0] cross_sum;
  logic [26:0] cross_carry;

  assign p4_gamma = param[1];
  assign p4_delta = param[2];

  // 2^(s-1) - [x < 0] with s = 14 for P2 >= 2^16 and 13 below
  always_comb begin
    gamma_round = '0;
    if (stage06_p2_high[0]) begin
      gamma_round[0][13] = ~param_negative[0];
      gamma_round[0][12:0] = {13{param_negative[0]}};
    end else begin
      gamma_round[0][12] = ~param_negative[0];
      gamma_round[0][11:0] = {12{param_negative[0]}};
    end
  end

  fit_multiplier #(
    .X_WIDTH(14),
    .DIGITS(8),
    .TERMS(1),
    .COPIES(1),
    .EXTRA(1),
    .P_WIDTH(29),
    .OUT_ROWS(3)
  ) u_gamma_product (
    .multiplicand(p4_gamma),
    .one(stage06_factor_one[0]),
    .two(stage06_factor_two[0]),
    .neg(stage06_factor_neg[0]),
    .extra(gamma_round),
    .sum(),
    .carry(),
    .tree_rows(gamma_rows)
  );

  fit_multiplier #(
    .X_WIDTH(14),
    .DIGITS(7),
    .TERMS(1),
    .COPIES(1),
    .EXTRA(0),
    .P_WIDTH(27)
  ) u_cross_product (
    .multiplicand(p4_delta),
    .one(p3_one),
    .two(p3_two),
    .neg(p3_neg),
    .extra('0),
    .sum(cross_sum),
    .carry(cross_carry)
  );

  logic [26:0] negated_product;

  fit_adder #(
    .WIDTH(27)
  ) u_cross_adder (
    .a(cross_sum),
    .b(cross_carry),
    .sum(negated_product)
  );

  logic [2:0][28:0] stage08_gamma_rows;
  logic [26:0] stage08_negated_product;
  logic [NEGATIVE_COPIES-1:0] stage08_cross_negative;
  logic stage08_alpha_beta_ok;
  logic [11:0] alpha_beta_weight;

  // 4 |alpha| + 7 |beta| < 2^16, in units of 64
  assign alpha_beta_weight = 12'({magnitude(stage06_alpha), 2'b00}) + 12'({magnitude(stage07_beta), 3'b000}) - 12'(magnitude(stage07_beta));

  always_ff @(posedge clk) begin
    stage08_gamma_rows <= gamma_rows;
    stage08_negated_product <= negated_product;
    stage08_alpha_beta_ok <= alpha_beta_weight < 12'd1024;
  end

  for (genvar copy = 0; copy < NEGATIVE_COPIES; copy++) begin : g_negative
    (* keep *) always_ff @(posedge clk) begin
      stage08_cross_negative[copy] <= ~stage07_p3_zero & (p4_delta != '0) & (stage07_p3_negative ^ p4_delta[13]);
    end
  end

  // stage 09: gamma0 and its reduction
  logic [1:0][28:0] gamma_pair;
  logic [28:0] gamma_total;
  logic signed [15:0] gamma0;

  fit_compressor #(
    .ROWS(3),
    .OUT_ROWS(2),
    .WIDTH(29)
  ) u_gamma_tree (
    .rows_in(stage08_gamma_rows),
    .rows_out(gamma_pair)
  );

  fit_adder #(
    .WIDTH(29)
  ) u_gamma_adder (
    .a(gamma_pair[0]),
    .b(gamma_pair[1]),
    .sum(gamma_total)
  );

  for (genvar i = 0; i < 16; i++) begin : g_gamma_shift
    assign gamma0[i] = stage06_p2_high[1 + i / 8] ? gamma_total[(i + 14 < 29) ? i + 14 : 28] : gamma_total[i + 13];
  end

  // delta: P5 2^k - P3 P4 divisor + 2^(k-1) - 1 + [P3 P4 < 0], shifted by k, is
  // P5 - Round2Signed(P3 P4 divisor, k), with k = 30 for P2 >= 2^16 and 29 below
  logic signed [13:0] p5;
  logic [1:0][44:0] delta_extra;
  logic [44:0] delta_sum;
  logic [44:0] delta_carry;

  assign p5 = param[0];

  always_comb begin
    delta_extra = '0;
    delta_extra[0][13:0] = {14{~stage08_cross_negative[0]}};
    delta_extra[0][27:14] = {14{~stage08_cross_negative[1]}};
    if (stage06_p2_high[3]) begin
      delta_extra[0][29] = stage08_cross_negative[1];
      delta_extra[0][28] = ~stage08_cross_negative[1];
    end else begin
      delta_extra[0][28] = stage08_cross_negative[1];
    end
    for (int i = 23; i < 45; i++) begin
      if (stage06_p2_high[4 + (i - 23) / 11]) begin
        delta_extra[1][i] = (i >= 30) ? p5[(i - 30 < 13) ? i - 30 : 13] : 1'b0;
      end else begin
        delta_extra[1][i] = (i >= 29) ? p5[(i - 29 < 13) ? i - 29 : 13] : 1'b0;
      end
    end
  end

  fit_multiplier #(
    .X_WIDTH(27),
    .DIGITS(8),
    .TERMS(1),
    .COPIES(2),
    .EXTRA(2),
    .P_WIDTH(45)
  ) u_delta_product (
    .multiplicand(stage08_negated_product),
    .one(stage06_factor_one[2:1]),
    .two(stage06_factor_two[2:1]),
    .neg(stage06_factor_neg[2:1]),
    .extra(delta_extra),
    .sum(delta_sum),
    .carry(delta_carry)
  );

  logic signed [8:0] gamma_reduced;
  logic [44:0] delta_generate;
  logic [44:0] delta_propagate;

  assign gamma_reduced = reduce(gamma0);

  fit_prefix #(
    .WIDTH(45),
    .FIRST(0),
    .LAST(1)
  ) u_delta_prefix_first (
    .generate_in(delta_sum & delta_carry),
    .propagate_in(delta_sum ^ delta_carry),
    .generate_out(delta_generate),
    .propagate_out(delta_propagate)
  );

  logic signed [8:0] stage09_gamma;
  logic [8:0] stage09_gamma_magnitude;
  logic [44:0] stage09_delta_half;
  logic [44:0] stage09_delta_generate;
  logic [44:0] stage09_delta_propagate;
  logic stage09_alpha_beta_ok;

  always_ff @(posedge clk) begin
    stage09_gamma <= gamma_reduced;
    stage09_gamma_magnitude <= magnitude(gamma_reduced);
    stage09_delta_half <= delta_sum ^ delta_carry;
    stage09_delta_generate <= delta_generate;
    stage09_delta_propagate <= delta_propagate;
    stage09_alpha_beta_ok <= stage08_alpha_beta_ok;
  end

  // stage 10: delta0, its reduction, and the validity tests
  logic [44:0] delta_carries;
  logic [44:0] delta_total;
  logic signed [15:0] delta0;
  logic signed [8:0] delta_reduced;
  logic [9:0] gamma_delta_weight;
  logic shear_ok;

  fit_prefix #(
    .WIDTH(45),
    .FIRST(1),
    .LAST(6)
  ) u_delta_prefix_rest (
    .generate_in(stage09_delta_generate),
    .propagate_in(stage09_delta_propagate),
    .generate_out(delta_carries),
    .propagate_out()
  );

  assign delta_total = stage09_delta_half ^ {delta_carries[43:0], 1'b0};

  for (genvar i = 0; i < 16; i++) begin : g_delta_shift
    assign delta0[i] = stage06_p2_high[6 + i / 8] ? delta_total[(i + 30 < 45) ? i + 30 : 44] : delta_total[i + 29];
  end

  assign delta_reduced = reduce(delta0);

  // 4 |gamma| + 4 |delta| < 2^16, in units of 64
  assign gamma_delta_weight = 10'(stage09_gamma_magnitude) + 10'(magnitude(delta_reduced));
  assign shear_ok = stage09_alpha_beta_ok & (gamma_delta_weight < 10'd256);

  logic signed [15:0] stage10_alpha;
  logic signed [15:0] stage10_beta;
  logic signed [15:0] stage10_gamma;
  logic signed [15:0] stage10_delta;
  logic stage10_shear_valid;
  logic stage10_warp_valid;

  always_ff @(posedge clk) begin
    stage10_alpha <= 16'(stage06_alpha) <<< 6;
    stage10_beta <= 16'(stage07_beta) <<< 6;
    stage10_gamma <= 16'(stage09_gamma) <<< 6;
    stage10_delta <= 16'(delta_reduced) <<< 6;
    stage10_shear_valid <= shear_ok;
    stage10_warp_valid <= shear_ok & warp_candidate;
  end

  assign alpha = stage10_alpha;
  assign beta = stage10_beta;
  assign gamma = stage10_gamma;
  assign delta = stage10_delta;
  assign shear_valid = stage10_shear_valid;
  assign warp_valid = stage10_warp_valid;

endmodule
