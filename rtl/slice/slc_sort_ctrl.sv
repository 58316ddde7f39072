// Pass sequencer of the slice sort. A loaded bucket in A is sorted by 11
// stable passes, odd passes from A to B and even passes from B to A, once the
// previous bucket has released B. Before each pass the histogram is turned
// into start pointers four bins a cycle in a two-stage pipeline, and the read
// side starts while the last chunks are still being written, timed so that
// the first pair reaches the pointer table after the last chunk.
module slc_sort_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bkt_ready,
  input  logic [10:0] bkt_count,
  input  logic [4:0]  bkt_level,
  output logic        sort_take,
  output logic        a_release,
  input  logic        wk_done,
  output logic        srt_done,
  output logic [10:0] srt_count,
  output logic [4:0]  srt_level,
  output logic        rd_start,
  output logic [10:0] rd_count,
  input  logic        rd_active,
  input  logic        rd_idle,
  input  logic        wr_idle,
  output logic [3:0]  pass,
  output logic        next_en,
  output logic        src_b,
  output logic        dst_b,
  output logic        pfx_rd,
  output logic [3:0]  pfx_rd_idx,
  input  logic [39:0] pfx_hist,
  output logic        pfx_wr,
  output logic [3:0]  pfx_wr_idx,
  output logic [39:0] pfx_wr_data,
  output logic        idle
);

  // The first pair of a pass is read this many cycles after the prefix sum
  // starts. It reaches the pointer table five cycles later, in the first cycle
  // that sees the last chunk, and one cycle earlier breaks the sort.
  localparam logic [4:0] ReadStep = 5'd12;
  localparam logic [4:0] DoneStep = 5'd17;

  typedef enum logic [1:0] {
    Idle,
    Prefix,
    Run,
    Finish
  } state_t;

  state_t      state;
  logic        b_held;
  logic [4:0]  level;
  logic        release_due;
  logic        pfx_go;
  logic [4:0]  step;
  logic        pfx_done;
  logic        s1_valid;
  logic [3:0]  s1_idx;
  logic [9:0]  s1_h0;
  logic [9:0]  s1_h01;
  logic [9:0]  s1_h2;
  logic [9:0]  s1_h23;
  logic [9:0]  acc;
  logic [9:0]  h [4];

  // pass sequence
  assign sort_take = state == Idle && bkt_ready && !b_held;
  assign rd_start  = state == Prefix && step >= ReadStep && wr_idle;
  assign pfx_go    = sort_take || (state == Run && rd_idle && pass != 4'd11);
  assign a_release = release_due && !rd_active && pfx_done;
  assign next_en   = pass != 4'd11;
  assign idle      = state == Idle && !b_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= Idle;
    end else begin
      case (state)
        Idle: begin
          if (sort_take) begin
            state <= Prefix;
          end
        end
        Prefix: begin
          if (rd_start) begin
            state <= Run;
          end
        end
        Run: begin
          if (rd_idle) begin
            state <= pass == 4'd11 ? Finish : Prefix;
          end
        end
        default: begin
          if (wr_idle && !release_due) begin
            state <= Idle;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass <= '0;
    end else if (sort_take) begin
      pass <= 4'd1;
    end else if (pfx_go) begin
      pass <= pass + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (sort_take) begin
      rd_count <= bkt_count;
      level    <= bkt_level;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      src_b <= 1'b0;
      dst_b <= 1'b1;
    end else if (rd_start) begin
      src_b <= !pass[0];
      dst_b <= pass[0];
    end
  end

  // B stays with the bucket until the walk lets it go
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_held <= 1'b0;
    end else if (sort_take) begin
      b_held <= 1'b1;
    end else if (wk_done) begin
      b_held <= 1'b0;
    end
  end

  // A is free once pass 11 has issued its last read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_due <= 1'b0;
    end else if (rd_start && pass == 4'd11) begin
      release_due <= 1'b1;
    end else if (a_release) begin
      release_due <= 1'b0;
    end
  end

  // sorted bucket to the walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      srt_done <= 1'b0;
    end else begin
      srt_done <= state == Finish && wr_idle && !release_due;
    end
  end

  always_ff @(posedge clk) begin
    if (state == Finish && wr_idle && !release_due) begin
      srt_count <= rd_count;
      srt_level <= level;
    end
  end

  // prefix sum, stage 1: chunk read and pair sums
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= DoneStep;
    end else if (pfx_go) begin
      step <= 5'd1;
    end else if (!pfx_done) begin
      step <= step + 5'd1;
    end
  end

  assign pfx_done   = step == DoneStep;
  assign pfx_rd     = pfx_go || step < 5'd16;
  assign pfx_rd_idx = pfx_go ? 4'd0 : step[3:0];
  assign {h[3], h[2], h[1], h[0]} = pfx_hist;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= pfx_rd;
    end
  end

  always_ff @(posedge clk) begin
    s1_idx <= pfx_rd_idx;
    s1_h0  <= h[0];
    s1_h01 <= h[0] + h[1];
    s1_h2  <= h[2];
    s1_h23 <= h[2] + h[3];
  end

  // stage 2: running base and table write
  assign pfx_wr      = s1_valid;
  assign pfx_wr_idx  = s1_idx;
  assign pfx_wr_data = {acc + s1_h01 + s1_h2, acc + s1_h01, acc + s1_h0, acc};

  always_ff @(posedge clk) begin
    if (pfx_go) begin
      acc <= '0;
    end else if (s1_valid) begin
      acc <= acc + s1_h01 + s1_h23;
    end
  end

  a_take_loaded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) sort_take |-> bkt_count != '0);

endmodule
