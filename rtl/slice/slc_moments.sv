// Moment sums of the octree nodes. A three-stage multiply pipeline adds every
// particle into the leaf accumulator, and each finished leaf waits in a short
// leaf queue. A sequencer then works through the closes: it sends the leaf,
// folds it into the innermost open internal level (held in flops), and for
// every internal level that closes it sends that level and folds it into its
// parent, which it pops from the stack macros beforehand. When the next leaf
// opens deeper internal levels, the last fold of the close is written straight
// to the stack instead of the innermost accumulator.
module slc_moments #(
  parameter int LEAF_QUEUE = 2,
  parameter int NODE_QUEUE = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ev_valid,
  output logic         ev_ready,
  input  logic [62:0]  ev_key,
  input  logic [15:0]  ev_mass,
  input  logic [9:0]   ev_index,
  input  logic [4:0]   ev_level,
  input  logic [4:0]   ev_next_level,
  input  logic [4:0]   ev_close_level,
  input  logic [4:0]   ev_bucket_level,
  input  logic         ev_first,
  input  logic         ev_last,

  output logic         stk_ce,
  output logic         stk_we,
  output logic [5:0]   stk_addr,
  output logic [511:0] stk_wdata,
  input  logic [511:0] stk_rdata,

  output logic         node_valid,
  input  logic         node_ready,
  output logic [658:0] node_data,
  output logic         node_last,

  output logic         idle
);

  // leaf queue entry
  typedef struct packed {
    logic [25:0]            mass;
    logic [2:0][39:0]       first;
    logic [5:0][59:0]       second;
    logic [62:0]            key;
    logic [9:0]             index;
    logic [10:0]            count;
    logic [4:0]             level;
    logic [4:0]             close_level;
    logic [4:0]             next_level;
    logic [4:0]             bucket_level;
    logic                   last;
  } leaf_t;

  // node queue entry
  // Second moments are kept in 60 bits: exact for a leaf, divided by 2^k for
  // an internal node below level 5. They are widened to 67 bits on the way out.
  typedef struct packed {
    logic [25:0]            mass;
    logic [2:0][46:0]       first;
    logic [5:0][59:0]       second;
    logic [62:0]            key;
    logic [4:0]             level;
    logic                   leaf;
    logic [9:0]             index;
    logic [10:0]            count;
    logic                   last;
  } node_t;

  // sequencer states
  typedef enum logic [1:0] {
    S_LEAF = 2'd0,
    S_PREP = 2'd1,
    S_WAIT = 2'd2,
    S_GO   = 2'd3
  } seq_t;

  localparam logic [1:0] BASE_INNER = 2'd0;
  localparam logic [1:0] BASE_STACK = 2'd1;
  localparam logic [1:0] BASE_ZERO  = 2'd2;

  // second-moment pairs: xx, yy, zz, xy, xz, yz
  localparam int PAIR_A [6] = '{0, 1, 2, 0, 0, 1};
  localparam int PAIR_B [6] = '{0, 1, 2, 1, 2, 2};

  //--------------------------------------------------------------------------
  // multiply pipeline
  //--------------------------------------------------------------------------

  logic                     stall;
  logic                     prev_close_q;

  logic                     x_valid_q;
  logic signed [20:0]       x_offset_q [3];
  logic signed [36:0]       x_first_q [3];
  logic [15:0]              x_mass_q;
  logic [62:0]              x_key_q;
  logic [9:0]               x_index_q;
  logic [4:0]               x_level_q;
  logic [4:0]               x_close_level_q;
  logic [4:0]               x_next_level_q;
  logic [4:0]               x_bucket_level_q;
  logic                     x_last_q;
  logic                     x_close_q;
  logic                     x_open_q;

  logic                     y_valid_q;
  logic signed [56:0]       y_second_q [6];
  logic signed [36:0]       y_first_q [3];
  logic [15:0]              y_mass_q;
  logic [62:0]              y_key_q;
  logic [9:0]               y_index_q;
  logic [4:0]               y_level_q;
  logic [4:0]               y_close_level_q;
  logic [4:0]               y_next_level_q;
  logic [4:0]               y_bucket_level_q;
  logic                     y_last_q;
  logic                     y_close_q;
  logic                     y_open_q;

  logic [25:0]              acc_mass_q;
  logic signed [39:0]       acc_first_q [3];
  logic signed [59:0]       acc_second_q [6];
  logic [62:0]              acc_key_q;
  logic [9:0]               acc_index_q;
  logic [10:0]              acc_count_q;

  logic signed [20:0]       offset [3];
  logic                     ev_close;
  logic [25:0]              sum_mass;
  logic signed [39:0]       sum_first [3];
  logic signed [59:0]       sum_second [6];
  leaf_t                    leaf_new;

  localparam int LQ_AW = (LEAF_QUEUE > 1) ? $clog2(LEAF_QUEUE) : 1;
  localparam int NQ_AW = (NODE_QUEUE > 1) ? $clog2(NODE_QUEUE) : 1;

  leaf_t                    lq_data_q [LEAF_QUEUE];
  logic [LQ_AW:0]           lq_count_q;
  logic [LQ_AW-1:0]         lq_wr_q;
  logic [LQ_AW-1:0]         lq_rd_q;
  logic                     lq_push;
  logic                     lq_pop;
  leaf_t                    lq_head;

  assign stall    = y_valid_q & y_close_q & (lq_count_q == (LQ_AW+1)'(LEAF_QUEUE));
  assign ev_ready = ~stall;
  assign ev_close = ev_last | (ev_close_level <= ev_level);

  // offset from the leaf centre
  // For leaf level l below 21 the offset keeps the coordinate bits under bit
  // 20-l and carries the inverted bit 20-l as its sign; at level 21 it is 0.
  always_comb begin
    for (int a = 0; a < 3; a++) begin
      logic [20:0] coord;
      logic        half;

      for (int b = 0; b < 21; b++) begin
        coord[b] = ev_key[3*b + 2 - a];
      end
      half = coord[5'd20 - ev_level];
      for (int b = 0; b < 21; b++) begin
        if (ev_level == 5'd21) begin
          offset[a][b] = 1'b0;
        end else if (5'(b) < 5'd20 - ev_level) begin
          offset[a][b] = coord[b];
        end else begin
          offset[a][b] = ~half;
        end
      end
    end
  end

  // stage X: mass times offset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid_q    <= 1'b0;
      prev_close_q <= 1'b1;
    end else if (!stall) begin
      x_valid_q <= ev_valid;
      if (ev_valid) begin
        prev_close_q <= ev_close;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && ev_valid) begin
      for (int a = 0; a < 3; a++) begin
        x_offset_q[a] <= offset[a];
        x_first_q[a]  <= $signed({1'b0, ev_mass}) * offset[a];
      end
      x_mass_q         <= ev_mass;
      x_key_q          <= ev_key;
      x_index_q        <= ev_index;
      x_level_q        <= ev_level;
      x_close_level_q  <= ev_close_level;
      x_next_level_q   <= ev_next_level;
      x_bucket_level_q <= ev_bucket_level;
      x_last_q         <= ev_last;
      x_close_q        <= ev_close;
      x_open_q         <= ev_first | prev_close_q;
    end
  end

  // stage Y: second-moment products
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y_valid_q <= 1'b0;
    end else if (!stall) begin
      y_valid_q <= x_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && x_valid_q) begin
      for (int i = 0; i < 6; i++) begin
        y_second_q[i] <= x_first_q[PAIR_A[i]] * x_offset_q[PAIR_B[i]];
      end
      for (int a = 0; a < 3; a++) begin
        y_first_q[a] <= x_first_q[a];
      end
      y_mass_q         <= x_mass_q;
      y_key_q          <= x_key_q;
      y_index_q        <= x_index_q;
      y_level_q        <= x_level_q;
      y_close_level_q  <= x_close_level_q;
      y_next_level_q   <= x_next_level_q;
      y_bucket_level_q <= x_bucket_level_q;
      y_last_q         <= x_last_q;
      y_close_q        <= x_close_q;
      y_open_q         <= x_open_q;
    end
  end

  // leaf accumulator
  always_comb begin
    sum_mass = (y_open_q ? 26'd0 : acc_mass_q) + 26'(y_mass_q);
    for (int a = 0; a < 3; a++) begin
      sum_first[a] = (y_open_q ? 40'sd0 : acc_first_q[a]) + 40'(y_first_q[a]);
    end
    for (int i = 0; i < 6; i++) begin
      sum_second[i] = (y_open_q ? 60'sd0 : acc_second_q[i]) + 60'(y_second_q[i]);
    end

    leaf_new.mass = sum_mass;
    for (int a = 0; a < 3; a++) begin
      leaf_new.first[a] = sum_first[a];
    end
    for (int i = 0; i < 6; i++) begin
      leaf_new.second[i] = sum_second[i];
    end
    leaf_new.key          = y_open_q ? y_key_q : acc_key_q;
    leaf_new.index        = y_open_q ? y_index_q : acc_index_q;
    leaf_new.count        = y_open_q ? 11'd1 : acc_count_q + 11'd1;
    leaf_new.level        = y_level_q;
    leaf_new.close_level  = y_close_level_q;
    leaf_new.next_level   = y_next_level_q;
    leaf_new.bucket_level = y_bucket_level_q;
    leaf_new.last         = y_last_q;
  end

  always_ff @(posedge clk) begin
    if (!stall && y_valid_q && !y_close_q) begin
      acc_mass_q  <= leaf_new.mass;
      acc_key_q   <= leaf_new.key;
      acc_index_q <= leaf_new.index;
      acc_count_q <= leaf_new.count;
      for (int a = 0; a < 3; a++) begin
        acc_first_q[a] <= sum_first[a];
      end
      for (int i = 0; i < 6; i++) begin
        acc_second_q[i] <= sum_second[i];
      end
    end
  end

  // leaf queue
  assign lq_push = ~stall & y_valid_q & y_close_q;
  assign lq_head = lq_data_q[lq_rd_q];

  always_ff @(posedge clk) begin
    if (lq_push) begin
      lq_data_q[lq_wr_q] <= leaf_new;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lq_count_q <= '0;
      lq_wr_q    <= '0;
      lq_rd_q    <= '0;
    end else begin
      lq_count_q <= lq_count_q + ($bits(lq_count_q))'(lq_push) - ($bits(lq_count_q))'(lq_pop);
      if (lq_push) begin
        lq_wr_q <= (32'(lq_wr_q) == LEAF_QUEUE - 1) ? '0 : lq_wr_q + 1'b1;
      end
      if (lq_pop) begin
        lq_rd_q <= (32'(lq_rd_q) == LEAF_QUEUE - 1) ? '0 : lq_rd_q + 1'b1;
      end
    end
  end

  //--------------------------------------------------------------------------
  // close sequencer
  //--------------------------------------------------------------------------

  seq_t                     state_q;
  logic [62:0]              ent_key_q;
  logic [9:0]               ent_index_q;
  logic [10:0]              ent_count_q;
  logic [4:0]               ent_close_level_q;
  logic [4:0]               ent_next_level_q;
  logic [4:0]               ent_bucket_level_q;
  logic                     ent_last_q;
  logic [4:0]               level_q;
  logic                     go_stack_q;
  logic [4:0]               open_level_q;
  logic                     new_bucket_q;

  logic [25:0]              in_mass_q;
  logic signed [46:0]       in_first_q [3];
  logic signed [56:0]       in_second_q [6];
  logic [20:0]              held_q;
  logic [31:0]              held;

  logic                     f2_valid_q;
  logic [1:0]               f2_base_q;
  logic                     f2_push_q;
  logic                     f2_clear_q;
  logic [4:0]               f2_addr_q;
  logic [25:0]              f2_mass_q;
  logic signed [46:0]       f2_first_q [3];
  logic signed [56:0]       f2_second_q [6];

  logic [NQ_AW:0]           nq_count_q;
  logic [NQ_AW-1:0]         nq_wr_q;
  logic [NQ_AW-1:0]         nq_rd_q;
  node_t                    nq_data_q [NODE_QUEUE];
  logic                     reserved_q;

  // first particle of every open level; level l keeps the key bits below
  // its own 3l-bit prefix
  logic [9:0]               open_index_q [21];
  logic [62:0]              open_key [21];

  logic [2:0]               free_slots;
  logic                     port_busy;
  logic                     issue_leaf;
  logic                     issue_inner;
  logic                     prep;
  logic                     pop;
  logic                     op_valid;
  logic                     op_leaf;
  logic                     op_final;
  logic [4:0]               op_level;
  logic [4:0]               op_close_level;
  logic [4:0]               op_next_level;
  logic [4:0]               op_bucket_level;
  logic                     op_last;
  logic [62:0]              op_key;
  logic                     op_push;
  logic                     op_open;
  logic                     head_inner;
  logic [4:0]               prep_level;
  logic                     prep_stack;
  logic [4:0]               next_open;
  node_t                    node_new;
  logic                     nq_push;
  logic                     nq_pop;

  // child sums for the fold
  logic [25:0]              ch_mass;
  logic signed [46:0]       ch_first [3];
  logic signed [59:0]       ch_second [6];
  logic [2:0]               ch_side;
  logic [25:0]              fold_mass;
  logic signed [46:0]       fold_first [3];
  logic signed [56:0]       fold_second [6];

  logic signed [25:0]       base_mass;
  logic signed [46:0]       base_first [3];
  logic signed [56:0]       base_second [6];
  logic [25:0]              res_mass;
  logic signed [46:0]       res_first [3];
  logic signed [56:0]       res_second [6];
  logic [511:0]             res_packed;

  // node queue room, counting the slot held for an internal close whose
  // parent is already being read
  assign free_slots = 3'(NODE_QUEUE) - 3'(nq_count_q) - 3'(reserved_q);
  assign port_busy  = f2_valid_q & f2_push_q;
  assign head_inner = lq_head.close_level < lq_head.level;

  // issue
  // An internal close reads the innermost accumulator, so it issues two
  // cycles after the op before it (the fold of that op lands in between).
  // Its parent is read from the stack in the first of these cycles and
  // arrives just in time for the fold.
  always_comb begin
    issue_leaf  = 1'b0;
    issue_inner = 1'b0;
    prep        = 1'b0;
    prep_level  = level_q;

    case (state_q)
      S_LEAF: begin
        if (lq_count_q != '0) begin
          if (head_inner) begin
            issue_leaf = free_slots >= 3'd1;
            prep       = issue_leaf & ~port_busy & (free_slots >= 3'd2);
            prep_level = lq_head.level - 5'd1;
          end else begin
            issue_leaf = free_slots >= 3'd1;
          end
        end
      end
      S_PREP: begin
        prep = ~port_busy & (free_slots >= 3'd1);
      end
      S_WAIT: begin
      end
      S_GO: begin
        issue_inner = 1'b1;
        prep        = (level_q != ent_close_level_q) & ~port_busy & (free_slots >= 3'd1);
        prep_level  = level_q - 5'd1;
      end
    endcase
  end

  assign held       = 32'(held_q);
  assign prep_stack = (prep_level != op_bucket_level) & held[prep_level - 5'd1];
  assign pop        = prep & prep_stack;
  assign lq_pop     = issue_leaf;

  // current op
  assign op_valid        = issue_leaf | issue_inner;
  assign op_leaf         = issue_leaf;
  assign op_level        = issue_leaf ? lq_head.level : level_q;
  assign op_close_level  = issue_leaf ? lq_head.close_level : ent_close_level_q;
  assign op_next_level   = issue_leaf ? lq_head.next_level : ent_next_level_q;
  assign op_bucket_level = (state_q == S_LEAF) ? lq_head.bucket_level : ent_bucket_level_q;
  assign op_last         = issue_leaf ? lq_head.last : ent_last_q;
  assign op_key          = issue_leaf ? lq_head.key : ent_key_q;
  assign op_final        = op_level == op_close_level;
  assign op_open         = ~op_last & (op_next_level > op_close_level);
  assign op_push         = op_final & op_open & (op_close_level != op_bucket_level);
  assign next_open       = new_bucket_q ? lq_head.bucket_level : open_level_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q      <= S_LEAF;
      new_bucket_q <= 1'b1;
    end else begin
      case (state_q)
        S_LEAF: begin
          if (issue_leaf && head_inner) begin
            state_q <= prep ? S_WAIT : S_PREP;
          end
        end
        S_PREP: begin
          if (prep) begin
            state_q <= S_WAIT;
          end
        end
        S_WAIT: begin
          state_q <= S_GO;
        end
        S_GO: begin
          if (level_q == ent_close_level_q) begin
            state_q <= S_LEAF;
          end else begin
            state_q <= prep ? S_WAIT : S_PREP;
          end
        end
      endcase
      if (op_valid && op_final) begin
        new_bucket_q <= op_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_leaf) begin
      ent_key_q          <= lq_head.key;
      ent_index_q        <= lq_head.index;
      ent_count_q        <= lq_head.count;
      ent_close_level_q  <= lq_head.close_level;
      ent_next_level_q   <= lq_head.next_level;
      ent_bucket_level_q <= lq_head.bucket_level;
      ent_last_q         <= lq_head.last;
      level_q            <= lq_head.level - 5'd1;
    end else if (issue_inner) begin
      level_q <= level_q - 5'd1;
    end
    if (prep) begin
      go_stack_q <= prep_stack;
    end
    if (op_valid && op_final) begin
      open_level_q <= op_close_level;
    end
  end

  // open-level table
  for (genvar l = 0; l <= 20; l++) begin : g_open
    localparam int LOW = 63 - 3 * l;

    logic [LOW-1:0] key_q;

    always_ff @(posedge clk) begin
      if (issue_leaf && 5'(l) >= next_open && 5'(l) < lq_head.level) begin
        key_q              <= lq_head.key[LOW-1:0];
        open_index_q[l]    <= lq_head.index;
      end
    end

    if (l == 0) begin : g_full
      assign open_key[l] = key_q;
    end else begin : g_part
      assign open_key[l] = {ent_key_q[62:LOW], key_q};
    end
  end

  // stack levels that hold a pushed sum; the others read as zero
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= '0;
    end else if (op_valid && op_final && op_last) begin
      held_q <= '0;
    end else if (op_valid && op_final && op_open) begin
      for (int l = 0; l <= 20; l++) begin
        if (op_push && 5'(l) == op_close_level - 5'd1) begin
          held_q[l] <= 1'b1;
        end else if (5'(l) >= op_close_level && 5'(l) + 5'd1 < op_next_level) begin
          held_q[l] <= 1'b0;
        end
      end
    end
  end

  // fold, stage 1: the child's contribution about the parent centre
  // Parent level p = child level - 1. Below level 5 the parent's second
  // moments are kept divided by 2^k, k = 10 - 2p, which the spec's truncation
  // makes exact: only the child's own second moment loses low bits (an
  // arithmetic shift), the other terms are multiples of 2^k.
  always_comb begin
    logic [4:0] parent;
    logic       low;
    logic       deep;
    logic [3:0] drop;
    logic [4:0] shift_first;
    logic [4:0] shift_cross;
    logic [5:0] shift_mass;
    logic [4:0] side_bit;
    logic signed [46:0] mass_first;
    logic signed [56:0] mass_second;
    logic signed [56:0] own;
    logic signed [56:0] cross_a;
    logic signed [56:0] cross_b;
    logic signed [56:0] corner;

    if (issue_leaf) begin
      ch_mass = lq_head.mass;
      for (int a = 0; a < 3; a++) begin
        ch_first[a] = 47'(signed'(lq_head.first[a]));
      end
      for (int i = 0; i < 6; i++) begin
        ch_second[i] = signed'(lq_head.second[i]);
      end
    end else begin
      ch_mass = in_mass_q;
      for (int a = 0; a < 3; a++) begin
        ch_first[a] = in_first_q[a];
      end
      for (int i = 0; i < 6; i++) begin
        ch_second[i] = 60'(in_second_q[i]);
      end
    end

    side_bit = 5'd21 - op_level;
    for (int a = 0; a < 3; a++) begin
      ch_side[a] = op_key[3 * side_bit + 5'(2 - a)];
    end

    parent      = op_level - 5'd1;
    low         = parent < 5'd5;
    deep        = op_level == 5'd21;
    drop        = low ? (issue_leaf ? 4'(5'd10 - 2 * parent) : 4'd2) : 4'd0;
    shift_first = 5'd19 - parent;
    shift_cross = low ? 5'd9 + parent : 5'd19 - parent;
    shift_mass  = low ? 6'd28 : 6'd38 - 6'(2 * parent);

    fold_mass = ch_mass;
    for (int a = 0; a < 3; a++) begin
      if (deep) begin
        mass_first = ch_side[a] ? 47'sd0 : -47'(ch_mass);
      end else begin
        mass_first = 47'(ch_mass) << shift_first;
        mass_first = ch_side[a] ? mass_first : -mass_first;
      end
      fold_first[a] = ch_first[a] + mass_first;
    end

    mass_second = 57'(ch_mass) << shift_mass;
    for (int i = 0; i < 6; i++) begin
      own     = 57'(ch_second[i] >>> drop);
      cross_a = 57'(ch_first[PAIR_B[i]]) << shift_cross;
      cross_a = ch_side[PAIR_A[i]] ? cross_a : -cross_a;
      cross_b = 57'(ch_first[PAIR_A[i]]) << shift_cross;
      cross_b = ch_side[PAIR_B[i]] ? cross_b : -cross_b;
      if (deep) begin
        corner = (ch_side[PAIR_A[i]] | ch_side[PAIR_B[i]]) ? 57'sd0 : 57'(ch_mass);
      end else begin
        corner = (ch_side[PAIR_A[i]] == ch_side[PAIR_B[i]]) ? mass_second : -mass_second;
      end
      fold_second[i] = own + cross_a + cross_b + corner;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f2_valid_q <= 1'b0;
    end else begin
      f2_valid_q <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      f2_mass_q <= fold_mass;
      for (int a = 0; a < 3; a++) begin
        f2_first_q[a] <= fold_first[a];
      end
      for (int i = 0; i < 6; i++) begin
        f2_second_q[i] <= fold_second[i];
      end
      f2_base_q  <= op_leaf ? BASE_INNER : (go_stack_q ? BASE_STACK : BASE_ZERO);
      f2_push_q  <= op_push;
      f2_clear_q <= op_level == op_bucket_level;
      f2_addr_q  <= op_close_level - 5'd1;
    end
  end

  // fold, stage 2: add into the parent
  always_comb begin
    case (f2_base_q)
      BASE_INNER: begin
        base_mass = in_mass_q;
        for (int a = 0; a < 3; a++) begin
          base_first[a] = in_first_q[a];
        end
        for (int i = 0; i < 6; i++) begin
          base_second[i] = in_second_q[i];
        end
      end
      BASE_STACK: begin
        base_mass = stk_rdata[25:0];
        for (int a = 0; a < 3; a++) begin
          base_first[a] = stk_rdata[26 + 47*a +: 47];
        end
        for (int i = 0; i < 6; i++) begin
          base_second[i] = stk_rdata[167 + 57*i +: 57];
        end
      end
      default: begin
        base_mass = '0;
        for (int a = 0; a < 3; a++) begin
          base_first[a] = '0;
        end
        for (int i = 0; i < 6; i++) begin
          base_second[i] = '0;
        end
      end
    endcase

    res_mass = base_mass + f2_mass_q;
    for (int a = 0; a < 3; a++) begin
      res_first[a] = base_first[a] + f2_first_q[a];
    end
    for (int i = 0; i < 6; i++) begin
      res_second[i] = base_second[i] + f2_second_q[i];
    end

    res_packed = '0;
    res_packed[25:0] = res_mass;
    for (int a = 0; a < 3; a++) begin
      res_packed[26 + 47*a +: 47] = res_first[a];
    end
    for (int i = 0; i < 6; i++) begin
      res_packed[167 + 57*i +: 57] = res_second[i];
    end
  end

  // innermost internal level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_mass_q <= '0;
      for (int a = 0; a < 3; a++) begin
        in_first_q[a] <= '0;
      end
      for (int i = 0; i < 6; i++) begin
        in_second_q[i] <= '0;
      end
    end else if (f2_valid_q) begin
      if (f2_push_q || f2_clear_q) begin
        in_mass_q <= '0;
        for (int a = 0; a < 3; a++) begin
          in_first_q[a] <= '0;
        end
        for (int i = 0; i < 6; i++) begin
          in_second_q[i] <= '0;
        end
      end else begin
        in_mass_q <= res_mass;
        for (int a = 0; a < 3; a++) begin
          in_first_q[a] <= res_first[a];
        end
        for (int i = 0; i < 6; i++) begin
          in_second_q[i] <= res_second[i];
        end
      end
    end
  end

  // stack port
  assign stk_ce    = pop | port_busy;
  assign stk_we    = port_busy;
  assign stk_addr  = port_busy ? 6'(f2_addr_q) : 6'(prep_level - 5'd1);
  assign stk_wdata = res_packed;

  //--------------------------------------------------------------------------
  // node queue
  //--------------------------------------------------------------------------

  always_comb begin
    node_new.mass = ch_mass;
    for (int a = 0; a < 3; a++) begin
      node_new.first[a] = ch_first[a];
    end
    for (int i = 0; i < 6; i++) begin
      node_new.second[i] = ch_second[i];
    end
    node_new.level = op_level;
    node_new.leaf  = op_leaf;
    node_new.last  = op_last & (op_level == op_bucket_level);
    if (op_leaf) begin
      node_new.key   = lq_head.key;
      node_new.index = lq_head.index;
      node_new.count = lq_head.count;
    end else begin
      node_new.key   = open_key[level_q];
      node_new.index = open_index_q[level_q];
      node_new.count = 11'(ent_index_q) + ent_count_q - 11'(open_index_q[level_q]);
    end
  end

  assign nq_push = op_valid;
  assign nq_pop  = node_valid & node_ready;

  always_ff @(posedge clk) begin
    if (nq_push) begin
      nq_data_q[nq_wr_q] <= node_new;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nq_count_q <= '0;
      nq_wr_q    <= '0;
      nq_rd_q    <= '0;
      reserved_q <= 1'b0;
    end else begin
      nq_count_q <= nq_count_q + ($bits(nq_count_q))'(nq_push) - ($bits(nq_count_q))'(nq_pop);
      if (nq_push) begin
        nq_wr_q <= (32'(nq_wr_q) == NODE_QUEUE - 1) ? '0 : nq_wr_q + 1'b1;
      end
      if (nq_pop) begin
        nq_rd_q <= (32'(nq_rd_q) == NODE_QUEUE - 1) ? '0 : nq_rd_q + 1'b1;
      end
      reserved_q <= prep | (reserved_q & ~issue_inner);
    end
  end

  // widen to the chain record
  always_comb begin
    node_t        head;
    logic [3:0]   scale;

    head  = nq_data_q[nq_rd_q];
    scale = (~head.leaf && head.level < 5'd5) ? 4'(5'd10 - 2 * head.level) : 4'd0;

    node_data = '0;
    node_data[25:0] = head.mass;
    for (int a = 0; a < 3; a++) begin
      node_data[26 + 47*a +: 47] = head.first[a];
    end
    for (int i = 0; i < 6; i++) begin
      node_data[167 + 67*i +: 67] = 67'(signed'(head.second[i])) << scale;
    end
    node_data[631:569] = head.key;
    node_data[636:632] = head.level;
    node_data[637]     = head.leaf;
    node_data[647:638] = head.index;
    node_data[658:648] = head.count;
    node_last          = head.last;
  end

  assign node_valid = nq_count_q != '0;

  assign idle = ~x_valid_q & ~y_valid_q & (lq_count_q == '0) & (state_q == S_LEAF)
              & ~f2_valid_q & (nq_count_q == '0);

  //--------------------------------------------------------------------------
  // checks
  //--------------------------------------------------------------------------

  // Stack accesses per bucket: a pop reads the parent of a closing internal
  // node and a push happens only where a close opens at least one new
  // internal node, so a bucket never needs more than two per internal node.
  logic [11:0] access_count_q;
  logic [10:0] inner_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_count_q <= '0;
      inner_count_q  <= '0;
    end else if (op_valid && op_last && op_level == op_bucket_level) begin
      access_count_q <= '0;
      inner_count_q  <= '0;
    end else begin
      access_count_q <= access_count_q + 12'(pop | port_busy);
      inner_count_q  <= inner_count_q + 11'(issue_inner);
    end
  end

  a_stack_accesses : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    op_valid && op_last && op_level == op_bucket_level
      |-> access_count_q + 12'(pop | port_busy) <= {inner_count_q + 11'(issue_inner), 1'b0});

  a_port_single : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(pop && port_busy));

  a_node_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    nq_push |-> nq_count_q != ($bits(nq_count_q))'(NODE_QUEUE) || nq_pop);

  a_leaf_parent : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    issue_leaf |-> lq_head.close_level <= lq_head.level);

endmodule
