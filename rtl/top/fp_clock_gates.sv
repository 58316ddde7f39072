// Clock gates for a set of register groups. Every gate takes its enable from
// a copy of one enable flop, and a copy serves at most eight gates so that it
// can be placed among them.
module fp_clock_gates #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable_next,
  output logic [N-1:0] gclk
);

  localparam int COPIES = (N + 7) / 8;

  logic [COPIES-1:0] enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= '0;
    end else begin
      enable <= {COPIES{enable_next}};
    end
  end

  for (genvar g = 0; g < N; g++) begin : g_gate
    cell_icg u_icg (
      .clk     (clk),
      .en      (enable[g/8]),
      .test_en (scan_en),
      .gclk    (gclk[g])
    );
  end

endmodule
