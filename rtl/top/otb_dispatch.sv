// Bucket dispatch at the north port. We decide a cycle ahead whether the next
// record may be taken, so in_ready comes straight from a flop and an accepted
// record never waits. A bucket's first record is let in only when a slice is
// idle, fewer than 16 buckets are in the block and the BIST hold allows it,
// and its slice is chosen before it arrives. Records leave with the Morton
// key in place of x, y and z, framed at in_last or at the 1,024th record.
module otb_dispatch #(
  parameter int SLICES = 8
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              in_valid,
  output logic              in_ready,
  input  logic [127:0]      in_data,
  input  logic              in_last,

  output logic              ld_valid,
  output logic              ld_fill,
  output logic              ld_last,
  output logic [2:0]        ld_slice,
  output logic [4:0]        ld_level,
  output logic [126:0]      ld_data,
  output logic [SLICES-1:0] ld_upstream,
  input  logic [SLICES-1:0] ld_free,
  input  logic              bucket_left,

  input  logic              bist_hold,
  output logic              quiet,
  input  logic [15:0]       buckets_out,

  input  logic              apb_rst_n,
  input  logic              level_req,
  input  logic [4:0]        level_data,
  output logic              level_ack,
  output logic              error_req,
  input  logic              error_ack,
  output logic [15:0]       buckets_in_gray
);

  logic              apb_up;
  logic              level_req_sync;
  logic              error_ack_sync;
  logic [4:0]        level_q;

  logic              accept;
  logic              start;
  logic              close;
  logic              overflow;
  logic              overflow_q;
  logic              open_q;
  logic              open_d;
  logic [9:0]        count_q;
  logic              full_q;

  logic [SLICES-1:0] claim_q;
  logic [SLICES-1:0] fresh_q;
  logic [SLICES-1:0] avail;
  logic [SLICES-1:0] next_onehot;
  logic [2:0]        next_q;
  logic [SLICES-1:1] upstream_q;
  logic [4:0]        occupancy_q;
  logic [4:0]        occupancy_same;
  logic [4:0]        occupancy_up;
  logic              go;

  logic              held_q;
  logic [15:0]       buckets_in_q;
  logic              bucket_closed;
  logic              in_low_full_q;
  logic [7:0]        in_low_d;
  logic [7:0]        in_high_d;
  logic              error_pending_q;
  logic              error_launch;
  logic [62:0]       key;

  // crossings
  cell_sync u_sync_apb_rst (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_rst_n),
    .q     (apb_up)
  );

  cell_sync u_sync_level_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (level_req),
    .q     (level_req_sync)
  );

  cell_sync u_sync_error_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (error_ack),
    .q     (error_ack_sync)
  );

  // level copy
  // The copy returns to 0 while the APB side is in reset, so a bucket that
  // starts before the resend uses level 0 after either reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_ack <= 1'b0;
      level_q   <= 5'd0;
    end else begin
      level_ack <= level_req_sync;
      if (!apb_up) begin
        level_q <= 5'd0;
      end else if (level_req_sync && !level_ack) begin
        level_q <= level_data;
      end
    end
  end

  // bucket framing
  assign accept   = in_valid & in_ready;
  assign start    = accept & ~open_q;
  assign close    = accept & (in_last | full_q);
  assign overflow = accept & ~in_last & full_q;
  assign open_d   = accept ? ~close : open_q;

  // full_q marks the 1,024th record, so the close needs no compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q  <= 1'b0;
      count_q <= 10'd0;
      full_q  <= 1'b0;
    end else if (accept) begin
      open_q  <= ~close;
      count_q <= close ? 10'd0 : count_q + 10'd1;
      full_q  <= ~close & (count_q == 10'd1022);
    end
  end

  // slice choice
  // Buckets go to slices in falling order, so the next bucket's slice is
  // usually upstream of the current one and its records wait in the chain
  // stages between them. A handover downstream waits for the walk's read
  // pipeline (up to three cycles), which rising order paid at every turn.
  function automatic logic [2:0] pick(input logic [SLICES-1:0] free,
                                      input logic [2:0]        last);
    logic [SLICES-1:0] below;
    pick = 3'(SLICES - 1);
    for (int s = 0; s < SLICES; s++) begin
      below[s] = free[s] && (3'(s) < last);
    end
    for (int s = 0; s < SLICES; s++) begin
      if (|below ? below[s] : free[s]) begin
        pick = 3'(s);
      end
    end
  endfunction

  assign next_onehot = SLICES'(1) << next_q;
  assign avail       = (ld_free | fresh_q) & ~claim_q;

  // A claim covers the round trip of ld_free through the stages and ends
  // when the slice is seen busy. The choice right after a start may still
  // name the slice just taken, which is why in_ready stays low for that
  // one cycle after a bucket of one record.
  // After a core reset every slice is free, but the outer slices' ld_free
  // comes back up to three cycles after the centre ones'. Until its ld_free
  // has first come back, a slice counts as free and a claim on it holds, so
  // the first bucket goes to slice 7 even when offered at once. A slice
  // shows ld_free for a few cycles before a bucket's first record can reach
  // it, so its claim still sees it free and then busy.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_q <= '0;
      fresh_q <= '1;
      next_q  <= 3'(SLICES - 1);
    end else begin
      claim_q <= (claim_q & (ld_free | fresh_q)) | (start ? next_onehot : '0);
      fresh_q <= fresh_q & ~ld_free;
      next_q  <= pick(avail, ld_slice);
    end
  end

  // buckets in the block
  // A bucket counts from its start until both streams have left the south
  // ports. Both sums are formed from flops, so the late start only selects.
  assign occupancy_same = occupancy_q - 5'(bucket_left);
  assign occupancy_up   = occupancy_q + 5'd1 - 5'(bucket_left);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy_q <= 5'd0;
    end else begin
      occupancy_q <= start ? occupancy_up : occupancy_same;
    end
  end

  // ready one cycle ahead
  assign go = (|avail) & (occupancy_q < 5'd16) & ~bist_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= open_d | (~start & go);
    end
  end

  // Morton key
  always_comb begin
    for (int i = 0; i < 21; i++) begin
      key[3*i+2] = in_data[i];
      key[3*i+1] = in_data[21+i];
      key[3*i]   = in_data[42+i];
    end
  end

  // output register
  // ld_fill repeats ld_valid for the field enables of the first distribution
  // stages, so that their fan-out stays off the slice load and start paths.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_valid <= 1'b0;
      ld_fill  <= 1'b0;
      // no slice lies below 0, so the first bucket goes to the last slice
      ld_slice <= 3'd0;
    end else begin
      ld_valid <= accept;
      ld_fill  <= accept;
      if (start) begin
        ld_slice <= next_q;
      end
    end
  end

  // ld_upstream marks, beside the first record, every slice that the bucket's
  // slice lies west of, so the distribution needs no compare on ld_slice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upstream_q <= '0;
    end else begin
      for (int s = 1; s < SLICES; s++) begin
        upstream_q[s] <= start & (next_q < 3'(s));
      end
    end
  end

  assign ld_upstream = {upstream_q, 1'b0};

  // These fields count only with ld_valid, so they load without an enable
  // and in_valid fans out to the few control flops alone.
  always_ff @(posedge clk) begin
    ld_last  <= in_last | full_q;
    ld_data  <= {in_data[126:63], key};
    if (!open_q) begin
      ld_level <= level_q;
    end
  end

  // BIST hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= 1'b0;
      quiet  <= 1'b0;
    end else begin
      held_q <= bist_hold & ~open_d;
      quiet  <= held_q & (occupancy_q == 5'd0) & (buckets_in_q == buckets_out);
    end
  end

  // BUCKETS_IN, counted a cycle late from the output register
  // The carry into the high byte comes from a flop that marks a full low
  // byte, so neither half sees a 16-bit carry chain.
  assign bucket_closed = ld_valid & ld_last;
  assign in_low_d      = buckets_in_q[7:0] + 8'(bucket_closed);
  assign in_high_d     = buckets_in_q[15:8] + 8'(bucket_closed & in_low_full_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buckets_in_q    <= 16'd0;
      in_low_full_q   <= 1'b0;
      buckets_in_gray <= 16'd0;
    end else begin
      buckets_in_q    <= {in_high_d, in_low_d};
      in_low_full_q   <= (in_low_d == 8'hFF);
      buckets_in_gray <= buckets_in_q ^ (buckets_in_q >> 1);
    end
  end

  // overflow event towards ERROR
  // The event is registered by the north port before it travels to the
  // request logic beside the APB synchronizers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_q <= 1'b0;
    end else begin
      overflow_q <= overflow;
    end
  end

  assign error_launch = error_pending_q & ~error_req & ~error_ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n || !apb_up) begin
      error_pending_q <= 1'b0;
      error_req       <= 1'b0;
    end else begin
      error_pending_q <= (error_pending_q & ~error_launch) | overflow_q;
      error_req       <= error_launch | (error_req & ~error_ack_sync);
    end
  end

endmodule
