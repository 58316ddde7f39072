// Sign and magnitude integer to FP32, round to nearest even, zero as +0
module fp_from_int #(
  parameter int W = 48
) (
  input  logic         sign,
  input  logic [W-1:0] magnitude,
  output logic [31:0]  result
);

  localparam int PW = (W > 26) ? W : 26;

  logic [PW-1:0] wide;
  // The leading one of the normalized value is implied, so its bit is not read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PW-1:0] normal;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]    count;
  logic [22:0]   kept;
  logic          guard;
  logic          sticky;
  logic          round_up;
  logic [23:0]   rounded;
  logic [7:0]    exponent;

  assign wide = PW'(magnitude);

  // leading zeros
  always_comb begin
    count = 8'(PW);
    for (int i = 0; i < PW; i++) begin
      if (wide[i]) begin
        count = 8'(PW - 1 - i);
      end
    end
  end

  assign normal = wide << count;
  assign kept   = normal[PW-2 -: 23];
  assign guard  = normal[PW-25];
  assign sticky = |normal[PW-26:0];

  // rounding
  assign round_up = guard & (sticky | kept[0]);
  assign rounded  = {1'b0, kept} + 24'(round_up);
  assign exponent = 8'(127 + PW - 1) - count + 8'(rounded[23]);

  always_comb begin
    if (wide == '0) begin
      result = '0;
    end else begin
      result = {sign, exponent, rounded[22:0]};
    end
  end

endmodule
