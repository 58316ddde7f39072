// Reset synchronizer: the asynchronous reset input becomes a synchronous
// active-low reset. The first stages have no reset of their own because
// ASAP7 scan flops have none; a held reset fills them with zeros.
module cell_rst_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic meta;

  always_ff @(posedge clk) begin
    meta       <= rst_async_n;
    rst_sync_n <= meta;
  end

endmodule
