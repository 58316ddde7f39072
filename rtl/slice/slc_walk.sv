// Walk over the sorted bucket in B. Each record goes to the particle chain as
// it is read, and a read that the chain cannot take is simply read again. Key
// and mass are read from B a second time, five steps behind, into a short
// buffer where they wait until the key eight places on has given the
// particle's leaf level. Eight steps without a record finish the last leaves.
// While the chain stage is full at a bucket's start, the walk runs ahead on
// keys alone and sends those records later. A read that will step waits for
// room in the event queue, so no record is refused for lack of it.
module slc_walk #(
  parameter int KEYS  = 4,
  parameter int INFOS = 16,
  parameter int LEAD  = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         srt_done,
  input  logic [10:0]  srt_count,
  input  logic [4:0]   srt_level,

  output logic         wk_rd_en,
  output logic [9:0]   wk_rd_idx,
  input  logic [127:0] wk_rd_data,

  output logic         wk_tr_en,
  output logic [9:0]   wk_tr_idx,
  input  logic [78:0]  wk_tr_data,

  output logic         part_valid,
  input  logic         part_ready,
  output logic [127:0] part_data,
  output logic         part_last,

  output logic         ev_valid,
  input  logic         ev_take,
  output logic [62:0]  ev_key,
  output logic [15:0]  ev_mass,
  output logic [4:0]   ev_level,
  output logic [4:0]   ev_close,
  output logic         ev_last,
  output logic [4:0]   bucket_level,

  output logic         idle
);

  localparam int KW = $clog2(KEYS + 1);
  localparam int PW = $clog2(KEYS);
  localparam int IW = $clog2(INFOS + 1);
  localparam int IP = $clog2(INFOS);
  localparam int CW = IW + 1;

  typedef struct packed {
    logic [15:0] mass;
    logic [62:0] key;
  } entry_t;

  typedef struct packed {
    logic [4:0] level;
    logic [4:0] close;
  } info_t;

  logic              active_q;
  logic              pending_q;
  logic [10:0]       final_q;
  logic [10:0]       rd_idx_q;
  logic [3:0]        pipe_valid_q;
  logic [9:0]        pipe_idx_q [4];
  logic [127:0]      rd_data_q;
  logic              match_q;
  logic [10:0]       step_q;
  logic              last_q;
  logic [10:0]       part_q;
  logic [4:0]        behind_q;
  logic              lead_q;
  logic [10:0]       out_idx_q;
  logic [10:0]       tr_idx_q;
  logic [10:0]       tr_cap_q;
  logic [2:0]        tr_pipe_q;
  entry_t            key_q [KEYS];
  logic [PW-1:0]     key_wr_q;
  logic [PW-1:0]     key_rd_q;
  logic [KW-1:0]     key_count_q;
  info_t             info_q [INFOS];
  logic [IP-1:0]     info_wr_q;
  logic [IP-1:0]     info_rd_q;
  logic [IW-1:0]     info_count_q;
  logic [4:0]        near_q [7];
  logic [4:0]        pair_q [7];
  logic [21:0]       pair_min_q;
  logic [21:0]       pair_max_q;

  logic              start;
  logic              in_records;
  logic              match;
  logic              match_d;
  logic [10:0]       step_next;
  logic [10:0]       part_next;
  logic              room;
  logic              lag;
  logic              accept;
  logic              ahead;
  logic              more;
  logic              lead_d;
  logic              reject;
  logic              flush;
  logic              rec_step;
  logic              step;
  logic              consume;
  logic [10:0]       issue_idx;
  logic              issue;
  logic [2:0]        in_flight;
  logic              credit;
  logic              part_issue;
  logic              next_issue;
  logic              tr_ready;
  logic              tr_urgent;
  logic              part_yield;
  logic              next_yield;
  logic              tr_clash;
  logic              tr_drop;
  logic              tr_issue;
  logic              tr_land;
  logic [62:0]       new_key;
  logic [62:0]       prev_key;
  logic [62:0]       prev_key_q;
  logic [21:0]       near_new;
  logic              pair_exists;
  logic [21:0]       pair_new;
  logic [21:0]       deepest;
  logic [20:0]       level_code;
  logic [4:0]        leaf_count;
  logic [4:0]        leaf_level;
  logic [4:0]        close_level;
  logic              info_push;
  info_t             info_new;

  // count of the set bits of a thermometer code, and the code for a count
  // The count is encoded from the code's top edge, which is one-hot, so
  // every count bit is one OR over the edge and no priority chain is built.
  function automatic logic [21:0] count_mask(int b);
    logic [21:0] m;

    for (int k = 0; k < 22; k++) begin
      m[k] = ((k + 1) >> b) % 2 == 1;
    end
    return m;
  endfunction

  localparam logic [21:0] CountMask0 = count_mask(0);
  localparam logic [21:0] CountMask1 = count_mask(1);
  localparam logic [21:0] CountMask2 = count_mask(2);
  localparam logic [21:0] CountMask3 = count_mask(3);
  localparam logic [21:0] CountMask4 = count_mask(4);

  function automatic logic [4:0] therm_count(logic [21:0] t);
    logic [21:0] edges;

    edges = t & ~(t >> 1);
    return {|(edges & CountMask4), |(edges & CountMask3), |(edges & CountMask2), |(edges & CountMask1), |(edges & CountMask0)};
  endfunction

  function automatic logic [21:0] therm(logic [4:0] c);
    logic [21:0] t;

    for (int k = 0; k < 22; k++) begin
      t[k] = 5'(k) < c;
    end
    return t;
  endfunction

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

  // The sort holds count and level until B is let go, after the bucket's
  // last event, so the walk reads them there.
  always_ff @(posedge clk) begin
    if (start) begin
      final_q <= srt_count - 11'd1;
    end
  end

  // read issue
  // A record that arrives in its turn but cannot be taken is read again at
  // once, and the reads behind it carry on, so while the chain is blocked
  // the same four records come round every four cycles.
  // A read of a record not yet stepped is issued only while the event queue
  // has room for it and for every read in flight, so a record in its turn
  // always finds room and the stream slows by exactly the cycles that the
  // moments unit holds the queue full. Records behind the lead step nothing
  // and need no room.
  // The read data is registered here, a cycle after the B capture flops,
  // because the banks lie a channel away. Whether the record is in its turn
  // is decided a cycle ahead of it.
  assign in_records = step_q < srt_count;
  assign match      = match_q;
  assign room       = info_count_q != IW'(INFOS);
  assign part_valid = match & ~lead_q & (lag | room);
  assign accept     = part_valid & part_ready;
  assign reject     = match & ~accept & ~lead_d;
  assign issue_idx  = reject ? part_q : rd_idx_q;
  assign in_flight  = 3'(pipe_valid_q[0]) + 3'(pipe_valid_q[1]) + 3'(pipe_valid_q[2]) + 3'(pipe_valid_q[3]);
  assign credit     = CW'(info_count_q) + CW'(in_flight) < CW'(INFOS);
  assign part_issue = (part_q < srt_count) & (credit | lag);
  assign next_issue = (rd_idx_q < srt_count) & (credit | (rd_idx_q < step_q));
  assign part_yield = tr_urgent & (tr_idx_q[1:0] == part_q[1:0]);
  assign next_yield = tr_urgent & (tr_idx_q[1:0] == rd_idx_q[1:0]);
  assign issue      = active_q & (reject ? part_issue & ~part_yield : next_issue & ~next_yield);
  assign wk_rd_en   = issue;
  assign wk_rd_idx  = issue_idx[9:0];
  assign part_data  = rd_data_q;
  assign part_last  = last_q;

  // lead on keys
  // A waiting slice would otherwise stop after the two records that fill its
  // chain stage, and its first node would leave about 14 cycles after the
  // turn, too late for the node port's handover. Instead, a record that the
  // stage refuses is stepped on its key alone, and the records after it follow
  // while the stage stays full, up to record LEAD. The lead then ends, the
  // walk reads again from the first record not yet sent, and key steps wait
  // until the records sent have caught up. Those sends carry no step. The
  // lead also ends as soon as the stage could take a record.
  assign lag    = behind_q != '0;
  assign ahead  = match & (lead_q | ~lag) & ~part_ready & room & in_records & (step_q < 11'(LEAD));
  assign more   = (step_next < 11'(LEAD)) & (step_next < srt_count);
  assign lead_d = ahead & more;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      behind_q <= '0;
      lead_q   <= 1'b0;
    end else begin
      behind_q <= behind_q + 5'(ahead) - 5'(accept & lag);
      lead_q   <= lead_d;
    end
  end

  assign part_next = part_q + 11'd1;

  always_ff @(posedge clk) begin
    if (start) begin
      part_q <= '0;
    end else if (accept) begin
      part_q <= part_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid_q <= '0;
    end else begin
      pipe_valid_q <= {pipe_valid_q[2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    pipe_idx_q[0] <= issue_idx[9:0];
    pipe_idx_q[1] <= pipe_idx_q[0];
    pipe_idx_q[2] <= pipe_idx_q[1];
    pipe_idx_q[3] <= pipe_idx_q[2];
    rd_data_q     <= wk_rd_data;
  end

  // Every outcome of this cycle is compared from flops, and the lead and the
  // send only pick one. A bucket's last event leaves well after its last
  // record, so the count compare also covers the end of the bucket.
  assign step_next = step_q + 11'd1;
  assign match_d   = pipe_valid_q[2] & active_q
                   & (lead_d ? (pipe_idx_q[2] == step_next[9:0]) & more
                    : accept ? (pipe_idx_q[2] == part_next[9:0]) & (part_next < srt_count)
                             : (pipe_idx_q[2] == part_q[9:0]) & (part_q < srt_count));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_q <= 1'b0;
    end else begin
      match_q <= match_d;
    end
  end

  // A refused record that is not read again at once is read next.
  always_ff @(posedge clk) begin
    if (start) begin
      rd_idx_q <= '0;
    end else if (issue) begin
      rd_idx_q <= issue_idx + 11'd1;
    end else if (reject) begin
      rd_idx_q <= part_q;
    end
  end

  // steps
  // While records wait behind the lead, the flush stops short of the last
  // particle's event, so the bucket cannot end and let B go before every
  // record is sent.
  assign flush    = active_q & ~in_records & room
                  & (lag ? (step_next < srt_count + 11'd8) : (step_q < srt_count + 11'd8));
  assign rec_step = (accept & ~lag) | ahead;
  assign step     = rec_step | flush;
  assign consume = ev_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else if (start) begin
      active_q <= 1'b1;
    end else if (consume && ev_last) begin
      active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      step_q    <= '0;
      out_idx_q <= '0;
    end else begin
      if (step) begin
        step_q <= step_q + 11'd1;
      end
      if (consume) begin
        out_idx_q <= out_idx_q + 11'd1;
      end
    end
  end

  // The last record is flagged from a flop, because the chain's turn logic
  // takes the flag through its own ready in the same cycle.
  always_ff @(posedge clk) begin
    if (start) begin
      last_q <= srt_count == 11'd1;
    end else if (accept) begin
      last_q <= part_next == final_q;
    end
  end

  // The key before is kept apart, so the prefix compare does not wait for
  // the second read.
  assign new_key  = rd_data_q[62:0];
  assign prev_key = prev_key_q;

  always_ff @(posedge clk) begin
    if (rec_step) begin
      prev_key_q <= new_key;
    end
  end

  // second read of key and mass
  // Record e is read again once step e+5 is taken, so it lands as the event
  // of particle e can first leave. It gives way to a first read that may
  // issue in its bank, of the next record or, while a record is in its turn,
  // of that record again, except after the lead (a gap in the lead's reads
  // would end it) while the key buffer runs dry or events wait in the
  // queue. Otherwise the two reads can stay in step on one bank, each
  // giving up one cycle in four, and the moments unit is starved for keys.
  // A key that lands in a full buffer is read again, and the reads behind
  // it are dropped, as on the sort's read side.
  assign tr_drop   = tr_pipe_q[2] & (key_count_q == KW'(KEYS));
  assign tr_land   = tr_pipe_q[2] & ~tr_drop;
  assign tr_clash  = (active_q && next_issue && tr_idx_q[1:0] == rd_idx_q[1:0]) || (match_q && tr_idx_q[1:0] == part_q[1:0]);
  assign tr_ready  = active_q & ~tr_drop & (step_q >= tr_idx_q + 11'd5) & (tr_idx_q < srt_count);
  assign tr_urgent = tr_ready & (step_q >= 11'(LEAD))
                   & ((KW'(key_count_q) + KW'(tr_pipe_q[0]) + KW'(tr_pipe_q[1]) + KW'(tr_pipe_q[2]) < KW'(2))
                    | (info_count_q >= IW'(4)));
  assign tr_issue  = tr_ready & (tr_urgent | ~tr_clash);
  assign wk_tr_en  = tr_issue;
  assign wk_tr_idx = tr_idx_q[9:0];

  always_ff @(posedge clk) begin
    if (start) begin
      tr_idx_q <= '0;
    end else if (tr_drop) begin
      tr_idx_q <= tr_cap_q;
    end else begin
      tr_idx_q <= tr_idx_q + 11'(tr_issue);
    end
  end

  // record landing in the next cycle
  always_ff @(posedge clk) begin
    tr_cap_q <= tr_idx_q - 11'd1 - 11'(tr_pipe_q[0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tr_pipe_q   <= '0;
      key_count_q <= '0;
    end else begin
      tr_pipe_q   <= {tr_pipe_q[1] & ~tr_drop, tr_pipe_q[0] & ~tr_drop, tr_issue};
      key_count_q <= key_count_q + KW'(tr_land) - KW'(consume);
    end
  end

  // key buffer, in record order
  always_ff @(posedge clk) begin
    if (start) begin
      key_wr_q <= '0;
      key_rd_q <= '0;
    end else begin
      if (tr_land) begin
        key_wr_q <= (key_wr_q == PW'(KEYS - 1)) ? '0 : key_wr_q + PW'(1);
      end
      if (consume) begin
        key_rd_q <= (key_rd_q == PW'(KEYS - 1)) ? '0 : key_rd_q + PW'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < KEYS; k++) begin
      if (tr_land && key_wr_q == PW'(k)) begin
        key_q[k] <= '{mass: wk_tr_data[78:63], key: wk_tr_data[62:0]};
      end
    end
  end

  // common prefix with the key before
  // Bit k is set when the two keys share level k. A step without a record
  // shares nothing.
  always_comb begin
    logic same;

    same = rec_step & (step_q != 11'd0);
    near_new[0] = same;
    for (int k = 1; k < 22; k++) begin
      same = same & (prev_key[65-3*k -: 3] == new_key[65-3*k -: 3]);
      near_new[k] = same;
    end
  end

  // pair (s-8, s) and the deepest pair around particle s-8
  // pair_min_q holds the shared levels of keys s-8 to s-1 and pair_max_q the
  // deepest of the pairs (s-16, s-8) to (s-9, s-1), both as thermometer codes.
  assign pair_exists   = rec_step & (step_q >= 11'd8);
  assign pair_new      = pair_exists ? (pair_min_q & near_new) : 22'd0;
  assign deepest       = pair_max_q | pair_new;
  // The bucket level and the cap at level 21 go into the code before the
  // count, so no compare follows it.
  assign level_code    = 21'(therm(srt_level));
  assign leaf_count    = therm_count({1'b0, deepest[20:0] | level_code});
  assign leaf_level    = (srt_level > 5'd21 && !deepest[21]) ? srt_level : leaf_count;
  assign close_level   = (near_q[0] > srt_level) ? near_q[0] : srt_level;
  assign info_push     = step & (step_q >= 11'd8);
  assign info_new      = '{level: leaf_level, close: close_level};

  always_ff @(posedge clk) begin
    if (step) begin
      for (int k = 0; k < 6; k++) begin
        near_q[k] <= near_q[k + 1];
      end
      near_q[6] <= therm_count(near_new);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int k = 0; k < 7; k++) begin
        pair_q[k] <= '0;
      end
      pair_max_q <= '0;
    end else if (step) begin
      logic [21:0] older;

      older = '0;
      for (int k = 0; k < 7; k++) begin
        older = older | therm(pair_q[k]);
      end
      for (int k = 0; k < 6; k++) begin
        pair_q[k] <= pair_q[k + 1];
      end
      pair_q[6]  <= therm_count(pair_new);
      pair_max_q <= older | pair_new;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      logic [21:0] shared;

      shared = near_new;
      for (int k = 1; k < 7; k++) begin
        shared = shared & therm(near_q[k]);
      end
      pair_min_q <= shared;
    end
  end

  // event queue
  always_ff @(posedge clk) begin
    if (info_push) begin
      info_q[info_wr_q] <= info_new;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_wr_q    <= '0;
      info_rd_q    <= '0;
      info_count_q <= '0;
    end else begin
      if (info_push) begin
        info_wr_q <= (info_wr_q == IP'(INFOS - 1)) ? '0 : info_wr_q + IP'(1);
      end
      if (consume) begin
        info_rd_q <= (info_rd_q == IP'(INFOS - 1)) ? '0 : info_rd_q + IP'(1);
      end
      info_count_q <= info_count_q + IW'(info_push) - IW'(consume);
    end
  end

  // event of the oldest particle
  assign ev_valid     = info_count_q != '0 && key_count_q != '0;
  assign ev_key       = key_q[key_rd_q].key;
  assign ev_mass      = key_q[key_rd_q].mass;
  assign ev_level     = info_q[info_rd_q].level;
  assign ev_close     = info_q[info_rd_q].close;
  assign ev_last      = out_idx_q == final_q;
  assign bucket_level = srt_level;

  assign idle = ~active_q & ~pending_q & (pipe_valid_q == '0) & (tr_pipe_q == '0);

  // Assertions wait for the first reset, because a slice's reset can come
  // from flops that start at random in a netlist simulation of the top.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // checks
  a_key_count : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    key_count_q <= KW'(KEYS));

  a_key_order : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    active_q |-> tr_idx_q == out_idx_q + 11'(key_count_q) + 11'($countones(tr_pipe_q)));

  a_key_land : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    tr_pipe_q[2] |-> tr_cap_q == out_idx_q + 11'(key_count_q));

  a_key_bank : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    tr_issue |-> !(issue && issue_idx[1:0] == tr_idx_q[1:0]));

  a_match_ahead : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    match_q == (pipe_valid_q[3] && active_q && (lead_q ? pipe_idx_q[3] == step_q[9:0] && in_records
                                                       : pipe_idx_q[3] == part_q[9:0] && part_q < srt_count)));

  a_last_exact : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    active_q |-> last_q == (part_q == final_q));

  a_lead_match : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    lead_q |-> match_q && lag);

  a_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    match_q && !lag |-> room);

  a_info_count : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    info_count_q <= IW'(INFOS));

  a_behind : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    active_q |-> part_q + 11'(behind_q) == (in_records ? step_q : srt_count) && behind_q <= 5'(LEAD));

endmodule
