// Node values in FP32 from the exact node sums, one node a cycle. The sums
// are first moved to the first particle in exact integer arithmetic, then
// converted to FP32 while the reciprocal of the mass runs alongside, and
// three dependent FP32 steps follow (f * inv, f_a * t_b, T - p). Every
// pipeline register moves on one enable flop, which looks one cycle ahead
// at a two-entry output buffer.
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

  localparam int STAGES = 12;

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
  // The offset digits and the normalized mass are formed ahead of the input
  // register, about ten gates from in_data, so in_data must come from flops.
  logic        [25:0] mass_in;
  logic signed [46:0] first_in  [3];
  logic signed [66:0] second_in [6];
  logic        [62:0] key_in;
  logic        [4:0]  level_in;
  logic        [20:0] point_in  [3];
  logic signed [20:0] offset_in [3];
  logic        [10:0] neg_in    [3];
  logic        [10:0] one_in    [3];
  logic        [10:0] two_in    [3];
  logic        [4:0]  shift_in;
  logic        [25:0] divisor_in;
  logic        [27:0] triple_in;
  logic        [26:0] negated_in;
  logic        [25:0] remainder_in;

  assign mass_in  = in_data[25:0];
  assign key_in   = in_data[631:569];
  assign level_in = in_data[636:632];

  for (genvar a = 0; a < 3; a++) begin : g_first_in
    assign first_in[a] = in_data[26+47*a +: 47];
  end

  for (genvar c = 0; c < 6; c++) begin : g_second_in
    assign second_in[c] = in_data[167+67*c +: 67];
  end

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

  for (genvar a = 0; a < 3; a++) begin : g_digits_in
    fp_booth_digits u_digits (
      .value (offset_in[a]),
      .neg   (neg_in[a]),
      .one   (one_in[a]),
      .two   (two_in[a])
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
  logic        [10:0] neg_s0    [3];
  logic        [10:0] one_s0    [3];
  logic        [10:0] two_s0    [3];
  logic        [25:0] divisor_s0;
  logic        [27:0] triple_s0;
  logic        [25:0] remainder_s0;
  logic        [4:0]  shift_s0;
  logic               zero_s0;

  always_ff @(posedge clk) begin
    if (advance) begin
      mass_s0      <= mass_in;
      first_s0     <= first_in;
      second_s0    <= second_in;
      neg_s0       <= neg_in;
      one_s0       <= one_in;
      two_s0       <= two_in;
      divisor_s0   <= divisor_in;
      triple_s0    <= triple_in;
      remainder_s0 <= remainder_in;
      shift_s0     <= shift_in;
      zero_s0      <= (mass_in == 26'd0);
      info_q[0]    <= in_data[658:569];
    end
  end

  //--------------------------------------------------------------------------
  // Stage 1: r = S1 - M g and U = S2 - g_b S1_a in two halves
  //--------------------------------------------------------------------------
  // A product by g does not close in one cycle, so it is split at Booth digit
  // 6: the low half takes digits 0 to 5 with the addend, the high half digits
  // 6 to 10, and stage 3 joins them as low - high * 2^12.
  logic signed [47:0] moment_s1 [3];
  logic signed [67:0] cross_low_s1  [6];
  logic signed [55:0] cross_high_s1 [6];
  logic        [10:0] neg_s1    [3];
  logic        [10:0] one_s1    [3];
  logic        [10:0] two_s1    [3];

  logic signed [47:0] moment     [3];
  logic signed [67:0] cross_low  [6];
  logic signed [55:0] cross_high [6];

  for (genvar a = 0; a < 3; a++) begin : g_moment
    fp_booth_sum #(
      .BW       (27),
      .AW       (47),
      .YW       (48),
      .FIRST    (0),
      .COUNT    (11),
      .SUBTRACT (1'b1)
    ) u_moment (
      .neg    (neg_s0[a]),
      .one    (one_s0[a]),
      .two    (two_s0[a]),
      .b      ({1'b0, mass_s0}),
      .addend (first_s0[a]),
      .y      (moment[a])
    );
  end

  for (genvar c = 0; c < 6; c++) begin : g_cross
    fp_booth_sum #(
      .BW       (47),
      .AW       (67),
      .YW       (68),
      .FIRST    (0),
      .COUNT    (6),
      .SUBTRACT (1'b1)
    ) u_low (
      .neg    (neg_s0[AXIS_B[c]]),
      .one    (one_s0[AXIS_B[c]]),
      .two    (two_s0[AXIS_B[c]]),
      .b      (first_s0[AXIS_A[c]]),
      .addend (second_s0[c]),
      .y      (cross_low[c])
    );

    fp_booth_sum #(
      .BW       (47),
      .AW       (1),
      .YW       (56),
      .FIRST    (6),
      .COUNT    (5),
      .SUBTRACT (1'b0)
    ) u_high (
      .neg    (neg_s0[AXIS_B[c]]),
      .one    (one_s0[AXIS_B[c]]),
      .two    (two_s0[AXIS_B[c]]),
      .b      (first_s0[AXIS_A[c]]),
      .addend (1'b0),
      .y      (cross_high[c])
    );
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      moment_s1     <= moment;
      cross_low_s1  <= cross_low;
      cross_high_s1 <= cross_high;
      neg_s1        <= neg_s0;
      one_s1        <= one_s0;
      two_s1        <= two_s0;
      info_q[1]     <= info_q[0];
    end
  end

  //--------------------------------------------------------------------------
  // Stage 2: T = U - g_a r_b as low and high halves
  //--------------------------------------------------------------------------
  logic signed [68:0] spread_low_s2  [6];
  logic signed [56:0] spread_high_s2 [6];
  logic        [46:0] moment_size_s2 [3];
  logic               moment_sign_s2 [3];

  logic signed [68:0] spread_low  [6];
  logic signed [56:0] spread_high [6];
  logic signed [47:0] moment_negated [3];

  for (genvar c = 0; c < 6; c++) begin : g_spread
    fp_booth_sum #(
      .BW       (48),
      .AW       (68),
      .YW       (69),
      .FIRST    (0),
      .COUNT    (6),
      .SUBTRACT (1'b1)
    ) u_low (
      .neg    (neg_s1[AXIS_A[c]]),
      .one    (one_s1[AXIS_A[c]]),
      .two    (two_s1[AXIS_A[c]]),
      .b      (moment_s1[AXIS_B[c]]),
      .addend (cross_low_s1[c]),
      .y      (spread_low[c])
    );

    fp_booth_sum #(
      .BW       (48),
      .AW       (56),
      .YW       (57),
      .FIRST    (6),
      .COUNT    (5),
      .SUBTRACT (1'b0)
    ) u_high (
      .neg    (neg_s1[AXIS_A[c]]),
      .one    (one_s1[AXIS_A[c]]),
      .two    (two_s1[AXIS_A[c]]),
      .b      (moment_s1[AXIS_B[c]]),
      .addend (cross_high_s1[c]),
      .y      (spread_high[c])
    );
  end

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      moment_negated[a] = -moment_s1[a];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      spread_low_s2  <= spread_low;
      spread_high_s2 <= spread_high;
      for (int a = 0; a < 3; a++) begin
        moment_sign_s2[a] <= moment_s1[a][47];
        moment_size_s2[a] <= moment_s1[a][47] ? moment_negated[a][46:0] : moment_s1[a][46:0];
      end
      info_q[2] <= info_q[1];
    end
  end

  //--------------------------------------------------------------------------
  // Stage 3: |T| from both signs of the difference, f = fp32(r)
  //--------------------------------------------------------------------------
  logic        [67:0] spread_size_s3 [6];
  logic               spread_sign_s3 [6];
  logic        [31:0] moment_fp_s3   [3];

  logic signed [68:0] spread_plus  [6];
  logic signed [68:0] spread_minus [6];
  logic        [31:0] moment_fp    [3];

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      spread_plus[c]  = spread_low_s2[c] - {spread_high_s2[c], 12'd0};
      spread_minus[c] = {spread_high_s2[c], 12'd0} - spread_low_s2[c];
    end
  end

  for (genvar a = 0; a < 3; a++) begin : g_moment_fp
    fp_from_int #(
      .W (47)
    ) u_convert (
      .sign      (moment_sign_s2[a]),
      .magnitude (moment_size_s2[a]),
      .result    (moment_fp[a])
    );
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int c = 0; c < 6; c++) begin
        spread_sign_s3[c] <= spread_plus[c][68];
        spread_size_s3[c] <= spread_plus[c][68] ? spread_minus[c][67:0] : spread_plus[c][67:0];
      end
      moment_fp_s3 <= moment_fp;
      info_q[3]    <= info_q[2];
    end
  end

  //--------------------------------------------------------------------------
  // Stages 4 to 6: fp32(T), then wait for the reciprocal
  //--------------------------------------------------------------------------
  logic [31:0] spread_fp    [6];
  logic [31:0] spread_fp_s4 [6];
  logic [31:0] spread_fp_s5 [6];
  logic [31:0] spread_fp_s6 [6];
  logic [31:0] moment_fp_s4 [3];
  logic [31:0] moment_fp_s5 [3];
  logic [31:0] moment_fp_s6 [3];

  for (genvar c = 0; c < 6; c++) begin : g_spread_fp
    fp_from_int #(
      .W (68)
    ) u_convert (
      .sign      (spread_sign_s3[c]),
      .magnitude (spread_size_s3[c]),
      .result    (spread_fp[c])
    );
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      spread_fp_s4 <= spread_fp;
      spread_fp_s5 <= spread_fp_s4;
      spread_fp_s6 <= spread_fp_s5;
      moment_fp_s4 <= moment_fp_s3;
      moment_fp_s5 <= moment_fp_s4;
      moment_fp_s6 <= moment_fp_s5;
      info_q[4]    <= info_q[3];
      info_q[5]    <= info_q[4];
      info_q[6]    <= info_q[5];
    end
  end

  // reciprocal, stages 1 to 6
  logic [23:0] quotient_s6;
  logic [24:0] divisor_s6;
  logic [4:0]  shift_s6;
  logic        zero_s6;

  fp_recip u_recip (
    .clk         (clk),
    .enable      (advance),
    .divisor     (divisor_s0),
    .triple      (triple_s0),
    .remainder   (remainder_s0),
    .shift       (shift_s0),
    .zero        (zero_s0),
    .quotient    (quotient_s6),
    .divisor_out (divisor_s6),
    .shift_out   (shift_s6),
    .zero_out    (zero_s6)
  );

  //--------------------------------------------------------------------------
  // Stages 7 and 8: t = fp32(f * inv), mass = fp32(M), fp32(x0)
  //--------------------------------------------------------------------------
  logic [31:0] inverse;
  logic [31:0] mean_fp [3];
  logic [31:0] point_fp [3];
  logic [22:0] mass_fraction;
  logic        mass_up;
  logic [23:0] mass_rounded;
  logic [31:0] mass_fp;

  // The quotient holds bits 23:0 below the leading one; bit 0 is the
  // rounding bit, which the multiplier adds to the significand.
  assign inverse = {1'b0, zero_s6 ? 8'd0 : 8'd101 + 8'(shift_s6), quotient_s6[23:1]};

  for (genvar a = 0; a < 3; a++) begin : g_mean
    fp_mul u_mul (
      .clk       (clk),
      .enable    (advance),
      .a         (moment_fp_s6[a]),
      .b         (inverse),
      .increment (quotient_s6[0]),
      .result    (mean_fp[a])
    );
  end

  assign mass_fraction = divisor_s6[24:2];
  assign mass_up       = divisor_s6[1] & (divisor_s6[0] | divisor_s6[2]);
  assign mass_rounded  = {1'b0, mass_fraction} + 24'(mass_up);
  assign mass_fp       = zero_s6 ? 32'd0 : {1'b0, 8'd152 - 8'(shift_s6) + 8'(mass_rounded[23]), mass_rounded[22:0]};

  logic [31:0] spread_fp_s7 [6];
  logic [31:0] moment_fp_s7 [3];
  logic [31:0] mass_fp_s7;

  always_ff @(posedge clk) begin
    if (advance) begin
      spread_fp_s7 <= spread_fp_s6;
      moment_fp_s7 <= moment_fp_s6;
      mass_fp_s7   <= mass_fp;
      info_q[7]    <= info_q[6];
    end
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

  logic [31:0] spread_fp_s8 [6];
  logic [31:0] moment_fp_s8 [3];
  logic [31:0] mean_fp_s8   [3];
  logic [31:0] point_fp_s8  [3];
  logic [31:0] mass_fp_s8;

  always_ff @(posedge clk) begin
    if (advance) begin
      spread_fp_s8 <= spread_fp_s7;
      moment_fp_s8 <= moment_fp_s7;
      mean_fp_s8   <= mean_fp;
      point_fp_s8  <= point_fp;
      mass_fp_s8   <= mass_fp_s7;
      info_q[8]    <= info_q[7];
    end
  end

  //--------------------------------------------------------------------------
  // Stages 9 and 10: centre = fp32(x0 + t), p = fp32(f_a * t_b)
  //--------------------------------------------------------------------------
  logic [31:0] centre_fp  [3];
  logic [31:0] product_fp [6];

  for (genvar a = 0; a < 3; a++) begin : g_centre
    fp_add u_add (
      .clk    (clk),
      .enable (advance),
      .a      (point_fp_s8[a]),
      .b      (mean_fp_s8[a]),
      .result (centre_fp[a])
    );
  end

  for (genvar c = 0; c < 6; c++) begin : g_product
    fp_mul u_mul (
      .clk       (clk),
      .enable    (advance),
      .a         (moment_fp_s8[AXIS_A[c]]),
      .b         (mean_fp_s8[AXIS_B[c]]),
      .increment (1'b0),
      .result    (product_fp[c])
    );
  end

  logic [31:0] spread_fp_s9 [6];
  logic [31:0] mass_fp_s9;
  logic [31:0] spread_fp_s10  [6];
  logic [31:0] product_fp_s10 [6];
  logic [31:0] centre_fp_s10  [3];
  logic [31:0] mass_fp_s10;

  always_ff @(posedge clk) begin
    if (advance) begin
      spread_fp_s9   <= spread_fp_s8;
      mass_fp_s9     <= mass_fp_s8;
      info_q[9]      <= info_q[8];
      spread_fp_s10  <= spread_fp_s9;
      product_fp_s10 <= product_fp;
      centre_fp_s10  <= centre_fp;
      mass_fp_s10    <= mass_fp_s9;
      info_q[10]     <= info_q[9];
    end
  end

  //--------------------------------------------------------------------------
  // Stages 11 and 12: Q = fp32(fp32(T) - p)
  //--------------------------------------------------------------------------
  logic [31:0] second_fp [6];

  for (genvar c = 0; c < 6; c++) begin : g_second
    fp_add u_add (
      .clk    (clk),
      .enable (advance),
      .a      (spread_fp_s10[c]),
      .b      ({~product_fp_s10[c][31], product_fp_s10[c][30:0]}),
      .result (second_fp[c])
    );
  end

  logic [31:0] centre_fp_s11 [3];
  logic [31:0] mass_fp_s11;

  always_ff @(posedge clk) begin
    if (advance) begin
      centre_fp_s11 <= centre_fp_s10;
      mass_fp_s11   <= mass_fp_s10;
      info_q[11]    <= info_q[10];
    end
  end

  // node record
  logic [62:0]  cell_key;
  logic [409:0] record;

  always_comb begin
    for (int i = 0; i < 63; i++) begin
      cell_key[i] = info_q[11][i] & (7'(i) + 7'd3 * 7'(info_q[11][67:63]) >= 7'd63);
    end
  end

  assign record = {info_q[11][89:63], cell_key,
                   second_fp[5], second_fp[4], second_fp[3], second_fp[2], second_fp[1], second_fp[0],
                   centre_fp_s11[2], centre_fp_s11[1], centre_fp_s11[0], mass_fp_s11};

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
  logic         skid_valid;
  logic [409:0] skid_record;
  logic         skid_last;
  logic [409:0] head_record;
  logic         head_last;
  logic [409:0] fill_record;
  logic         fill_last;
  logic         hold_advance;
  logic         pop_advance;

  assign push         = advance & valid_q[STAGES-1];
  assign fill_record  = skid_valid ? skid_record : record;
  assign fill_last    = skid_valid ? skid_last : last_q[STAGES-1];
  assign pop_advance  = ~(skid_valid & push);
  assign hold_advance = (2'(out_valid) + 2'(skid_valid) + 2'(push)) < 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance    <= 1'b0;
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_ready) begin
      advance    <= pop_advance;
      out_valid  <= skid_valid | push;
      skid_valid <= skid_valid & push;
    end else begin
      advance    <= hold_advance;
      out_valid  <= out_valid | push;
      skid_valid <= skid_valid | (out_valid & push);
    end
  end

  always_ff @(posedge clk) begin
    if (out_ready) begin
      head_record <= fill_record;
      head_last   <= fill_last;
      skid_record <= record;
      skid_last   <= last_q[STAGES-1];
    end else begin
      head_record <= out_valid ? head_record : fill_record;
      head_last   <= out_valid ? head_last : fill_last;
      skid_record <= skid_valid ? skid_record : record;
      skid_last   <= skid_valid ? skid_last : last_q[STAGES-1];
    end
  end

  assign in_ready = advance;
  assign out_data = {102'd0, head_record};
  // The last flag travels unreset beside the data, so it is qualified here
  assign out_last = head_last & out_valid;

endmodule
