// Two restoring radix-4 steps of the reciprocal division. The divisor is
// normalized (bit 25 set) and its triple is given, so each digit needs only
// three parallel subtractions.
module fp_recip_step (
  input  logic [25:0] partial,
  input  logic [25:0] divisor,
  input  logic [27:0] triple,
  output logic [25:0] partial_next,
  output logic [3:0]  digits
);

  always_comb begin
    logic [25:0] current;
    // A kept difference stays below the divisor, so only its low 26 bits
    // and the sign are read.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [28:0] times4;
    logic [28:0] minus1;
    logic [28:0] minus2;
    logic [28:0] minus3;
    /* verilator lint_on UNUSEDSIGNAL */
    current = partial;
    for (int step = 0; step < 2; step++) begin
      times4 = {1'b0, current, 2'b00};
      minus1 = times4 - {3'b000, divisor};
      minus2 = times4 - {2'b00, divisor, 1'b0};
      minus3 = times4 - {1'b0, triple};
      if (!minus3[28]) begin
        digits[3-2*step -: 2] = 2'd3;
        current = minus3[25:0];
      end else if (!minus2[28]) begin
        digits[3-2*step -: 2] = 2'd2;
        current = minus2[25:0];
      end else if (!minus1[28]) begin
        digits[3-2*step -: 2] = 2'd1;
        current = minus1[25:0];
      end else begin
        digits[3-2*step -: 2] = 2'd0;
        current = times4[25:0];
      end
    end
    partial_next = current;
  end

endmodule
