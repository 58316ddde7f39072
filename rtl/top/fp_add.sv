// FP32 adder in two stages, round to nearest even. The first stage aligns
// either operand to the other with guard, round and sticky bits (sticky
// folded into the lowest bit) and adds or subtracts the significands both
// ways at once; the exponent compare only picks the result, which keeps it
// off the path through the shifter. With equal exponents a subtraction may
// come out negative, so the reverse difference is formed beside it and
// chosen by a significand compare. The second stage normalizes and rounds.
// An exact zero gives +0.
module fp_add (
  input  logic        clk,
  input  logic        enable,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [8:0]  a_over;
  logic [7:0]  b_over;
  logic        a_first;
  logic        level;
  logic        reverse;
  logic        subtract;
  logic [26:0] a_aligned;
  logic [26:0] b_aligned;
  logic [27:0] a_large;
  logic [27:0] b_large;
  logic [27:0] swapped;
  logic [27:0] sum;

  logic [27:0] sum_q;
  logic [7:0]  exponent_q;
  logic        sign_q;

  logic [4:0]  count;
  // The leading one of the normalized sum is implied, so its bit is not read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [26:0] normal;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [22:0] kept;
  logic        guard;
  logic        sticky;
  logic [7:0]  exponent;
  logic        round_up;
  logic [23:0] rounded;

  // exponents
  assign a_significand = (a[30:23] == 8'd0) ? 24'd0 : {1'b1, a[22:0]};
  assign b_significand = (b[30:23] == 8'd0) ? 24'd0 : {1'b1, b[22:0]};
  assign a_over        = {1'b0, a[30:23]} - {1'b0, b[30:23]};
  assign b_over        = b[30:23] - a[30:23];
  assign a_first       = ~a_over[8];
  assign level         = a[30:23] == b[30:23];
  assign subtract      = a[31] ^ b[31];
  assign reverse       = subtract & level & (a_significand < b_significand);

  // each operand aligned to the other
  fp_align u_align_b (
    .significand (b_significand),
    .distance    (a_over[7:0]),
    .aligned     (b_aligned)
  );

  fp_align u_align_a (
    .significand (a_significand),
    .distance    (b_over),
    .aligned     (a_aligned)
  );

  // add or subtract
  assign a_large = subtract ? {1'b0, a_significand, 3'b000} - {1'b0, b_aligned} : {1'b0, a_significand, 3'b000} + {1'b0, b_aligned};
  assign b_large = subtract ? {1'b0, b_significand, 3'b000} - {1'b0, a_aligned} : {1'b0, b_significand, 3'b000} + {1'b0, a_aligned};
  assign swapped = {1'b0, b_significand, 3'b000} - {1'b0, a_significand, 3'b000};
  assign sum     = reverse ? swapped : (a_first ? a_large : b_large);

  always_ff @(posedge clk) begin
    if (enable) begin
      sum_q      <= sum;
      exponent_q <= a_first ? a[30:23] : b[30:23];
      sign_q     <= reverse ? b[31] : (a_first ? a[31] : b[31]);
    end
  end

  // normalize
  always_comb begin
    count = 5'd27;
    for (int i = 0; i < 27; i++) begin
      if (sum_q[i]) begin
        count = 5'(26 - i);
      end
    end
  end

  assign normal = sum_q[26:0] << count;

  always_comb begin
    if (sum_q[27]) begin
      kept     = sum_q[26:4];
      guard    = sum_q[3];
      sticky   = |sum_q[2:0];
      exponent = exponent_q + 8'd1;
    end else begin
      kept     = normal[25:3];
      guard    = normal[2];
      sticky   = |normal[1:0];
      exponent = exponent_q - 8'(count);
    end
  end

  // round
  assign round_up = guard & (sticky | kept[0]);
  assign rounded  = {1'b0, kept} + 24'(round_up);

  always_comb begin
    if (sum_q == '0) begin
      result = '0;
    end else begin
      result = {sign_q, exponent + 8'(rounded[23]), rounded[22:0]};
    end
  end

endmodule
