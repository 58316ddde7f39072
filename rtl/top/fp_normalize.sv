// Significand of a nonzero unsigned value shifted left by its leading zeros:
// the top 24 bits and the round-to-nearest-even decision
module fp_normalize #(
  parameter  int W  = 68,
  localparam int CW = $clog2(W + 1)
) (
  input  logic [W-1:0]  value,
  input  logic [CW-1:0] zeros,
  output logic [23:0]   kept,
  output logic          round_up
);

  logic [W-1:0] normal;
  logic         guard;
  logic         sticky;

  assign normal   = value << zeros;
  assign kept     = normal[W-1 -: 24];
  assign guard    = normal[W-25];
  assign sticky   = |normal[W-26:0];
  assign round_up = guard & (sticky | kept[0]);

endmodule
