// Macro collar: one SRAM macro with its input flops, read capture, scan
// bypass and March compare. Functional and BIST requests are selected ahead
// of the input flops, which drive the macro pins directly. Read data passes
// the bypass mux into a capture flop that loads every cycle, and the BIST
// compare works on that flop against an expected word carried beside the read.
module slc_collar #(
  parameter int W  = 128,
  parameter int AW = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          f_ce,
  input  logic          f_we,
  input  logic [AW-1:0] f_addr,
  input  logic [W-1:0]  f_wdata,
  output logic [W-1:0]  rdata,
  input  logic          bist_en,
  input  logic          bist_clear,
  input  logic [7:0]    bist_addr,
  input  logic          bist_we,
  input  logic          bist_re,
  input  logic          bist_data,
  output logic          fail
);

  logic          bist_hit;
  logic          sel_ce;
  logic          sel_we;
  logic [AW-1:0] sel_addr;
  logic [W-1:0]  sel_wdata;
  logic          mem_ce;
  logic          mem_we;
  logic [AW-1:0] mem_addr;
  logic [W-1:0]  mem_wdata;
  logic [W-1:0]  mem_rdata;
  logic [2:0]    check;
  logic [2:0]    expect_bit;
  logic          mismatch;

  // BIST or functional request
  // A 64-word macro ignores March addresses above its depth.
  assign bist_hit = (8'(bist_addr >> AW) == 8'd0);

  always_comb begin
    if (bist_en) begin
      sel_ce    = (bist_we | bist_re) & bist_hit;
      sel_we    = bist_we & bist_hit;
      sel_addr  = bist_addr[AW-1:0];
      sel_wdata = {W{bist_data}};
    end else begin
      sel_ce    = f_ce;
      sel_we    = f_we;
      sel_addr  = f_addr;
      sel_wdata = f_wdata;
    end
  end

  // input flops at the macro pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mem_ce <= sel_ce;
      mem_we <= sel_we;
    end
  end

  always_ff @(posedge clk) begin
    mem_addr  <= sel_addr;
    mem_wdata <= sel_wdata;
  end

  // macro
  if (W == 128) begin : g_bank
    mem_256x128 u_mem (
      .clk   (clk),
      .ce    (mem_ce),
      .we    (mem_we),
      .addr  (mem_addr),
      .wdata (mem_wdata),
      .rdata (mem_rdata)
    );
  end else begin : g_stack
    mem_64x256 u_mem (
      .clk   (clk),
      .ce    (mem_ce),
      .we    (mem_we),
      .addr  (mem_addr),
      .wdata (mem_wdata),
      .rdata (mem_rdata)
    );
  end

  // scan bypass and capture
  always_ff @(posedge clk) begin
    rdata <= test_mode ? mem_wdata : mem_rdata;
  end

  // expected word beside the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 3'b000;
    end else begin
      check <= {check[1:0], bist_en & bist_re & bist_hit};
    end
  end

  always_ff @(posedge clk) begin
    expect_bit <= {expect_bit[1:0], bist_data};
  end

  // compare and sticky flag
  // The flag takes no reset. Every run clears it at its start, and a core
  // reset just after a run must not clear a result that the APB side is
  // about to copy.
  assign mismatch = expect_bit[2] ? ~&rdata : |rdata;

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      fail <= 1'b0;
    end else if (check[2] && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
