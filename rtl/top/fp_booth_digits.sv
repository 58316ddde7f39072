// Radix-4 Booth digits of a 21-bit signed multiplier
module fp_booth_digits (
  input  logic signed [20:0] value,
  output logic        [10:0] neg,
  output logic        [10:0] one,
  output logic        [10:0] two
);

  logic [22:0] bits;

  assign bits = {value[20], value, 1'b0};

  always_comb begin
    for (int j = 0; j < 11; j++) begin
      neg[j] = bits[2*j+2];
      one[j] = bits[2*j+1] ^ bits[2*j];
      two[j] = (bits[2*j+2] & ~bits[2*j+1] & ~bits[2*j]) | (~bits[2*j+2] & bits[2*j+1] & bits[2*j]);
    end
  end

endmodule
