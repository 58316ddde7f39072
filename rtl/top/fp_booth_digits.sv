// Radix-4 Booth digits of a signed multiplier
module fp_booth_digits #(
  parameter  int W = 21,
  localparam int N = (W + 1) / 2
) (
  input  logic signed [W-1:0] value,
  output logic        [N-1:0] neg,
  output logic        [N-1:0] one,
  output logic        [N-1:0] two
);

  logic [2*N:0] bits;

  assign bits = {(2*N)'(value), 1'b0};

  always_comb begin
    for (int j = 0; j < N; j++) begin
      neg[j] = bits[2*j+2];
      one[j] = bits[2*j+1] ^ bits[2*j];
      two[j] = (bits[2*j+2] & ~bits[2*j+1] & ~bits[2*j]) | (~bits[2*j+2] & bits[2*j+1] & bits[2*j]);
    end
  end

endmodule
