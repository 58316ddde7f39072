// APB register file in the APB clock domain. Every crossing to the core is a
// four-phase handshake or a Gray-coded counter through cell_sync, and the
// level and fail data are only sampled while their handshake holds them still.
// BIST done and busy live here, so a status read right after START never sees
// the previous run's result.
module otb_apb #(
  parameter int SLICES = 8
) (
  input  logic                   pclk,
  input  logic                   rst_n,

  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  // Only word accesses are decoded, so bits 1:0 are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]            apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  input  logic                   core_rst_n,
  output logic                   level_req,
  output logic [4:0]             level_data,
  input  logic                   level_ack,
  output logic                   bist_req,
  input  logic                   bist_end,
  input  logic [10*SLICES-1:0]   bist_fail,
  input  logic                   error_req,
  output logic                   error_ack,
  input  logic [15:0]            buckets_in_gray,
  input  logic [15:0]            buckets_out_gray
);

  localparam logic [31:0] ID_VALUE = 32'h4F54_4201;

  localparam logic [9:0] ID          = 10'h000;
  localparam logic [9:0] BUCKET_LVL  = 10'h001;
  localparam logic [9:0] BIST_CTRL   = 10'h002;
  localparam logic [9:0] BIST_STATUS = 10'h003;
  localparam logic [9:0] BIST_FAIL0  = 10'h004;
  localparam logic [9:0] BIST_FAIL1  = 10'h005;
  localparam logic [9:0] BIST_FAIL2  = 10'h006;
  localparam logic [9:0] ERROR       = 10'h007;
  localparam logic [9:0] BUCKETS_IN  = 10'h008;
  localparam logic [9:0] BUCKETS_OUT = 10'h009;

  logic                 access;
  logic                 write;
  logic                 setup;
  logic [9:0]           index;
  logic                 refused;
  logic [31:0]          read_word;

  logic                 core_up;
  logic                 core_up_q;
  logic                 level_ack_sync;
  logic                 bist_end_sync;
  logic                 error_req_sync;
  logic [15:0]          in_gray_sync;
  logic [15:0]          out_gray_sync;
  logic [15:0]          buckets_in;
  logic [15:0]          buckets_out;

  logic [4:0]           level_q;
  logic                 level_write;
  logic                 level_dirty_q;
  logic                 level_send;

  logic                 start;
  logic                 busy_q;
  logic                 done_q;
  logic [10*SLICES-1:0] fail_q;
  logic [79:0]          fail_word;

  logic                 error_q;

  // crossings
  // The core reset port is watched directly, so BIST state clears within a
  // few pclk whatever the clock ratio. A transfer started before the core's
  // reset pipeline has finished simply waits for the core's acknowledge.
  // The views of core state take no APB reset: they follow the core through
  // it, so the first transfer after an APB reset already sees the core as it
  // is, and the handshakes pick up from the core's side.
  cell_sync u_sync_core_rst (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_up)
  );

  cell_sync u_sync_level_ack (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (level_ack),
    .q     (level_ack_sync)
  );

  cell_sync u_sync_bist_end (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (bist_end),
    .q     (bist_end_sync)
  );

  cell_sync u_sync_error_req (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (error_req),
    .q     (error_req_sync)
  );

  for (genvar i = 0; i < 16; i++) begin : g_gray
    cell_sync u_sync_in (
      .clk   (pclk),
      .rst_n (1'b1),
      .d     (buckets_in_gray[i]),
      .q     (in_gray_sync[i])
    );

    cell_sync u_sync_out (
      .clk   (pclk),
      .rst_n (1'b1),
      .d     (buckets_out_gray[i]),
      .q     (out_gray_sync[i])
    );
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      buckets_in[i]  = ^(in_gray_sync >> i);
      buckets_out[i] = ^(out_gray_sync >> i);
    end
  end

  // bus
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
    end
  end

  assign access = apb_psel & apb_penable & apb_pready;
  assign write  = access & apb_pwrite;
  assign index  = apb_paddr[11:2];

  always_comb begin
    case (index)
      ID, BIST_STATUS, BIST_FAIL0, BIST_FAIL1, BIST_FAIL2,
      BUCKETS_IN, BUCKETS_OUT: refused = apb_pwrite;
      BUCKET_LVL:              refused = apb_pwrite & (apb_pwdata > 32'd20);
      BIST_CTRL, ERROR:        refused = 1'b0;
      default:                 refused = 1'b1;
    endcase
  end

  assign fail_word = 80'(fail_q);

  always_comb begin
    case (index)
      ID:          read_word = ID_VALUE;
      BUCKET_LVL:  read_word = {27'd0, level_q};
      BIST_STATUS: read_word = {29'd0, |fail_q, busy_q, done_q};
      BIST_FAIL0:  read_word = fail_word[31:0];
      BIST_FAIL1:  read_word = fail_word[63:32];
      BIST_FAIL2:  read_word = {16'd0, fail_word[79:64]};
      ERROR:       read_word = {31'd0, error_q};
      BUCKETS_IN:  read_word = {16'd0, buckets_in};
      BUCKETS_OUT: read_word = {16'd0, buckets_out};
      default:     read_word = 32'd0;
    endcase
  end

  // Read data and the error response are registered in every cycle of a
  // transfer but its last, so the access phase drives them from flops with
  // no wait state. A write takes effect at the end of its access phase, one
  // edge before the next transfer's setup edge samples the registers, so a
  // read right after a write already sees it.
  assign setup = apb_psel & ~(apb_penable & apb_pready);

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      apb_prdata  <= 32'd0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pslverr <= setup & refused;
      if (setup) begin
        apb_prdata <= read_word;
      end
    end
  end

  // BUCKET_LEVEL and its core copy
  // The value is sent again whenever the core leaves reset, and a write that
  // lands during a transfer waits in level_dirty_q for the next one.
  assign level_write = write & (index == BUCKET_LVL) & ~refused;
  assign level_send  = level_dirty_q & core_up & ~level_req & ~level_ack_sync;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      level_q       <= 5'd0;
      level_dirty_q <= 1'b1;
      level_req     <= 1'b0;
      core_up_q     <= 1'b0;
    end else begin
      core_up_q     <= core_up;
      level_dirty_q <= level_write | (core_up & ~core_up_q) | (level_dirty_q & ~level_send);
      level_req     <= level_send | (level_req & ~level_ack_sync);
      if (level_write) begin
        level_q <= apb_pwdata[4:0];
      end
    end
  end

  // Held from the request until the acknowledge, and deliberately not reset,
  // so an APB reset cannot change it under a core sample.
  always_ff @(posedge pclk) begin
    if (level_send) begin
      level_data <= level_q;
    end
  end

  // BIST
  assign start = write & (index == BIST_CTRL) & apb_pwdata[0];

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      busy_q   <= 1'b0;
      done_q   <= 1'b0;
      bist_req <= 1'b0;
      fail_q   <= '0;
    end else begin
      if (start && !busy_q) begin
        busy_q <= 1'b1;
        done_q <= 1'b0;
        fail_q <= '0;
      end
      if (busy_q && bist_req && bist_end_sync) begin
        busy_q   <= 1'b0;
        done_q   <= 1'b1;
        bist_req <= 1'b0;
        fail_q   <= bist_fail;
      end else if (busy_q && !bist_req && !bist_end_sync) begin
        bist_req <= 1'b1;
      end
      if (!core_up) begin
        busy_q   <= 1'b0;
        bist_req <= 1'b0;
      end
    end
  end

  // ERROR
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      error_ack <= 1'b0;
      error_q   <= 1'b0;
    end else begin
      error_ack <= error_req_sync;
      if (error_req_sync && !error_ack) begin
        error_q <= 1'b1;
      end else if (write && index == ERROR && apb_pwdata[0]) begin
        error_q <= 1'b0;
      end
    end
  end

endmodule
