// Significand shifted right by an exponent difference into 27 bits, with the
// bits shifted out folded into the lowest one as sticky
module fp_align (
  input  logic [23:0] significand,
  input  logic [7:0]  distance,
  output logic [26:0] aligned
);

  logic [26:0] wide;
  logic [26:0] shifted;
  logic        lost;

  assign wide = {significand, 3'b000};

  always_comb begin
    if (distance > 8'd26) begin
      shifted = '0;
      lost    = |wide;
    end else begin
      shifted = wide >> distance;
      lost    = |(wide & ~(27'h7ffffff << distance));
    end
  end

  assign aligned = {shifted[26:1], shifted[0] | lost};

endmodule
