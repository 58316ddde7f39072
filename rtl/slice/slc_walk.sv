// Walk over the sorted bucket in B. Records are read at one a cycle into a
// small receive FIFO and leave from there on the particle stream. Each record
// that leaves also steps a window of the last nine keys, which compares key i
// with key i+8 to find the leaf level of every particle. Nine steps after a
// particle has entered the window its event (key, mass, leaf level, the level
// down to which its cells close, and the next particle's leaf level) goes to
// the moment unit. After the last record the window is flushed by nine more
// steps without a record.
module slc_walk (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         srt_done,
  input  logic [10:0]  srt_count,
  input  logic [4:0]   srt_level,

  output logic         wk_rd_en,
  output logic [9:0]   wk_rd_idx,
  input  logic [127:0] wk_rd_data,

  output logic         part_valid,
  input  logic         part_ready,
  output logic [127:0] part_data,
  output logic         part_last,

  output logic         ev_valid,
  input  logic         ev_ready,
  output logic [62:0]  ev_key,
  output logic [15:0]  ev_mass,
  output logic [9:0]   ev_index,
  output logic [4:0]   ev_level,
  output logic [4:0]   ev_next_level,
  output logic [4:0]   ev_close_level,
  output logic [4:0]   ev_bucket_level,
  output logic         ev_first,
  output logic         ev_last,

  output logic         idle
);

  localparam int RF_DEPTH = 5;
  localparam int WINDOW   = 9;

  logic              active_q;
  logic              pending_q;
  logic [10:0]       count_q;
  logic [4:0]        level_q;
  logic [10:0]       rd_next_q;
  logic [2:0]        rd_pipe_q;
  logic [127:0]      rf_data_q [RF_DEPTH];
  logic [2:0]        rf_wr_q;
  logic [2:0]        rf_rd_q;
  logic [2:0]        rf_count_q;
  logic [10:0]       step_q;
  logic [62:0]       win_key_q [WINDOW];
  logic [15:0]       win_mass_q [WINDOW];
  logic [20:0]       pair_q [WINDOW-1];
  logic [4:0]        leaf_level_q;

  logic              issue;
  logic              arrive;
  logic              start;
  logic              record_phase;
  logic              event_phase;
  logic              step;
  logic              walk_end;
  logic [3:0]        occupancy;
  logic [127:0]      head;
  logic [62:0]       head_key;
  logic [20:0]       pair_new;
  logic [20:0]       pair_any;
  logic [4:0]        pair_depth;
  logic [4:0]        next_level;
  logic [62:0]       near_diff;
  logic [4:0]        near_depth;
  logic [4:0]        close_level;
  logic [10:0]       event_index;

  // bucket start
  assign start = ~active_q & pending_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else if (srt_done) begin
      pending_q <= 1'b1;
    end else if (start) begin
      pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      count_q <= srt_count;
      level_q <= srt_level;
    end
  end

  // read issue
  // A read returns three cycles after its request and the FIFO must have room
  // for it then, so reads in flight count against the FIFO.
  assign occupancy = 4'(rf_count_q) + 4'(rd_pipe_q[0]) + 4'(rd_pipe_q[1]) + 4'(rd_pipe_q[2]);
  assign issue     = active_q & (rd_next_q != count_q) & (occupancy < 4'(RF_DEPTH));
  assign arrive    = rd_pipe_q[2];
  assign wk_rd_en  = issue;
  assign wk_rd_idx = rd_next_q[9:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_pipe_q <= '0;
    end else begin
      rd_pipe_q <= {rd_pipe_q[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      rd_next_q <= '0;
    end else if (issue) begin
      rd_next_q <= rd_next_q + 11'd1;
    end
  end

  // receive FIFO
  always_ff @(posedge clk) begin
    if (arrive) begin
      rf_data_q[rf_wr_q] <= wk_rd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rf_wr_q    <= '0;
      rf_rd_q    <= '0;
      rf_count_q <= '0;
    end else begin
      if (arrive) begin
        rf_wr_q <= (rf_wr_q == 3'(RF_DEPTH - 1)) ? 3'd0 : rf_wr_q + 3'd1;
      end
      if (step & record_phase) begin
        rf_rd_q <= (rf_rd_q == 3'(RF_DEPTH - 1)) ? 3'd0 : rf_rd_q + 3'd1;
      end
      rf_count_q <= rf_count_q + 3'(arrive) - 3'(step & record_phase);
    end
  end

  assign head     = rf_data_q[rf_rd_q];
  assign head_key = head[62:0];

  // step control
  // Step s takes record s into the window, for s below the bucket size, and
  // sends the event of particle s-9, for s of 9 and above.
  assign record_phase = active_q & (step_q < count_q);
  assign event_phase  = active_q & (step_q >= 11'(WINDOW));
  assign part_valid   = record_phase & (rf_count_q != 3'd0) & (~event_phase | ev_ready);
  assign part_data    = head;
  assign part_last    = (step_q == count_q - 11'd1);
  assign step         = record_phase ? (part_valid & part_ready) : (active_q & ev_ready);
  assign walk_end     = step & (step_q == count_q + 11'(WINDOW - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else if (start) begin
      active_q <= 1'b1;
    end else if (walk_end) begin
      active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      step_q <= '0;
    end else if (step) begin
      step_q <= step_q + 11'd1;
    end
  end

  // pair with the key eight places back
  // Bit 0 marks a real pair, bit l that the pair shares level l.
  always_comb begin
    logic [62:0] diff;
    logic        same;

    diff = win_key_q[7] ^ head_key;
    same = record_phase & (step_q >= 11'd8);
    pair_new[0] = same;
    for (int l = 1; l <= 20; l++) begin
      same = same & ~|diff[65-3*l -: 3];
      pair_new[l] = same;
    end
  end

  // deepest pair level around particle s-8
  always_comb begin
    pair_any = pair_new;
    for (int j = 0; j < WINDOW - 1; j++) begin
      pair_any = pair_any | pair_q[j];
    end
  end

  always_comb begin
    pair_depth = 5'd0;
    for (int l = 0; l <= 20; l++) begin
      if (pair_any[l]) begin
        pair_depth = 5'(l + 1);
      end
    end
  end

  assign next_level = (pair_depth > level_q) ? pair_depth : level_q;

  // common prefix of the event particle and the one after it
  assign near_diff = win_key_q[WINDOW-1] ^ win_key_q[WINDOW-2];

  always_comb begin
    logic same;

    same = 1'b1;
    near_depth = 5'd1;
    for (int l = 1; l <= 21; l++) begin
      same = same & ~|near_diff[65-3*l -: 3];
      if (same) begin
        near_depth = 5'(l + 1);
      end
    end
  end

  assign event_index = step_q - 11'(WINDOW);
  assign close_level = (near_depth > level_q) ? near_depth : level_q;

  // window
  always_ff @(posedge clk) begin
    if (step) begin
      win_key_q[0]  <= head_key;
      win_mass_q[0] <= head[78:63];
      for (int j = 1; j < WINDOW; j++) begin
        win_key_q[j]  <= win_key_q[j-1];
        win_mass_q[j] <= win_mass_q[j-1];
      end
      leaf_level_q <= next_level;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int j = 0; j < WINDOW - 1; j++) begin
        pair_q[j] <= '0;
      end
    end else if (step) begin
      pair_q[0] <= pair_new;
      for (int j = 1; j < WINDOW - 1; j++) begin
        pair_q[j] <= pair_q[j-1];
      end
    end
  end

  // event to the moment unit
  assign ev_valid        = step & event_phase;
  assign ev_key          = win_key_q[WINDOW-1];
  assign ev_mass         = win_mass_q[WINDOW-1];
  assign ev_index        = event_index[9:0];
  assign ev_level        = leaf_level_q;
  assign ev_next_level   = next_level;
  assign ev_last         = (event_index == count_q - 11'd1);
  assign ev_close_level  = ev_last ? level_q : close_level;
  assign ev_bucket_level = level_q;
  assign ev_first        = (event_index == 11'd0);

  assign idle = ~active_q & ~pending_q & (rf_count_q == 3'd0) & (rd_pipe_q == 3'd0);

  // checks
  // A particle whose cells do not close shares its leaf with the next one.
  a_leaf_run : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ev_valid && !ev_last && ev_close_level > ev_level |-> ev_next_level == ev_level);

  a_fifo_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    arrive |-> rf_count_q != 3'(RF_DEPTH) || (step & record_phase));

endmodule
