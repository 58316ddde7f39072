// FP32 multiplier in two stages, round to nearest even. The significand of a
// comes as 13 radix-4 Booth digits formed a stage ahead, so the first stage
// only selects multiples of b and sums them in two resolved halves (digits
// 0 to 5 and 6 to 12); the second adds the halves, normalizes and rounds.
// Setting increment adds one unit in the last place of b, as one more row,
// which carries a rounding of b that is still pending. Zero gives +0.
module fp_mul (
  input  logic        clk,
  input  logic        enable,
  input  logic [31:0] a,
  input  logic [12:0] a_neg,
  input  logic [12:0] a_one,
  input  logic [12:0] a_two,
  input  logic [31:0] b,
  input  logic        increment,
  output logic [31:0] result
);

  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic signed [37:0] low_sum;
  logic signed [37:0] high_sum;
  logic        zero;
  logic [7:0]  exponent;

  logic signed [37:0] high_q;
  logic signed [25:0] low_q;
  logic        sticky_q;
  logic        zero_q;
  logic        sign_q;
  logic [7:0]  exponent_q;

  // The sum is the product over 2^12, below 2^36, so its top bits are zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [37:0] sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [22:0] kept;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [23:0] rounded;
  logic [7:0]  exponent_out;

  assign a_significand = {1'b1, a[22:0]};
  assign b_significand = {1'b1, b[22:0]};

  // rows of the two halves
  always_comb begin
    low_sum  = increment ? 38'(a_significand) : 38'd0;
    high_sum = '0;
    for (int j = 0; j < 13; j++) begin
      logic        [25:0] size;
      logic signed [26:0] row;
      size = (a_one[j] ? 26'(b_significand) : 26'd0) | (a_two[j] ? {1'b0, b_significand, 1'b0} : 26'd0);
      row  = signed'({1'b0, size} ^ {27{a_neg[j]}});
      if (j < 6) begin
        low_sum = low_sum + (38'(row) <<< (2 * j)) + (38'(a_neg[j]) << (2 * j));
      end else begin
        high_sum = high_sum + (38'(row) <<< (2 * (j - 6))) + (38'(a_neg[j]) << (2 * (j - 6)));
      end
    end
  end

  assign zero     = (a[30:23] == 8'd0) | (b[30:23] == 8'd0);
  assign exponent = a[30:23] + b[30:23] - 8'd127;

  always_ff @(posedge clk) begin
    if (enable) begin
      high_q     <= high_sum;
      low_q      <= 26'(low_sum >>> 12);
      sticky_q   <= |low_sum[11:0];
      zero_q     <= zero;
      sign_q     <= a[31] ^ b[31];
      exponent_q <= exponent;
    end
  end

  // normalize and round
  assign sum = high_q + 38'(low_q);

  always_comb begin
    if (sum[35]) begin
      kept         = sum[34:12];
      guard        = sum[11];
      sticky       = (|sum[10:0]) | sticky_q;
      exponent_out = exponent_q + 8'd1;
    end else begin
      kept         = sum[33:11];
      guard        = sum[10];
      sticky       = (|sum[9:0]) | sticky_q;
      exponent_out = exponent_q;
    end
  end

  assign round_up = guard & (sticky | kept[0]);
  assign rounded  = {1'b0, kept} + 24'(round_up);

  always_comb begin
    if (zero_q) begin
      result = '0;
    end else begin
      result = {sign_q, exponent_out + 8'(rounded[23]), rounded[22:0]};
    end
  end

endmodule
