// Multiply-add on Booth digits: y = addend -/+ sum of digit(j) * b * 4^(j-FIRST)
// over digits FIRST to FIRST+COUNT-1, resolved to YW bits. The rows are
// inverted under their digit sign and the carry-in ones are added as single
// bits, so synthesis sees one multi-operand sum with a single carry chain.
module fp_booth_sum #(
  parameter int BW       = 47,
  parameter int AW       = 67,
  parameter int YW       = 69,
  parameter int FIRST    = 0,
  parameter int COUNT    = 6,
  parameter bit SUBTRACT = 1'b1
) (
  input  logic        [10:0]   neg,
  input  logic        [10:0]   one,
  input  logic        [10:0]   two,
  input  logic signed [BW-1:0] b,
  input  logic signed [AW-1:0] addend,
  output logic signed [YW-1:0] y
);

  logic signed [YW-1:0] wide;
  logic signed [YW-1:0] rows [COUNT];
  logic        [YW-1:0] ones;

  assign wide = YW'(b);

  // partial products
  for (genvar j = 0; j < COUNT; j++) begin : g_row
    logic signed [YW-1:0] size;

    assign size    = (one[FIRST+j] ? wide : '0) | (two[FIRST+j] ? (wide <<< 1) : '0);
    assign rows[j] = (size ^ {YW{neg[FIRST+j]}}) <<< (2 * j);
  end

  // carry-in of the inverted rows
  always_comb begin
    ones = '0;
    for (int j = 0; j < COUNT; j++) begin
      ones[2*j] = neg[FIRST+j];
    end
  end

  // reduction
  always_comb begin
    y = YW'(addend);
    for (int j = 0; j < COUNT; j++) begin
      if (SUBTRACT) begin
        y = y - rows[j];
      end else begin
        y = y + rows[j];
      end
    end
    if (SUBTRACT) begin
      y = y - signed'(ones);
    end else begin
      y = y + signed'(ones);
    end
  end

endmodule
