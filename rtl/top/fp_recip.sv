// Reciprocal of the mass by restoring radix-4 division, two digits a stage
// over six stages. The divisor arrives normalized (bit 25 set) with its
// triple and the first partial remainder 2^26 - divisor, so the leading
// quotient bit is always 1 and 24 more bits follow. For a power of two the
// remainder stays equal to the divisor and the quotient comes out all ones,
// which the rounding increment of the multiplier turns into the exact value.
module fp_recip (
  input  logic        clk,
  input  logic        enable,
  input  logic [25:0] divisor,
  input  logic [27:0] triple,
  input  logic [25:0] remainder,
  input  logic [4:0]  shift,
  input  logic        zero,
  output logic [23:0] quotient,
  output logic [24:0] divisor_out,
  output logic [4:0]  shift_out,
  output logic        zero_out
);

  localparam int STAGES = 6;

  logic [25:0] divisor_q   [STAGES];
  logic [24:0] divisor_last;
  logic [27:0] triple_q    [STAGES];
  logic [25:0] remainder_q [STAGES];
  logic [4:0]  shift_q     [STAGES+1];
  logic        zero_q      [STAGES+1];
  logic [25:0] remainder_next [STAGES];
  logic [3:0]  digits         [STAGES];

  assign divisor_q[0]   = divisor;
  assign triple_q[0]    = triple;
  assign remainder_q[0] = remainder;
  assign shift_q[0]     = shift;
  assign zero_q[0]      = zero;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage

    logic [4*s+3:0] quotient_q;

    // two radix-4 steps
    always_comb begin
      logic [25:0] partial;
      // A kept difference stays below the divisor, so only its low 26 bits
      // and the sign are read.
      /* verilator lint_off UNUSEDSIGNAL */
      logic [28:0] times4;
      logic [28:0] minus1;
      logic [28:0] minus2;
      logic [28:0] minus3;
      /* verilator lint_on UNUSEDSIGNAL */
      partial = remainder_q[s];
      for (int step = 0; step < 2; step++) begin
        times4 = {1'b0, partial, 2'b00};
        minus1 = times4 - {3'b000, divisor_q[s]};
        minus2 = times4 - {2'b00, divisor_q[s], 1'b0};
        minus3 = times4 - {1'b0, triple_q[s]};
        if (!minus3[28]) begin
          digits[s][3-2*step -: 2] = 2'd3;
          partial = minus3[25:0];
        end else if (!minus2[28]) begin
          digits[s][3-2*step -: 2] = 2'd2;
          partial = minus2[25:0];
        end else if (!minus1[28]) begin
          digits[s][3-2*step -: 2] = 2'd1;
          partial = minus1[25:0];
        end else begin
          digits[s][3-2*step -: 2] = 2'd0;
          partial = times4[25:0];
        end
      end
      remainder_next[s] = partial;
    end

    always_ff @(posedge clk) begin
      if (enable) begin
        shift_q[s+1] <= shift_q[s];
        zero_q[s+1]  <= zero_q[s];
      end
    end

    if (s == 0) begin : g_first
      always_ff @(posedge clk) begin
        if (enable) begin
          quotient_q <= digits[s];
        end
      end
    end else begin : g_next
      always_ff @(posedge clk) begin
        if (enable) begin
          quotient_q <= {g_stage[s-1].quotient_q, digits[s]};
        end
      end
    end

    if (s < STAGES - 1) begin : g_carry
      always_ff @(posedge clk) begin
        if (enable) begin
          divisor_q[s+1]   <= divisor_q[s];
          triple_q[s+1]    <= triple_q[s];
          remainder_q[s+1] <= remainder_next[s];
        end
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        if (enable) begin
          divisor_last <= divisor_q[s][24:0];
        end
      end
    end

  end

  assign quotient    = g_stage[STAGES-1].quotient_q;
  assign divisor_out = divisor_last;
  assign shift_out   = shift_q[STAGES];
  assign zero_out    = zero_q[STAGES];

endmodule
