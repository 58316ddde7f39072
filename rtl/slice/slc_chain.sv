// One stage of a merge chain. It forwards upstream records, or injects the
// slice's own bucket once every upstream bucket dispatched ahead of it has
// been taken in, as counted from up_start and the upstream last records. The
// output register and a spare entry let both readies come from flops, and the
// output register loads in groups, each with its own copy of the valid flop,
// so that the downstream readies drive only a few gates.
module slc_chain #(
  parameter int W      = 128,
  parameter int GROUPS = 4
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

  input  logic         own_valid,
  output logic         own_ready,
  input  logic [W-1:0] own_data,
  input  logic         own_last,

  output logic         idle
);

  localparam int GW = (W + GROUPS) / GROUPS;

  logic         out_valid_q;
  logic         dn_valid_q;
  logic [GROUPS-1:0] out_held_q;
  logic [W:0]   out_n_q;
  logic         spare_valid_q;
  logic [W:0]   spare_q;
  logic         up_ready_q;
  logic         up_ready_pin_q;
  logic         own_ready_q;
  logic         up_done_q;
  logic         up_end;
  logic [4:0]   ahead_q;
  logic [1:0]   turn_valid_q;
  logic [4:0]   turn_count_q [2];

  logic         advance;
  logic         out_free;
  logic         out_valid_d;
  logic [W:0]   out_next;
  logic [W:0]   out_load;
  logic         up_fire;
  logic         own_fire;
  logic         fire;
  logic [W:0]   in_record;
  logic         spare_valid_d;
  logic         own_done;
  logic [4:0]   arrive_count;
  logic [1:0]   turn_valid_d;
  logic [4:0]   turn_count_d [2];
  logic         inject_d;
  logic [4:0]   count_keep;
  logic [4:0]   count_shift;
  logic         inject_keep;
  logic         inject_shift;

  // handshakes
  // Only one of the two readies is high in a cycle, so the registered own
  // ready picks the source and the inputs see nothing but selects.
  assign advance   = dn_ready;
  assign out_free  = ~out_valid_q | advance;
  assign up_fire   = up_valid & up_ready_q;
  assign own_fire  = own_valid & own_ready_q;
  assign fire      = up_fire | own_fire;
  assign in_record = own_ready_q ? {own_last, own_data} : {up_last, up_data};
  assign own_done  = own_fire & own_last;
  assign up_end    = up_fire & up_last;

  // output register and spare entry
  // A record can only arrive while the spare is empty, so the spare simply
  // loads whenever it is empty and holds otherwise.
  assign spare_valid_d = ~out_free & (spare_valid_q | fire);

  assign out_valid_d   = ~out_free | spare_valid_q | fire;
  assign out_next      = spare_valid_q ? spare_q : in_record;

  // The valid flops that drive the ports drive nothing else.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q   <= 1'b0;
      dn_valid_q    <= 1'b0;
      out_held_q    <= '0;
      spare_valid_q <= 1'b0;
    end else begin
      out_valid_q   <= out_valid_d;
      dn_valid_q    <= out_valid_d;
      out_held_q    <= {GROUPS{out_valid_d}};
      spare_valid_q <= spare_valid_d;
    end
  end

  // Each group's load enable is spread over its bits as a mask, which the
  // simulator takes a word at a time.
  always_comb begin
    for (int g = 0; g < GROUPS - 1; g++) begin
      out_load[g * GW +: GW] = {GW{~out_held_q[g] | advance}};
    end
    out_load[W:(GROUPS-1)*GW] = {(W + 1 - (GROUPS - 1) * GW){~out_held_q[GROUPS-1] | advance}};
  end

  // The output register holds the record inverted. Its flops have an
  // inverting output only, so the pins are then driven without a further
  // gate, which matters on the dn_* side with its short budget.
  always_ff @(posedge clk) begin
    out_n_q <= (~out_next & out_load) | (out_n_q & ~out_load);
    if (!spare_valid_q) begin
      spare_q <= in_record;
    end
  end

  assign dn_valid = dn_valid_q;
  assign dn_data  = ~out_n_q[W-1:0];
  assign dn_last  = ~out_n_q[W];

  // upstream bucket count
  // An upstream last record is counted in the cycle after it was taken. Its
  // stage closes the upstream port for that cycle, so a record of a later
  // bucket can never slip in ahead of an own bucket whose turn it opens.
  // The own ready rises in that same cycle, because nearly every handover on
  // a one-way chain goes to a downstream slice, and a cycle lost there shows
  // at the output port.
  // An up_start in the same cycle as bkt_arrive belongs to a bucket
  // dispatched after the own one and stays out of the copy.
  // With eight slices the count peaks at 29 in the last slice: two buckets
  // held in each of the seven upstream slices, a last record in each of the
  // two entries of each upstream stage, and one record being counted. Five
  // bits therefore hold it, and a ninth slice would not fit.
  assign arrive_count = ahead_q - 5'(up_done_q);

  always_comb begin
    turn_valid_d    = turn_valid_q;
    turn_count_d[0] = turn_count_q[0] - 5'(up_done_q & turn_valid_q[0]);
    turn_count_d[1] = turn_count_q[1] - 5'(up_done_q & turn_valid_q[1]);

    if (own_done) begin
      turn_valid_d    = {1'b0, turn_valid_q[1]};
      turn_count_d[0] = turn_count_d[1];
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

  // The own last record comes late from the walk, so both outcomes of the
  // turn are decided first and the last record only picks one. The upstream
  // last record arrives late too, and only picks between a count of 0 and 1.
  assign count_keep  = turn_valid_q[0] ? turn_count_q[0] - 5'(up_done_q) : arrive_count;
  assign count_shift = turn_valid_q[1] ? turn_count_q[1] - 5'(up_done_q) : arrive_count;
  assign inject_keep  = (turn_valid_q[0] | bkt_arrive) & ((count_keep == 5'd0) | ((count_keep == 5'd1) & up_end));
  assign inject_shift = (turn_valid_q[1] | bkt_arrive) & ((count_shift == 5'd0) | ((count_shift == 5'd1) & up_end));
  assign inject_d     = own_done ? inject_shift : inject_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_done_q       <= 1'b0;
      ahead_q         <= '0;
      turn_valid_q    <= '0;
      turn_count_q[0] <= '0;
      turn_count_q[1] <= '0;
      up_ready_q      <= 1'b0;
      up_ready_pin_q  <= 1'b0;
      own_ready_q     <= 1'b0;
    end else begin
      up_done_q       <= up_end;
      ahead_q         <= ahead_q + 5'(up_start) - 5'(up_done_q);
      turn_valid_q    <= turn_valid_d;
      turn_count_q[0] <= turn_count_d[0];
      turn_count_q[1] <= turn_count_d[1];
      up_ready_q      <= ~spare_valid_d & ~inject_d & ~up_end;
      up_ready_pin_q  <= ~spare_valid_d & ~inject_d & ~up_end;
      own_ready_q     <= ~spare_valid_d & inject_d;
    end
  end

  // The upstream ready leaves from a copy that drives the pin alone, so it
  // can sit at the west edge while the handshake logic stays by the register.
  assign up_ready  = up_ready_pin_q;
  assign own_ready = own_ready_q;

  assign idle = ~out_valid_q & ~spare_valid_q & ~up_done_q & ~|turn_valid_q & (ahead_q == 5'd0);

  // Assertions wait for a first reset held for 16 cycles. In a netlist
  // simulation of the top, the nine flops from the top's reset port to this
  // rst_n start at random, and a lone low bit from them resets this stage
  // while the upstream stage still offers records from its random start. The
  // shortest reset allowed at the port lasts 64 cycles.
  logic       reset_seen = 1'b0;
  logic [4:0] reset_held = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (reset_held != 5'd16) begin
        reset_held <= reset_held + 5'd1;
      end else begin
        reset_seen <= 1'b1;
      end
    end else begin
      reset_held <= '0;
    end
  end

  // checks
  a_turn_order : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    &turn_valid_q |-> turn_count_q[1] >= turn_count_q[0]);

  a_two_buckets : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    bkt_arrive |-> !(&turn_valid_q) || own_done);

  a_no_underflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    up_done_q |-> ahead_q != 5'd0);

  a_no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    up_start & ~up_done_q |-> ahead_q != 5'd31);

  a_spare_free : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    fire |-> !spare_valid_q);

  a_inject_exact : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    inject_d == (turn_valid_d[0] & (turn_count_d[0] == 5'(up_end))));

  // The copies are compared only after both have loaded since the last
  // reset. They load on every edge, so that is one edge after reset is
  // released, and before it they may differ from a random start.
  logic copies_loaded = 1'b0;

  always_ff @(posedge clk) begin
    copies_loaded <= reset_seen && rst_n === 1'b1;
  end

  a_valid_copies : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !copies_loaded)
    dn_valid_q == out_valid_q && out_held_q == {GROUPS{out_valid_q}} && up_ready_pin_q == up_ready_q);

endmodule
