// Leading all-zero bytes of a value padded below to whole bytes, all of them
// for a zero value
module fp_leading_bytes #(
  parameter  int W  = 68,
  localparam int B  = (W + 7) / 8,
  localparam int CW = $clog2(B + 1)
) (
  input  logic [W-1:0]  value,
  output logic [CW-1:0] count
);

  logic [8*B-1:0] padded;
  logic [B-1:0]   empty;

  assign padded = (8 * B)'(value) << (8 * B - W);

  // byte 0 is the top one
  always_comb begin
    for (int i = 0; i < B; i++) begin
      empty[i] = ~|padded[8*B-1-8*i -: 8];
    end
    count = CW'(B);
    for (int i = B - 1; i >= 0; i--) begin
      if (!empty[i]) begin
        count = CW'(i);
      end
    end
  end

endmodule
