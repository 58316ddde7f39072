// Significand of a nonzero unsigned value shifted left by its leading zeros,
// the top 24 bits and the round-to-nearest-even decision. The leading zero
// bytes come counted a stage ahead, so only the last eight places of the
// shift wait for a count here. The count can come in several copies, each
// steering its own share of the coarse shift.
module fp_normalize #(
  parameter  int W      = 68,
  parameter  int COPIES = 1,
  localparam int B  = (W + 7) / 8,
  localparam int BW = $clog2(B + 1),
  localparam int CW = $clog2(8 * B + 1)
) (
  input  logic [W-1:0]              value,
  input  logic [COPIES-1:0][BW-1:0] bytes,
  output logic [23:0]               kept,
  output logic                      round_up,
  output logic [CW-1:0]             zeros
);

  localparam int PW = 8 * B;

  logic [PW-1:0] coarse;
  logic [2:0]    fine;
  logic [PW-1:0] normal;
  logic          guard;
  logic          sticky;

  for (genvar k = 0; k < COPIES; k++) begin : g_copy
    localparam int LOW  = k * PW / COPIES;
    localparam int HIGH = (k + 1) * PW / COPIES - 1;

    // each copy keeps only its share
    /* verilator lint_off UNUSEDSIGNAL */
    logic [PW-1:0] shifted;
    /* verilator lint_on UNUSEDSIGNAL */

    assign shifted          = (PW'(value) << (PW - W)) << {bytes[k], 3'b000};
    assign coarse[HIGH:LOW] = shifted[HIGH:LOW];
  end

  always_comb begin
    fine = 3'd7;
    for (int i = 0; i < 8; i++) begin
      if (coarse[PW-8+i]) begin
        fine = 3'(7 - i);
      end
    end
  end

  assign normal   = coarse << fine;
  assign kept     = normal[PW-1 -: 24];
  assign guard    = normal[PW-25];
  assign sticky   = |normal[PW-26:0];
  assign round_up = guard & (sticky | kept[0]);
  assign zeros    = CW'({bytes[COPIES-1], 3'b000}) + CW'(fine);

endmodule
