// FP32 multiplier in two stages, round to nearest even. The first stage
// forms the product of the significands as two resolved halves split at
// bit 12 of b, the second adds them, normalizes and rounds. Setting
// increment adds one unit in the last place of b before the product, which
// carries the rounding of the reciprocal. Zero gives +0.
module fp_mul (
  input  logic        clk,
  input  logic        enable,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        increment,
  output logic [31:0] result
);

  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [35:0] high_product;
  logic [12:0] low_factor;
  logic [36:0] low_product;
  logic        zero;
  logic [7:0]  exponent;

  logic [35:0] high_q;
  logic [24:0] low_q;
  logic        sticky_q;
  logic        zero_q;
  logic        sign_q;
  logic [7:0]  exponent_q;

  logic [35:0] sum;
  logic [22:0] kept;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [23:0] rounded;
  logic [7:0]  exponent_out;

  // partial products
  assign a_significand = {1'b1, a[22:0]};
  assign b_significand = {1'b1, b[22:0]};
  assign high_product  = a_significand * b_significand[23:12];
  assign low_factor    = {1'b0, b_significand[11:0]} + 13'(increment);
  assign low_product   = a_significand * low_factor;
  assign zero          = (a[30:23] == 8'd0) | (b[30:23] == 8'd0);
  assign exponent      = a[30:23] + b[30:23] - 8'd127;

  always_ff @(posedge clk) begin
    if (enable) begin
      high_q     <= high_product;
      low_q      <= low_product[36:12];
      sticky_q   <= |low_product[11:0];
      zero_q     <= zero;
      sign_q     <= a[31] ^ b[31];
      exponent_q <= exponent;
    end
  end

  // normalize and round
  assign sum = high_q + 36'(low_q);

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
