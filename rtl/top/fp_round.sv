// FP32 from a normalized significand and its rounding decision, +0 for zero
module fp_round (
  input  logic        sign,
  input  logic [7:0]  exponent,
  input  logic [23:0] kept,
  input  logic        round_up,
  input  logic        zero,
  output logic [31:0] result
);

  // The leading one is implied, so bit 23 is not read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] rounded;
  /* verilator lint_on UNUSEDSIGNAL */

  assign rounded = {1'b0, kept} + 25'(round_up);
  assign result  = zero ? 32'd0 : {sign, exponent + 8'(rounded[24]), rounded[22:0]};

endmodule
