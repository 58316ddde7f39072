// One stage of a merge chain. The stage forwards its upstream neighbour's
// records, or injects the slice's own bucket once every upstream bucket that
// was dispatched ahead of it has passed. For this we count the upstream
// buckets still to come, copy the count when an own bucket arrives, and run
// the copy down with every upstream last record that leaves the stage.
module slc_chain #(
  parameter int W = 128
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         up_start,
  input  logic         bkt_arrive,

  input  logic         up_valid,
  output logic         up_ready,
  input  logic [W-1:0] up_data,
  input  logic         up_last,

  output logic         dn_valid,
  input  logic         dn_ready,
  output logic [W-1:0] dn_data,
  output logic         dn_last,

  output logic         ex_valid,
  input  logic         ex_ready,
  output logic [W-1:0] ex_data,
  output logic         ex_last,

  input  logic         own_valid,
  output logic         own_ready,
  input  logic [W-1:0] own_data,
  input  logic         own_last,

  output logic         idle
);

  logic         out_valid_q;
  logic [W-1:0] out_data_q;
  logic         out_last_q;
  logic         skid_valid_q;
  logic [W-1:0] skid_data_q;
  logic         skid_last_q;
  logic         up_ready_q;
  logic [4:0]   ahead_q;
  logic [1:0]   turn_valid_q;
  logic [4:0]   turn_count_q [2];

  logic         advance;
  logic         out_free;
  logic         inject;
  logic         up_fire;
  logic         take_skid;
  logic         take_up;
  logic         take_own;
  logic         fwd_last;
  logic         own_done;
  logic         skid_fill;
  logic         skid_valid_d;
  logic [4:0]   ahead_d;
  logic [1:0]   turn_valid_d;
  logic [4:0]   turn_count_d [2];
  logic [4:0]   arrive_count;

  // downstream handshake
  // The two ready inputs only select between holding and loading the
  // registers below, so they reach nothing but flop inputs.
  assign advance  = dn_ready & ex_ready;
  assign out_free = ~out_valid_q | advance;

  // turn
  assign inject    = turn_valid_q[0] & (turn_count_q[0] == 5'd0);
  assign up_fire   = up_valid & up_ready_q;
  assign take_skid = out_free & ~inject & skid_valid_q;
  assign take_up   = out_free & ~inject & ~skid_valid_q & up_fire;
  assign own_ready = out_free & inject;
  assign take_own  = own_ready & own_valid;
  assign fwd_last  = (take_skid & skid_last_q) | (take_up & up_last);
  assign own_done  = take_own & own_last;

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= take_skid | take_up | take_own;
    end
  end

  always_ff @(posedge clk) begin
    if (take_skid) begin
      out_data_q <= skid_data_q;
      out_last_q <= skid_last_q;
    end else if (take_up) begin
      out_data_q <= up_data;
      out_last_q <= up_last;
    end else if (take_own) begin
      out_data_q <= own_data;
      out_last_q <= own_last;
    end
  end

  assign dn_valid = out_valid_q;
  assign dn_data  = out_data_q;
  assign dn_last  = out_last_q;
  assign ex_valid = out_valid_q;
  assign ex_data  = out_data_q;
  assign ex_last  = out_last_q;

  // skid buffer
  // up_ready is registered, so a record sent in the cycle after the stage
  // filled up lands here. It also holds an upstream record while we inject.
  assign skid_fill    = up_fire & ~take_up;
  assign skid_valid_d = skid_fill | (skid_valid_q & ~take_skid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
      up_ready_q   <= 1'b0;
    end else begin
      skid_valid_q <= skid_valid_d;
      up_ready_q   <= ~skid_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_fill) begin
      skid_data_q <= up_data;
      skid_last_q <= up_last;
    end
  end

  assign up_ready = up_ready_q;

  // upstream bucket count
  // An up_start in the same cycle as bkt_arrive belongs to a bucket
  // dispatched after the own one, because bkt_arrive trails its record by at
  // most one cycle more than up_start trails its own, so it stays out of the
  // copy.
  assign ahead_d      = ahead_q + 5'(up_start) - 5'(fwd_last);
  assign arrive_count = ahead_q - 5'(fwd_last);

  // own bucket turns, oldest in slot 0
  always_comb begin
    turn_valid_d    = turn_valid_q;
    turn_count_d[0] = turn_count_q[0] - 5'(fwd_last & turn_valid_q[0]);
    turn_count_d[1] = turn_count_q[1] - 5'(fwd_last & turn_valid_q[1]);

    if (own_done) begin
      turn_valid_d    = {1'b0, turn_valid_q[1]};
      turn_count_d[0] = turn_count_q[1];
    end

    if (bkt_arrive) begin
      if (turn_valid_d[0]) begin
        turn_valid_d[1] = 1'b1;
        turn_count_d[1] = arrive_count;
      end else begin
        turn_valid_d[0] = 1'b1;
        turn_count_d[0] = arrive_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_q         <= '0;
      turn_valid_q    <= '0;
      turn_count_q[0] <= '0;
      turn_count_q[1] <= '0;
    end else begin
      ahead_q         <= ahead_d;
      turn_valid_q    <= turn_valid_d;
      turn_count_q[0] <= turn_count_d[0];
      turn_count_q[1] <= turn_count_d[1];
    end
  end

  assign idle = ~out_valid_q & ~skid_valid_q & ~|turn_valid_q & (ahead_q == 5'd0);

  // checks
  a_turn_order : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    &turn_valid_q |-> turn_count_q[1] >= turn_count_q[0]);

  a_two_buckets : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    bkt_arrive |-> !(&turn_valid_q) || own_done);

  a_no_underflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    fwd_last |-> ahead_q != 5'd0);

endmodule
