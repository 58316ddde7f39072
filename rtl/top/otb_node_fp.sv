// Node values in FP32 from the exact node sums, one node a cycle. We move the
// sums to the first particle in a symmetric form that needs six exact
// products, each split into a carry-save stage and a resolving stage, and
// narrow the results to FP32 as soon as they are complete. Meanwhile the
// reciprocal of the mass comes out four bits a stage and is multiplied into
// f = fp32(r) as its digits arrive. Every pipeline register moves on one
// enable flop, which looks one cycle ahead at a two-entry output buffer.
module otb_node_fp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [658:0] in_data,
  input  logic         in_last,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_data,
  output logic         out_last
);

  localparam int STAGES = 11;

  // Components are xx, yy, zz, xy, xz, yz: axis pairs (a, b) below.
  localparam int AXIS_A [6] = '{0, 1, 2, 0, 0, 1};
  localparam int AXIS_B [6] = '{0, 1, 2, 1, 2, 2};

  logic advance;
  logic valid_q [STAGES];
  logic last_q  [STAGES];

  // Node fields that travel unchanged: key, level, leaf, first index, count.
  logic [89:0] info_q [STAGES];

  //--------------------------------------------------------------------------
  // Input decode
  //--------------------------------------------------------------------------
  // The offsets, their Booth digits and the normalized mass are formed ahead
  // of the input register, so in_data must come straight from flops.
  logic        [25:0] mass_in;
  logic        [62:0] key_in;
  logic        [4:0]  level_in;
  logic        [20:0] point_in  [3];
  logic signed [20:0] offset_in [3];
  logic signed [21:0] offsets_in [3];
  logic        [4:0]  shift_in;
  logic        [25:0] divisor_in;
  logic        [27:0] triple_in;
  logic        [26:0] negated_in;
  logic        [25:0] remainder_in;

  assign mass_in  = in_data[25:0];
  assign key_in   = in_data[631:569];
  assign level_in = in_data[636:632];

  // offset g of the first particle from the cell centre
  always_comb begin
    for (int a = 0; a < 3; a++) begin
      logic pivot;
      for (int i = 0; i < 21; i++) begin
        point_in[a][i] = key_in[3*i+2-a];
      end
      offset_in[a] = '0;
      pivot        = |(point_in[a] & (21'd1 << (5'd20 - level_in)));
      if (level_in <= 5'd20) begin
        for (int i = 0; i < 21; i++) begin
          offset_in[a][i] = (5'(i) < 5'd20 - level_in) ? point_in[a][i] : ~pivot;
        end
      end
    end
  end

  // g_a + g_b from the low bits of the two points: with k = 21 - level,
  // g = (x0 mod 2^k) - 2^(k-1), so the sum is low_a + low_b - 2^k.
  always_comb begin
    for (int c = 3; c < 6; c++) begin
      logic [21:0] low_sum;
      low_sum = '0;
      for (int i = 0; i < 21; i++) begin
        if (5'(i) < 5'd21 - level_in) begin
          low_sum[i] = 1'b1;
        end
      end
      low_sum = 22'(point_in[AXIS_A[c]] & low_sum[20:0]) + 22'(point_in[AXIS_B[c]] & low_sum[20:0]);
      offsets_in[c-3] = '0;
      if (level_in <= 5'd20) begin
        for (int i = 0; i < 22; i++) begin
          offsets_in[c-3][i] = (5'(i) < 5'd21 - level_in) ? low_sum[i] : ~low_sum[5'd21 - level_in];
        end
      end
    end
  end

  // Booth digits of g and of the pair sums
  logic [10:0] offset_neg_in  [3];
  logic [10:0] offset_one_in  [3];
  logic [10:0] offset_two_in  [3];
  logic [10:0] offsets_neg_in [3];
  logic [10:0] offsets_one_in [3];
  logic [10:0] offsets_two_in [3];

  for (genvar a = 0; a < 3; a++) begin : g_digits_in
    fp_booth_digits #(
      .W (21)
    ) u_offset (
      .value (offset_in[a]),
      .neg   (offset_neg_in[a]),
      .one   (offset_one_in[a]),
      .two   (offset_two_in[a])
    );

    fp_booth_digits #(
      .W (22)
    ) u_offsets (
      .value (offsets_in[a]),
      .neg   (offsets_neg_in[a]),
      .one   (offsets_one_in[a]),
      .two   (offsets_two_in[a])
    );
  end

  // normalized mass for the reciprocal
  always_comb begin
    shift_in = 5'd0;
    for (int i = 0; i < 26; i++) begin
      if (mass_in[i]) begin
        shift_in = 5'(25 - i);
      end
    end
  end

  assign divisor_in   = mass_in << shift_in;
  assign triple_in    = (28'(mass_in) + 28'({mass_in, 1'b0})) << shift_in;
  assign negated_in   = 27'd0 - 27'(mass_in);
  assign remainder_in = 26'(negated_in << shift_in);

  //--------------------------------------------------------------------------
  // Stage 0: input register
  //--------------------------------------------------------------------------
  logic        [25:0] mass_s0;
  logic signed [46:0] first_s0  [3];
  logic signed [66:0] second_s0 [6];
  logic        [10:0] offset_neg_s0  [3];
  logic        [10:0] offset_one_s0  [3];
  logic        [10:0] offset_two_s0  [3];
  logic        [10:0] offsets_neg_s0 [3];
  logic        [10:0] offsets_one_s0 [3];
  logic        [10:0] offsets_two_s0 [3];
  logic        [25:0] divisor_s0;
  logic        [27:0] triple_s0;
  logic        [25:0] remainder_s0;
  logic        [4:0]  shift_s0;
  logic               zero_s0;

  always_ff @(posedge clk) begin
    if (advance) begin
      mass_s0 <= mass_in;
      for (int a = 0; a < 3; a++) begin
        first_s0[a] <= in_data[26+47*a +: 47];
      end
      for (int c = 0; c < 6; c++) begin
        second_s0[c] <= in_data[167+67*c +: 67];
      end
      offset_neg_s0  <= offset_neg_in;
      offset_one_s0  <= offset_one_in;
      offset_two_s0  <= offset_two_in;
      offsets_neg_s0 <= offsets_neg_in;
      offsets_one_s0 <= offsets_one_in;
      offsets_two_s0 <= offsets_two_in;
      divisor_s0     <= divisor_in;
      triple_s0      <= triple_in;
      remainder_s0   <= remainder_in;
      shift_s0       <= shift_in;
      zero_s0        <= (mass_in == 26'd0);
      info_q[0]      <= in_data[658:569];
    end
  end

  //--------------------------------------------------------------------------
  // Reciprocal, stages 1 to 6
  //--------------------------------------------------------------------------
  // Quotient bits 23:0 follow the leading one, four a stage, and bit 0 is the
  // rounding bit. Ties cannot occur, and a power of two gives all ones, which
  // the rounding bit turns into the exact value.
  logic [25:0] divisor_q   [7];
  logic [27:0] triple_q    [6];
  logic [25:0] remainder_q [6];
  logic [4:0]  shift_q     [7];
  logic        zero_q      [7];
  logic [3:0]  digits_q    [1:6];
  logic [3:0]  quotient_s2;
  logic [7:0]  quotient_s3;
  logic [11:0] quotient_s4;
  logic [25:0] remainder_next [6];
  logic [3:0]  digits         [6];

  assign divisor_q[0]   = divisor_s0;
  assign triple_q[0]    = triple_s0;
  assign remainder_q[0] = remainder_s0;
  assign shift_q[0]     = shift_s0;
  assign zero_q[0]      = zero_s0;

  for (genvar s = 0; s < 6; s++) begin : g_recip
    fp_recip_step u_step (
      .partial      (remainder_q[s]),
      .divisor      (divisor_q[s]),
      .triple       (triple_q[s]),
      .partial_next (remainder_next[s]),
      .digits       (digits[s])
    );

    always_ff @(posedge clk) begin
      if (advance) begin
        divisor_q[s+1] <= divisor_q[s];
        shift_q[s+1]   <= shift_q[s];
        zero_q[s+1]    <= zero_q[s];
        digits_q[s+1]  <= digits[s];
      end
    end

    if (s < 5) begin : g_carry
      always_ff @(posedge clk) begin
        if (advance) begin
          triple_q[s+1]    <= triple_q[s];
          remainder_q[s+1] <= remainder_next[s];
        end
      end
    end
  end

  // the first twelve bits wait for f
  always_ff @(posedge clk) begin
    if (advance) begin
      quotient_s2 <= digits_q[1];
      quotient_s3 <= {quotient_s2, digits_q[2]};
      quotient_s4 <= {quotient_s3, digits_q[3]};
    end
  end

  //--------------------------------------------------------------------------
  // Stage 1: w = 2 S1 - M g and v = 2 S1_a + 2 S1_b - M (g_a + g_b) in
  // carry-save form, and the cross addends
  //--------------------------------------------------------------------------
  // With w the moments about the first particle take a symmetric form,
  // 2 T_ab = 2 S2_ab - (g_a w_b + g_b w_a), and the cross term of each pair
  // comes from (g_a + g_b) (w_a + w_b) less the two diagonal products, so
  // T_aa = S2_aa - g_a w_a and 2 T_ab = E_ab - T_aa - T_bb with
  // E_ab = 2 S2_ab + S2_aa + S2_bb - (g_a + g_b) (w_a + w_b).
  logic [48:0] moment_sum_s1    [3];
  logic [48:0] moment_carry_s1  [3];
  logic [49:0] moments_sum_s1   [3];
  logic [49:0] moments_carry_s1 [3];
  logic signed [46:0] first_s1    [3];
  logic signed [66:0] diagonal_s1 [3];
  logic signed [69:0] addend_s1   [3];
  logic [10:0] offset_neg_s1  [3];
  logic [10:0] offset_one_s1  [3];
  logic [10:0] offset_two_s1  [3];
  logic [10:0] offsets_neg_s1 [3];
  logic [10:0] offsets_one_s1 [3];
  logic [10:0] offsets_two_s1 [3];

  logic [48:0] moment_sum    [3];
  logic [48:0] moment_carry  [3];
  logic [49:0] moments_sum   [3];
  logic [49:0] moments_carry [3];
  logic signed [69:0] addend [3];

  for (genvar a = 0; a < 3; a++) begin : g_moment
    fp_booth_csa #(
      .BW (27),
      .AW (48),
      .W  (49),
      .N  (11)
    ) u_product (
      .neg    (offset_neg_s0[a]),
      .one    (offset_one_s0[a]),
      .two    (offset_two_s0[a]),
      .b      ({1'b0, mass_s0}),
      .addend ({first_s0[a], 1'b0}),
      .second ('0),
      .sum    (moment_sum[a]),
      .carry  (moment_carry[a])
    );
  end

  for (genvar c = 3; c < 6; c++) begin : g_moments
    fp_booth_csa #(
      .BW      (27),
      .AW      (48),
      .W       (50),
      .N       (11),
      .ADDENDS (2)
    ) u_product (
      .neg    (offsets_neg_s0[c-3]),
      .one    (offsets_one_s0[c-3]),
      .two    (offsets_two_s0[c-3]),
      .b      ({1'b0, mass_s0}),
      .addend ({first_s0[AXIS_A[c]], 1'b0}),
      .second ({first_s0[AXIS_B[c]], 1'b0}),
      .sum    (moments_sum[c-3]),
      .carry  (moments_carry[c-3])
    );
  end

  always_comb begin
    for (int c = 3; c < 6; c++) begin
      addend[c-3] = 70'(second_s0[c]) + 70'(second_s0[c]) + 70'(second_s0[AXIS_A[c]]) + 70'(second_s0[AXIS_B[c]]);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      moment_sum_s1    <= moment_sum;
      moment_carry_s1  <= moment_carry;
      moments_sum_s1   <= moments_sum;
      moments_carry_s1 <= moments_carry;
      first_s1         <= first_s0;
      addend_s1        <= addend;
      offset_neg_s1    <= offset_neg_s0;
      offset_one_s1    <= offset_one_s0;
      offset_two_s1    <= offset_two_s0;
      offsets_neg_s1   <= offsets_neg_s0;
      offsets_one_s1   <= offsets_one_s0;
      offsets_two_s1   <= offsets_two_s0;
      for (int a = 0; a < 3; a++) begin
        diagonal_s1[a] <= second_s0[a];
      end
      info_q[1] <= info_q[0];
    end
  end

  //--------------------------------------------------------------------------
  // Stage 2: w and v resolved, |r| with r = w - S1
  //--------------------------------------------------------------------------
  logic signed [48:0] moment_s2    [3];
  logic signed [49:0] moments_s2   [3];
  logic               moment_sign_s2 [3];
  logic [46:0]        moment_size_s2 [3];
  logic signed [66:0] diagonal_s2  [3];
  logic signed [69:0] addend_s2    [3];
  logic [10:0] offset_neg_s2  [3];
  logic [10:0] offset_one_s2  [3];
  logic [10:0] offset_two_s2  [3];
  logic [10:0] offsets_neg_s2 [3];
  logic [10:0] offsets_one_s2 [3];
  logic [10:0] offsets_two_s2 [3];

  logic [48:0] moment_plus  [3];
  logic [48:0] moment_minus [3];

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      moment_plus[a]  = moment_sum_s1[a] + moment_carry_s1[a] + ~49'(first_s1[a]) + 49'd1;
      moment_minus[a] = ~moment_sum_s1[a] + ~moment_carry_s1[a] + 49'(first_s1[a]) + 49'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int a = 0; a < 3; a++) begin
        moment_s2[a]      <= moment_sum_s1[a] + moment_carry_s1[a];
        moments_s2[a]     <= moments_sum_s1[a] + moments_carry_s1[a];
        moment_sign_s2[a] <= moment_plus[a][47];
        moment_size_s2[a] <= moment_plus[a][47] ? moment_minus[a][46:0] : moment_plus[a][46:0];
      end
      diagonal_s2    <= diagonal_s1;
      addend_s2      <= addend_s1;
      offset_neg_s2  <= offset_neg_s1;
      offset_one_s2  <= offset_one_s1;
      offset_two_s2  <= offset_two_s1;
      offsets_neg_s2 <= offsets_neg_s1;
      offsets_one_s2 <= offsets_one_s1;
      offsets_two_s2 <= offsets_two_s1;
      info_q[2]      <= info_q[1];
    end
  end

  //--------------------------------------------------------------------------
  // Stage 3: T_aa and E_ab in carry-save form, fp32(r) normalized
  //--------------------------------------------------------------------------
  logic [69:0] diagonal_sum_s3   [3];
  logic [69:0] diagonal_carry_s3 [3];
  logic [69:0] cross_sum_s3      [3];
  logic [69:0] cross_carry_s3    [3];
  logic [22:0] moment_kept_s3    [3];
  logic        moment_up_s3      [3];
  logic [7:0]  moment_exp_s3     [3];
  logic        moment_sign_s3    [3];
  logic        moment_zero_s3    [3];

  logic [69:0] diagonal_sum   [3];
  logic [69:0] diagonal_carry [3];
  logic [69:0] cross_sum      [3];
  logic [69:0] cross_carry    [3];

  for (genvar a = 0; a < 3; a++) begin : g_diagonal
    logic [5:0]  zeros;
    // the leading one is implied
    /* verilator lint_off UNUSEDSIGNAL */
    logic [23:0] kept;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        round_up;

    fp_booth_csa #(
      .BW (49),
      .AW (67),
      .W  (70),
      .N  (11)
    ) u_product (
      .neg    (offset_neg_s2[a]),
      .one    (offset_one_s2[a]),
      .two    (offset_two_s2[a]),
      .b      (moment_s2[a]),
      .addend (diagonal_s2[a]),
      .second ('0),
      .sum    (diagonal_sum[a]),
      .carry  (diagonal_carry[a])
    );

    fp_leading_zeros #(
      .W (47)
    ) u_zeros (
      .value (moment_size_s2[a]),
      .count (zeros)
    );

    fp_normalize #(
      .W (47)
    ) u_normalize (
      .value    (moment_size_s2[a]),
      .zeros    (zeros),
      .kept     (kept),
      .round_up (round_up)
    );

    always_ff @(posedge clk) begin
      if (advance) begin
        moment_kept_s3[a] <= kept[22:0];
        moment_up_s3[a]   <= round_up;
        moment_exp_s3[a]  <= 8'(127 + 46) - 8'(zeros);
        moment_sign_s3[a] <= moment_sign_s2[a];
        moment_zero_s3[a] <= (zeros == 6'd47);
      end
    end
  end

  for (genvar c = 3; c < 6; c++) begin : g_cross
    fp_booth_csa #(
      .BW (50),
      .AW (70),
      .W  (70),
      .N  (11)
    ) u_product (
      .neg    (offsets_neg_s2[c-3]),
      .one    (offsets_one_s2[c-3]),
      .two    (offsets_two_s2[c-3]),
      .b      (moments_s2[c-3]),
      .addend (addend_s2[c-3]),
      .second ('0),
      .sum    (cross_sum[c-3]),
      .carry  (cross_carry[c-3])
    );
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      diagonal_sum_s3   <= diagonal_sum;
      diagonal_carry_s3 <= diagonal_carry;
      cross_sum_s3      <= cross_sum;
      cross_carry_s3    <= cross_carry;
      info_q[3]         <= info_q[2];
    end
  end

  //--------------------------------------------------------------------------
  // Stage 4: |T| with both signs of each sum, f = fp32(r)
  //--------------------------------------------------------------------------
  logic [67:0] spread_size_s4 [6];
  logic        spread_sign_s4 [6];
  logic [31:0] moment_fp      [3];
  logic [31:0] moment_fp_q    [4:7][3];

  logic [69:0] spread_plus  [6];
  logic [69:0] spread_minus [6];

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      spread_plus[a]  = diagonal_sum_s3[a] + diagonal_carry_s3[a];
      spread_minus[a] = ~diagonal_sum_s3[a] + ~diagonal_carry_s3[a] + 70'd2;
    end
    for (int c = 3; c < 6; c++) begin
      spread_plus[c]  = cross_sum_s3[c-3] + cross_carry_s3[c-3]
                      + ~diagonal_sum_s3[AXIS_A[c]] + ~diagonal_carry_s3[AXIS_A[c]]
                      + ~diagonal_sum_s3[AXIS_B[c]] + ~diagonal_carry_s3[AXIS_B[c]] + 70'd4;
      spread_minus[c] = ~cross_sum_s3[c-3] + ~cross_carry_s3[c-3]
                      + diagonal_sum_s3[AXIS_A[c]] + diagonal_carry_s3[AXIS_A[c]]
                      + diagonal_sum_s3[AXIS_B[c]] + diagonal_carry_s3[AXIS_B[c]] + 70'd2;
    end
  end

  for (genvar a = 0; a < 3; a++) begin : g_moment_fp
    fp_round u_round (
      .sign     (moment_sign_s3[a]),
      .exponent (moment_exp_s3[a]),
      .kept     ({1'b1, moment_kept_s3[a]}),
      .round_up (moment_up_s3[a]),
      .zero     (moment_zero_s3[a]),
      .result   (moment_fp[a])
    );
  end

  // The off-diagonal sums are 2 T, so their magnitude starts one bit up.
  always_ff @(posedge clk) begin
    if (advance) begin
      for (int c = 0; c < 6; c++) begin
        spread_sign_s4[c] <= spread_plus[c][69];
        if (c < 3) begin
          spread_size_s4[c] <= spread_plus[c][69] ? spread_minus[c][67:0] : spread_plus[c][67:0];
        end else begin
          spread_size_s4[c] <= spread_plus[c][69] ? spread_minus[c][68:1] : spread_plus[c][68:1];
        end
      end
      moment_fp_q[4] <= moment_fp;
      info_q[4]      <= info_q[3];
    end
  end

  //--------------------------------------------------------------------------
  // Stages 5 and 6: fp32(T) normalized, then rounded, and f times inv as its
  // digits arrive
  //--------------------------------------------------------------------------
  logic [22:0] spread_kept_s5 [6];
  logic        spread_up_s5   [6];
  logic [7:0]  spread_exp_s5  [6];
  logic        spread_sign_s5 [6];
  logic        spread_zero_s5 [6];
  logic [31:0] spread_fp      [6];
  logic [31:0] spread_fp_q    [6:9][6];
  logic [40:0] product_s5     [3];
  logic [44:0] product_s6     [3];

  for (genvar c = 0; c < 6; c++) begin : g_spread_fp
    logic [6:0]  zeros;
    // the leading one is implied
    /* verilator lint_off UNUSEDSIGNAL */
    logic [23:0] kept;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        round_up;

    fp_leading_zeros #(
      .W (68)
    ) u_zeros (
      .value (spread_size_s4[c]),
      .count (zeros)
    );

    fp_normalize #(
      .W (68)
    ) u_normalize (
      .value    (spread_size_s4[c]),
      .zeros    (zeros),
      .kept     (kept),
      .round_up (round_up)
    );

    always_ff @(posedge clk) begin
      if (advance) begin
        spread_kept_s5[c] <= kept[22:0];
        spread_up_s5[c]   <= round_up;
        spread_exp_s5[c]  <= 8'(127 + 67) - 8'(zeros);
        spread_sign_s5[c] <= spread_sign_s4[c];
        spread_zero_s5[c] <= (zeros == 7'd68);
      end
    end

    fp_round u_round (
      .sign     (spread_sign_s5[c]),
      .exponent (spread_exp_s5[c]),
      .kept     ({1'b1, spread_kept_s5[c]}),
      .round_up (spread_up_s5[c]),
      .zero     (spread_zero_s5[c]),
      .result   (spread_fp[c])
    );
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int a = 0; a < 3; a++) begin
        product_s5[a] <= 41'({1'b1, moment_fp_q[4][a][22:0]}) * 41'({1'b1, quotient_s4, digits_q[4]});
        product_s6[a] <= {product_s5[a], 4'd0} + 45'({1'b1, moment_fp_q[5][a][22:0]}) * 45'(digits_q[5]);
      end
      spread_fp_q[6] <= spread_fp;
      spread_fp_q[7] <= spread_fp_q[6];
      moment_fp_q[5] <= moment_fp_q[4];
      moment_fp_q[6] <= moment_fp_q[5];
      moment_fp_q[7] <= moment_fp_q[6];
      info_q[5]      <= info_q[4];
      info_q[6]      <= info_q[5];
    end
  end

  //--------------------------------------------------------------------------
  // Stage 7: t = fp32(f * inv) as kept bits and rounding, and fp32(M)
  //--------------------------------------------------------------------------
  logic [23:0] kept      [3];
  logic        round_up  [3];
  logic [47:0] exact     [3];
  logic [7:0]  exponent  [3];

  logic [22:0] mean_kept_s7  [3];
  logic        mean_up_s7    [3];
  logic [12:0] moment_neg_s7 [3];
  logic [12:0] moment_one_s7 [3];
  logic [12:0] moment_two_s7 [3];
  logic [12:0] moment_neg    [3];
  logic [12:0] moment_one    [3];
  logic [12:0] moment_two    [3];
  logic [7:0]  mean_exp_s7   [3];
  logic        mean_sign_s7  [3];
  logic [30:0] mass_fp_q     [7:10];

  logic [22:0] mass_fraction;
  logic        mass_up;
  logic [23:0] mass_rounded;

  // quotient bit 0 rounds inv, so it adds f once more at the last place
  always_comb begin
    for (int a = 0; a < 3; a++) begin
      exact[a] = {product_s6[a], 3'd0} + 48'({1'b1, moment_fp_q[6][a][22:0]}) * 48'(digits_q[6][3:1])
               + (digits_q[6][0] ? 48'({1'b1, moment_fp_q[6][a][22:0]}) : 48'd0);
      if (exact[a][47]) begin
        kept[a]     = exact[a][47:24];
        round_up[a] = exact[a][23] & ((|exact[a][22:0]) | exact[a][24]);
      end else begin
        kept[a]     = exact[a][46:23];
        round_up[a] = exact[a][22] & ((|exact[a][21:0]) | exact[a][23]);
      end
      exponent[a] = moment_fp_q[6][a][30:23] + 8'(shift_q[6]) + 8'(exact[a][47]) - 8'd26;
    end
  end

  // Booth digits of f for the products f_a * t_b
  for (genvar a = 0; a < 3; a++) begin : g_moment_digits
    fp_booth_digits #(
      .W (25)
    ) u_digits (
      .value ({2'b01, moment_fp_q[6][a][22:0]}),
      .neg   (moment_neg[a]),
      .one   (moment_one[a]),
      .two   (moment_two[a])
    );
  end

  assign mass_fraction = divisor_q[6][24:2];
  assign mass_up       = divisor_q[6][1] & (divisor_q[6][0] | divisor_q[6][2]);
  assign mass_rounded  = {1'b0, mass_fraction} + 24'(mass_up);

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int a = 0; a < 3; a++) begin
        // zero for M = 0 or f = 0
        if (zero_q[6] || moment_fp_q[6][a][30:23] == 8'd0) begin
          mean_exp_s7[a] <= 8'd0;
          mean_up_s7[a]  <= 1'b0;
        end else begin
          mean_exp_s7[a] <= exponent[a];
          mean_up_s7[a]  <= round_up[a];
        end
        mean_kept_s7[a]  <= kept[a][22:0];
        mean_sign_s7[a]  <= moment_fp_q[6][a][31];
        moment_neg_s7[a] <= moment_neg[a];
        moment_one_s7[a] <= moment_one[a];
        moment_two_s7[a] <= moment_two[a];
      end
      mass_fp_q[7] <= zero_q[6] ? 31'd0 : {8'd152 - 8'(shift_q[6]) + 8'(mass_rounded[23]), mass_rounded[22:0]};
      info_q[7]    <= info_q[6];
    end
  end

  //--------------------------------------------------------------------------
  // Stages 8 and 9: p = fp32(f_a * t_b), t rounded, fp32(x0)
  //--------------------------------------------------------------------------
  logic [31:0] mean_fp_s8  [3];
  logic [31:0] point_fp_s8 [3];
  logic [31:0] product_fp  [6];
  logic [31:0] product_fp_s9 [6];
  logic [31:0] mean_b      [3];
  logic [31:0] point_fp    [3];
  logic [24:0] mean_rounded [3];

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      mean_b[a]       = {mean_sign_s7[a], mean_exp_s7[a], mean_kept_s7[a]};
      mean_rounded[a] = {2'b01, mean_kept_s7[a]} + 25'(mean_up_s7[a]);
    end
  end

  for (genvar c = 0; c < 6; c++) begin : g_product
    fp_mul u_mul (
      .clk       (clk),
      .enable    (advance),
      .a         (moment_fp_q[7][AXIS_A[c]]),
      .a_neg     (moment_neg_s7[AXIS_A[c]]),
      .a_one     (moment_one_s7[AXIS_A[c]]),
      .a_two     (moment_two_s7[AXIS_A[c]]),
      .b         (mean_b[AXIS_B[c]]),
      .increment (mean_up_s7[AXIS_B[c]]),
      .result    (product_fp[c])
    );
  end

  for (genvar a = 0; a < 3; a++) begin : g_point_fp
    logic [20:0] point;

    always_comb begin
      for (int i = 0; i < 21; i++) begin
        point[i] = info_q[7][3*i+2-a];
      end
    end

    fp_from_int #(
      .W (21)
    ) u_convert (
      .sign      (1'b0),
      .magnitude (point),
      .result    (point_fp[a])
    );
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int a = 0; a < 3; a++) begin
        if (mean_exp_s7[a] == 8'd0) begin
          mean_fp_s8[a] <= 32'd0;
        end else begin
          mean_fp_s8[a] <= {mean_sign_s7[a], mean_exp_s7[a] + 8'(mean_rounded[a][24]), mean_rounded[a][22:0]};
        end
      end
      point_fp_s8    <= point_fp;
      spread_fp_q[8] <= spread_fp_q[7];
      spread_fp_q[9] <= spread_fp_q[8];
      product_fp_s9  <= product_fp;
      mass_fp_q[8]   <= mass_fp_q[7];
      mass_fp_q[9]   <= mass_fp_q[8];
      info_q[8]      <= info_q[7];
      info_q[9]      <= info_q[8];
    end
  end

  //--------------------------------------------------------------------------
  // Stages 9 and 10: centre = fp32(x0 + t), Q = fp32(fp32(T) - p)
  //--------------------------------------------------------------------------
  logic [31:0] centre_fp     [3];
  logic [31:0] centre_fp_s10 [3];
  logic [31:0] second_fp     [6];

  for (genvar a = 0; a < 3; a++) begin : g_centre
    fp_add u_add (
      .clk    (clk),
      .enable (advance),
      .a      (point_fp_s8[a]),
      .b      (mean_fp_s8[a]),
      .result (centre_fp[a])
    );
  end

  for (genvar c = 0; c < 6; c++) begin : g_second
    fp_add u_add (
      .clk    (clk),
      .enable (advance),
      .a      (spread_fp_q[9][c]),
      .b      ({~product_fp_s9[c][31], product_fp_s9[c][30:0]}),
      .result (second_fp[c])
    );
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      centre_fp_s10 <= centre_fp;
      mass_fp_q[10] <= mass_fp_q[9];
      info_q[10]    <= info_q[9];
    end
  end

  // node record
  logic [62:0]  cell_key;
  logic [409:0] record;

  always_comb begin
    for (int i = 0; i < 63; i++) begin
      cell_key[i] = info_q[10][i] & (7'(i) + 7'd3 * 7'(info_q[10][67:63]) >= 7'd63);
    end
  end

  assign record = {info_q[10][89:63], cell_key,
                   second_fp[5], second_fp[4], second_fp[3], second_fp[2], second_fp[1], second_fp[0],
                   centre_fp_s10[2], centre_fp_s10[1], centre_fp_s10[0], 1'b0, mass_fp_q[10]};

  //--------------------------------------------------------------------------
  // Valid and last
  //--------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        valid_q[s] <= 1'b0;
      end
    end else if (advance) begin
      valid_q[0] <= in_valid;
      for (int s = 1; s < STAGES; s++) begin
        valid_q[s] <= valid_q[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      last_q[0] <= in_last;
      for (int s = 1; s < STAGES; s++) begin
        last_q[s] <= last_q[s-1];
      end
    end
  end

  //--------------------------------------------------------------------------
  // Output buffer and enable
  //--------------------------------------------------------------------------
  // The head register drives the port and the second entry catches the node
  // that is already on its way when the sink stalls. The enable for the next
  // cycle is chosen by out_ready between two values computed from flops, so
  // out_ready only reaches flops through a select.
  logic         push;
  logic         head_valid;
  logic         skid_valid;
  logic [409:0] skid_record;
  logic         skid_last;
  logic [409:0] head_record;
  logic         head_last;
  logic [409:0] fill_record;
  logic         fill_last;
  logic         hold_advance;
  logic         pop_advance;
  logic         ready;

  assign push         = advance & valid_q[STAGES-1];
  assign fill_record  = skid_valid ? skid_record : record;
  assign fill_last    = skid_valid ? skid_last : last_q[STAGES-1];
  assign pop_advance  = ~(skid_valid & push);
  assign hold_advance = (2'(head_valid) + 2'(skid_valid) + 2'(push)) < 2'd2;

  // The enable, the valid and the last flag each reach many loads, so the
  // ports have copies of their own. The last flag travels unreset beside the
  // data, so its port copy is qualified with the next valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance    <= 1'b0;
      ready      <= 1'b0;
      head_valid <= 1'b0;
      out_valid  <= 1'b0;
      out_last   <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_ready) begin
      advance    <= pop_advance;
      ready      <= pop_advance;
      head_valid <= skid_valid | push;
      out_valid  <= skid_valid | push;
      out_last   <= fill_last & (skid_valid | push);
      skid_valid <= skid_valid & push;
    end else begin
      advance    <= hold_advance;
      ready      <= hold_advance;
      head_valid <= head_valid | push;
      out_valid  <= head_valid | push;
      out_last   <= head_valid ? head_last : fill_last & push;
      skid_valid <= skid_valid | (head_valid & push);
    end
  end

  always_ff @(posedge clk) begin
    if (out_ready) begin
      head_record <= fill_record;
      head_last   <= fill_last;
      skid_record <= record;
      skid_last   <= last_q[STAGES-1];
    end else begin
      head_record <= head_valid ? head_record : fill_record;
      head_last   <= head_valid ? head_last : fill_last;
      skid_record <= skid_valid ? skid_record : record;
      skid_last   <= skid_valid ? skid_last : last_q[STAGES-1];
    end
  end

  assign in_ready = ready;
  assign out_data = {102'd0, head_record};

endmodule
