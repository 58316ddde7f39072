// Moment sums of the octree nodes. Particle products fill two leaf banks by
// turns, and every close becomes an operation that sends a node and folds it
// into its parent, one a cycle through three slots so that a parent on the
// stack is read three cycles ahead. The innermost open level lives in flops,
// and a pushed level keeps its first particle in stack words 32 and up.
module slc_moments (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ev_valid,
  output logic         ev_take,
  input  logic [62:0]  ev_key,
  input  logic [15:0]  ev_mass,
  input  logic [4:0]   ev_level,
  input  logic [4:0]   ev_close,
  input  logic         ev_last,
  input  logic [4:0]   bucket_level,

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

  localparam logic [1:0] OP_LEAF  = 2'd0;
  localparam logic [1:0] OP_INNER = 2'd1;
  localparam logic [1:0] OP_KEY   = 2'd2;

  // second-moment pairs: xx, yy, zz, xy, xz, yz
  localparam int PAIR_A [6] = '{0, 1, 2, 0, 0, 1};
  localparam int PAIR_B [6] = '{0, 1, 2, 1, 2, 2};

  // particle product of each pair, chosen so that every first moment and
  // every offset feeds two multipliers
  localparam int MAC_FIRST [6]  = '{0, 1, 2, 1, 0, 2};
  localparam int MAC_OFFSET [6] = '{0, 1, 2, 0, 2, 1};

  // Radix-4 Booth digits of an offset, {neg, two, one} for each of eleven
  // digits. The second-moment multipliers take them from flops, so that no
  // digit is decoded on the way into a product. The top digit of a 21-bit
  // offset is never two, so that bit (31) is not kept in flops.
  function automatic logic [32:0] booth(input logic signed [20:0] value);
    logic [22:0] bits;

    bits = {value[20], value, 1'b0};
    for (int j = 0; j < 11; j++) begin
      booth[3*j]   = bits[2*j+1] ^ bits[2*j];
      booth[3*j+1] = (bits[2*j+2] & ~bits[2*j+1] & ~bits[2*j]) | (~bits[2*j+2] & bits[2*j+1] & bits[2*j]);
      booth[3*j+2] = bits[2*j+2];
    end
  endfunction

  // Sum of up to thirteen rows by explicit 3:2 layers and one carry-propagate
  // adder.
  function automatic logic [59:0] row_sum(input logic [59:0] rows_in [13]);
    logic [59:0] rows [13];
    logic [59:0] next [13];
    int          count;

    rows  = rows_in;
    count = 13;
    while (count > 2) begin
      int out;

      out = 0;
      for (int k = 0; k + 2 < count; k += 3) begin
        next[out]     = rows[k] ^ rows[k+1] ^ rows[k+2];
        next[out + 1] = ((rows[k] & rows[k+1]) | (rows[k] & rows[k+2]) | (rows[k+1] & rows[k+2])) << 1;
        out += 2;
      end
      for (int k = count - count % 3; k < count; k++) begin
        next[out] = rows[k];
        out += 1;
      end
      for (int k = 0; k < out; k++) begin
        rows[k] = next[k];
      end
      count = out;
    end
    return rows[0] + rows[1];
  endfunction

  // Radix-4 Booth digits of a mass, as for an offset. The top digit is
  // never negative and never two, so only its low 25 bits are kept in flops.
  function automatic logic [26:0] mass_booth(input logic [15:0] mass);
    logic [18:0] bits;

    bits = {2'b00, mass, 1'b0};
    for (int j = 0; j < 9; j++) begin
      mass_booth[3*j]   = bits[2*j+1] ^ bits[2*j];
      mass_booth[3*j+1] = (bits[2*j+2] & ~bits[2*j+1] & ~bits[2*j]) | (~bits[2*j+2] & bits[2*j+1] & bits[2*j]);
      mass_booth[3*j+2] = bits[2*j+2];
    end
  endfunction

  // Product of an offset and a mass given by its digits: nine rows, four 3:2
  // layers and one adder. Each row has its sign bit inverted and row 0 holds
  // the constant that corrects them, so no row is sign-extended. The
  // negation bit of each digit sits in the free low bits of the next row.
  function automatic logic signed [36:0] mass_product(input logic signed [20:0] offset,
                                                      input logic [26:0] digits);
    logic [36:0] rows [9];
    logic [36:0] sum [4];
    logic [36:0] carry [4];

    for (int j = 0; j < 9; j++) begin
      logic [21:0] size;
      logic [21:0] row;

      size = ({22{digits[3*j]}} & 22'(offset)) | ({22{digits[3*j+1]}} & (22'(offset) << 1));
      row  = size ^ {22{digits[3*j+2]}};
      if (j == 0) begin
        rows[j] = {13'b1010101010101, ~row[21], row[21], row};
      end else begin
        rows[j] = 37'({~row[21], row[20:0]}) << (2 * j);
        rows[j][2*j-2] = digits[3*j-1];
      end
    end

    for (int g = 0; g < 3; g++) begin
      sum[g]   = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
      carry[g] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2])) << 1;
    end
    sum[3]   = sum[0] ^ carry[0] ^ sum[1];
    carry[3] = ((sum[0] & carry[0]) | (sum[0] & sum[1]) | (carry[0] & sum[1])) << 1;
    sum[0]   = carry[1] ^ sum[2] ^ carry[2];
    carry[0] = ((carry[1] & sum[2]) | (carry[1] & carry[2]) | (sum[2] & carry[2])) << 1;
    sum[1]   = sum[3] ^ carry[3] ^ sum[0];
    carry[1] = ((sum[3] & carry[3]) | (sum[3] & sum[0]) | (carry[3] & sum[0])) << 1;
    sum[2]   = sum[1] ^ carry[1] ^ carry[0];
    carry[2] = ((sum[1] & carry[1]) | (sum[1] & carry[0]) | (carry[1] & carry[0])) << 1;
    return sum[2] + carry[2];
  endfunction

  // Product of a first moment and an offset given by its digits, plus an
  // addend. The rows are built as in mass_product, and the negation bit of
  // the last digit takes a row of its own.
  function automatic logic signed [59:0] booth_wide(input logic signed [36:0] x, input logic [32:0] digits,
                                                    input logic signed [59:0] addend);
    logic [59:0] rows [13];

    for (int j = 0; j < 11; j++) begin
      logic [37:0] size;
      logic [37:0] row;

      size = ({38{digits[3*j]}} & 38'(x)) | ({38{digits[3*j+1]}} & (38'(x) << 1));
      row  = size ^ {38{digits[3*j+2]}};
      if (j == 0) begin
        rows[0] = {20'b11010101010101010101, ~row[37], row[37], row};
      end else begin
        rows[j] = 60'({~row[37], row[36:0]}) << (2 * j);
        rows[j][2*j-2] = digits[3*j-1];
      end
    end
    rows[11] = 60'(digits[32]) << 20;
    rows[12] = addend;
    return row_sum(rows);
  endfunction

  // stack word of a level's sums, and of its first particle
  localparam int KEY_WORD = 32;

  typedef struct packed {
    logic       valid;
    logic [1:0] kind;
    logic [4:0] level;
    logic       on_stack;  // leaf: push the innermost level; inner: parent on the stack
    logic       inner;   // leaf: fold into the innermost level
    logic       last;
  } op_t;

  logic [4:0]         level_l;

  //--------------------------------------------------------------------------
  // particle products
  //--------------------------------------------------------------------------

  logic               take;
  logic               ev_closes;
  logic               prev_closed_q;

  logic [20:0]        ev_mask;
  logic [2:0]         ev_sign;
  logic [2:0]         ev_side;

  logic               d_valid_q;
  logic [20:0]        d_mask_q;
  logic [2:0]         d_sign_q;
  logic signed [20:0] d_offset [3];
  logic [24:0]        d_mass_digits_q;
  logic [15:0]        d_mass_q;
  logic [62:0]        d_key_q;
  logic [2:0]         d_side_q;
  logic [4:0]         d_level_q;
  logic [4:0]         d_close_q;
  logic               d_last_q;
  logic               d_closes_q;
  logic               d_open_q;
  logic               d_go;
  logic               d_free;
  logic               gen_accept;

  logic               w_valid_q;
  logic [15:0]        w_mass_q;
  logic signed [36:0] w_first_q [3];
  logic [31:0]        w_digits_q [6];
  logic               w_open_q;
  logic               w_close_q;
  logic               w_last_q;
  logic               w_free;

  logic               mac;
  logic               leaf_exec;
  logic [9:0]         mac_index_q;
  logic [25:0]        mac_mass;
  logic signed [39:0] mac_first [3];
  logic signed [59:0] mac_second [6];

  logic [62:0]        next_key_q;
  logic [2:0]         next_side_q;

  // two leaf banks, used by turns
  logic [25:0]        bank_mass_q [2];
  logic signed [39:0] bank_first_q [2][3];
  logic signed [59:0] bank_second_q [2][6];
  logic [62:0]        bank_key_q [2];
  logic [9:0]         bank_begin_q [2];
  logic [9:0]         bank_end_q [2];
  logic [2:0]         bank_side_q [2];
  logic [1:0]         bank_wait_q;
  logic               mac_bank_q;
  logic               leaf_bank_q;
  logic               mac_target;
  logic [1:0]         acc_keep_q [4];
  logic [1:0]         acc_keep_d;

  logic               closed_ready;
  logic [25:0]        closed_mass;
  logic signed [39:0] closed_first [3];
  logic signed [59:0] closed_second [6];
  logic [62:0]        closed_key;
  logic [9:0]         closed_begin;
  logic [9:0]         closed_end;

  assign level_l   = bucket_level;
  assign ev_closes = ev_last | (ev_close <= ev_level);

  // offset from the leaf centre
  // Below leaf level l the offset keeps the coordinate bits under bit 20-l
  // and carries the inverted bit 20-l as its sign; at level 21 it is 0. The
  // bit 21-l tells the leaf's half of its parent.
  always_comb begin
    for (int b = 0; b < 21; b++) begin
      ev_mask[b] = b + int'(ev_level) < 20;
    end
    for (int a = 0; a < 3; a++) begin
      logic [20:0] coord;
      logic        half;
      logic        parent_half;

      for (int b = 0; b < 21; b++) begin
        coord[b] = ev_key[3*b + 2 - a];
      end
      half        = 1'b1;
      parent_half = 1'b0;
      for (int b = 0; b < 21; b++) begin
        if (b + int'(ev_level) == 20) begin
          half = coord[b];
        end
        if (b + int'(ev_level) == 21) begin
          parent_half = coord[b];
        end
      end
      ev_sign[a] = ~half;
      ev_side[a] = parent_half;
    end
  end

  // stage D: key, offset mask and mass digits
  assign d_free = ~d_valid_q | d_go;
  assign take   = ev_valid & d_free;
  assign ev_take = take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid_q     <= 1'b0;
      prev_closed_q <= 1'b1;
    end else begin
      d_valid_q <= take | (d_valid_q & ~d_go);
      if (take) begin
        prev_closed_q <= ev_closes;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      d_mask_q        <= ev_mask;
      d_sign_q        <= ev_sign;
      d_mass_digits_q <= 25'(mass_booth(ev_mass));
      d_mass_q        <= ev_mass;
      d_key_q    <= ev_key;
      d_side_q   <= ev_side;
      d_level_q  <= ev_level;
      d_close_q  <= ev_close;
      d_last_q   <= ev_last;
      d_closes_q <= ev_closes;
      d_open_q   <= prev_closed_q;
    end
  end

  // The offsets are taken apart again from the key, so stage D holds the key
  // bits only once.
  always_comb begin
    for (int a = 0; a < 3; a++) begin
      for (int b = 0; b < 21; b++) begin
        d_offset[a][b] = d_mask_q[b] ? d_key_q[3*b + 2 - a] : d_sign_q[a];
      end
    end
  end

  // stage W: mass times offset
  // An event that closes cells leaves stage D only when the queue of closes
  // has room for it.
  assign w_free = ~w_valid_q | mac;
  assign d_go   = d_valid_q & w_free & gen_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid_q <= 1'b0;
    end else begin
      w_valid_q <= d_go | (w_valid_q & ~mac);
    end
  end

  always_ff @(posedge clk) begin
    if (d_go) begin
      for (int a = 0; a < 3; a++) begin
        w_first_q[a] <= mass_product(d_offset[a], 27'(d_mass_digits_q));
      end
      for (int i = 0; i < 6; i++) begin
        logic [32:0] digits;

        digits        = booth(d_offset[MAC_OFFSET[i]]);
        w_digits_q[i] <= {digits[32], digits[30:0]};
      end
      w_mass_q   <= d_mass_q;
      w_open_q   <= d_open_q;
      w_close_q  <= d_closes_q;
      w_last_q   <= d_last_q;
    end
  end

  // first particle of the open leaf
  // It waits here from stage W until the leaf's first product, by which time
  // its bank is free.
  always_ff @(posedge clk) begin
    if (d_go && d_open_q) begin
      next_key_q  <= d_key_q;
      next_side_q <= d_side_q;
    end
  end

  // stage M: second-moment products
  // Leaves take the two banks by turns. A closed leaf waits in its bank for
  // its operation while the next one fills the other bank, so a new leaf
  // waits only while two closed leaves are still to be sent.
  assign mac_target = w_open_q ? ~mac_bank_q : mac_bank_q;
  assign mac        = w_valid_q & (~w_open_q | ~bank_wait_q[mac_target]
                                   | (leaf_exec & (leaf_bank_q == mac_target)));

  // Bit b of each copy is set when the product adds to bank b rather than
  // opening it. Each copy serves two S2 fields (copies 0 to 2), or S1 and
  // the mass (copy 3), to keep the select loads low.
  always_comb begin
    logic next_open;
    logic next_bank;

    next_open  = d_go ? d_open_q : w_open_q;
    next_bank  = mac ? mac_target : mac_bank_q;
    acc_keep_d = next_open ? 2'b00 : next_bank ? 2'b10 : 2'b01;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int g = 0; g < 4; g++) begin
        acc_keep_q[g] <= '0;
      end
    end else if (d_go || mac) begin
      for (int g = 0; g < 4; g++) begin
        acc_keep_q[g] <= acc_keep_d;
      end
    end
  end

  always_comb begin
    mac_mass = ((acc_keep_q[3][0] ? bank_mass_q[0] : 26'd0) | (acc_keep_q[3][1] ? bank_mass_q[1] : 26'd0))
             + 26'(w_mass_q);
    for (int a = 0; a < 3; a++) begin
      mac_first[a] = ((acc_keep_q[3][0] ? bank_first_q[0][a] : 40'sd0)
                    | (acc_keep_q[3][1] ? bank_first_q[1][a] : 40'sd0))
                   + 40'(w_first_q[a]);
    end
    for (int i = 0; i < 6; i++) begin
      mac_second[i] = booth_wide(w_first_q[MAC_FIRST[i]], {w_digits_q[i][31], 1'b0, w_digits_q[i][30:0]},
                                    (acc_keep_q[i / 2][0] ? bank_second_q[0][i] : 60'sd0)
                                    | (acc_keep_q[i / 2][1] ? bank_second_q[1][i] : 60'sd0));
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (mac && mac_target == 1'(b)) begin
        bank_mass_q[b]   <= mac_mass;
        bank_first_q[b]  <= mac_first;
        bank_second_q[b] <= mac_second;
        bank_end_q[b]    <= mac_index_q;
        // a leaf begins at the index of its first product
        if (w_open_q) begin
          bank_key_q[b]   <= next_key_q;
          bank_begin_q[b] <= mac_index_q;
          bank_side_q[b]  <= next_side_q;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_wait_q <= '0;
      mac_bank_q  <= 1'b1;
      leaf_bank_q <= 1'b0;
      mac_index_q <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (mac && w_close_q && mac_target == 1'(b)) begin
          bank_wait_q[b] <= 1'b1;
        end else if (leaf_exec && leaf_bank_q == 1'(b)) begin
          bank_wait_q[b] <= 1'b0;
        end
      end
      if (leaf_exec) begin
        leaf_bank_q <= ~leaf_bank_q;
      end
      if (mac) begin
        mac_bank_q  <= mac_target;
        mac_index_q <= w_last_q ? 10'd0 : mac_index_q + 10'd1;
      end
    end
  end

  // the closed leaf next in turn
  assign closed_ready = bank_wait_q[leaf_bank_q];
  assign closed_key   = bank_key_q[leaf_bank_q];
  assign closed_begin = bank_begin_q[leaf_bank_q];
  assign closed_end   = bank_end_q[leaf_bank_q];
  assign closed_mass  = bank_mass_q[leaf_bank_q];
  assign closed_first = bank_first_q[leaf_bank_q];
  assign closed_second = bank_second_q[leaf_bank_q];

  //--------------------------------------------------------------------------
  // operation generator
  //--------------------------------------------------------------------------

  // plan: the state the innermost level will have once every operation
  // generated so far has run
  logic [4:0]         plan_level_q;
  logic               plan_valid_q;
  logic               plan_key_q;
  logic [20:0]        plan_held_q;
  logic               gen_busy_q;
  logic [4:0]         gen_level_q;
  logic [4:0]         gen_close_q;
  logic               gen_last_q;

  // closing events waiting for their operations
  typedef struct packed {
    logic [4:0] level;
    logic [4:0] close;
    logic       last;
  } close_t;

  localparam int CLOSES = 3;

  close_t             cq_q [CLOSES];
  logic [1:0]         cq_count_q;
  logic               cq_empty;
  logic               cq_empty_q;
  logic [1:0]         cq_count_d;
  logic               cq_push;
  logic               cq_pop;
  close_t             cq_head;
  logic               gen_ready;
  logic               gen_new;

  op_t                slot_q [3];
  logic               freeze;
  logic               port_x;

  logic               leaf_parent;
  logic               leaf_inner;
  logic               leaf_push;
  logic               cascade;
  logic [4:0]         after_level;
  logic               after_valid;
  logic               after_key;
  logic [20:0]        after_held;
  op_t                leaf_op;

  typedef struct packed {
    logic        parent;
    logic        inner;
    logic        push;
    logic        cascade;
    logic        key;
    logic [20:0] held;
    logic        pop;
    logic        done;
  } head_t;

  head_t              head_view [2];
  head_t              head;

  logic [4:0]         src_level;
  logic [4:0]         src_close;
  logic               src_last;
  logic               src_key;
  logic [31:0]        plan_held_all;
  logic [31:0]        held_up;
  logic [20:0]        plan_bit;
  logic [31:0]        plan_up;
  logic [31:0]        pop_mask;
  logic               rop_key;
  logic               rop_parent;
  logic               rop_pop;
  logic               rop_read;
  logic               rop_done;
  logic [5:0]         rop_addr;
  op_t                rop;
  logic               gen_read_ok;
  logic               gen_go;
  logic               leaf_gen;
  logic               rop_gen;

  // queue of closing events
  // An event hands its closes over as it leaves stage D, straight to the
  // generator when nothing waits. Its leaf operation may also run later than
  // the cycle after its last product, because the leaf waits in its bank.
  // The empty flag selects the head for every decision of the generator, so
  // it has a flop of its own beside the count.
  assign cq_empty = cq_empty_q;
  assign cq_head  = cq_empty ? '{level: d_level_q, close: d_close_q, last: d_last_q} : cq_q[0];
  assign gen_new  = ~cq_empty | (d_go & d_closes_q);
  assign cq_pop   = ~cq_empty & gen_ready;
  assign cq_push  = d_go & d_closes_q & ~(cq_empty & gen_ready);

  always_ff @(posedge clk) begin
    for (int k = 0; k < CLOSES; k++) begin
      if (cq_pop) begin
        if (cq_push && 2'(k + 1) == cq_count_q) begin
          cq_q[k] <= '{level: d_level_q, close: d_close_q, last: d_last_q};
        end else if (k + 1 < CLOSES) begin
          cq_q[k] <= cq_q[k + 1];
        end
      end else if (cq_push && 2'(k) == cq_count_q) begin
        cq_q[k] <= '{level: d_level_q, close: d_close_q, last: d_last_q};
      end
    end
  end

  assign cq_count_d = cq_count_q + 2'(cq_push) - 2'(cq_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cq_count_q <= '0;
      cq_empty_q <= 1'b1;
    end else begin
      cq_count_q <= cq_count_d;
      cq_empty_q <= cq_count_d == '0;
    end
  end

  // the event's leaf and the first operation of its cascade
  // The empty flag of the queue picks the head late, so the event in stage D
  // and the oldest queued one are each decoded in full and the flag picks
  // only the results. Levels are five bits wide, so every level-indexed flag
  // goes through a 32-entry view. An index past level 20 reads as not held
  // and writes nothing.
  assign held_up = {plan_held_all[29:0], 2'b00};
  assign plan_bit = 21'(1) << plan_level_q;
  assign plan_up  = {9'd0, plan_bit, 2'b00};

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      close_t      entry;
      logic [4:0]  level;
      logic [31:0] held;

      entry = (c == 0) ? '{level: d_level_q, close: d_close_q, last: d_last_q} : cq_q[0];
      level = entry.level - 5'd1;
      head_view[c].parent  = entry.level > level_l;
      head_view[c].inner   = head_view[c].parent & plan_valid_q & (plan_level_q == level);
      head_view[c].push    = head_view[c].parent & plan_valid_q & (plan_level_q != level);
      head_view[c].cascade = head_view[c].parent & (entry.close < entry.level);
      head_view[c].key     = head_view[c].inner ? plan_key_q : (head_view[c].parent | plan_key_q);

      held = 32'(plan_held_q);
      if (head_view[c].push) begin
        held[plan_level_q] = 1'b1;
      end
      head_view[c].held = held[20:0];

      // The cascade's first level is L-1 and its parent L-2. Flags of L-2 are
      // read from views moved up by two, indexed by L itself, so that no
      // decrement and no push flag stand ahead of the read.
      head_view[c].pop  = head_view[c].key & (entry.level > level_l + 5'd1)
                        & (held_up[entry.level] | (head_view[c].push & plan_up[entry.level]));
      head_view[c].done = head_view[c].key & (entry.level == entry.close + 5'd1);
    end
  end

  assign head        = cq_empty ? head_view[0] : head_view[1];
  assign leaf_parent = head.parent;
  assign leaf_inner  = head.inner;
  assign leaf_push   = head.push;
  assign cascade     = head.cascade;
  assign after_level = leaf_parent ? cq_head.level - 5'd1 : plan_level_q;
  assign after_valid = leaf_parent | plan_valid_q;
  assign after_key   = head.key;
  assign after_held  = head.held;

  assign leaf_op = '{valid: 1'b1, kind: OP_LEAF, level: cq_head.level, on_stack: leaf_push,
                     inner: leaf_inner, last: cq_head.last & ~cascade};

  // next internal level to close, from the event or from the cascade in hand
  assign src_level = gen_busy_q ? gen_level_q : cq_head.level - 5'd1;
  assign src_close = gen_busy_q ? gen_close_q : cq_head.close;
  assign src_last  = gen_busy_q ? gen_last_q : cq_head.last;
  assign src_key   = gen_busy_q ? plan_key_q : after_key;

  // A level popped from the stack gets its first particle back from there
  // before it is sent.
  assign plan_held_all = 32'(plan_held_q);
  assign rop_key    = ~src_key;
  assign rop_parent = src_level > level_l;
  assign rop_pop    = gen_busy_q ? plan_key_q & (gen_level_q > level_l) & held_up[gen_level_q + 5'd1] : head.pop;
  assign rop_read   = rop_key | rop_pop;
  assign pop_mask   = gen_busy_q ? 32'(1) << gen_level_q >> 1 : 32'(1) << cq_head.level >> 2;
  assign rop_done   = gen_busy_q ? plan_key_q & (gen_level_q == gen_close_q) : head.done;
  assign rop_addr   = rop_key ? 6'(KEY_WORD) + 6'(src_level) : 6'(src_level - 5'd1);
  assign rop        = '{valid: 1'b1, kind: rop_key ? OP_KEY : OP_INNER, level: src_level,
                        on_stack: rop_pop, inner: 1'b0, last: src_last & rop_done};

  // issue
  // An operation enters slot 2 with its stack read and slot 1 without one, so
  // that a leaf can run in the cycle after its last product.
  assign gen_read_ok = ~rop_read | ~port_x;
  assign gen_go      = gen_busy_q & ~freeze & gen_read_ok;
  assign gen_ready   = ~gen_busy_q & ~freeze & ~slot_q[2].valid & (~cascade | gen_read_ok);
  assign gen_accept  = ~d_closes_q | (cq_count_q != 2'(CLOSES));
  assign leaf_gen    = gen_new & gen_ready;
  assign rop_gen     = gen_go | (leaf_gen & cascade);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_level_q <= '0;
      plan_valid_q <= 1'b0;
      plan_key_q   <= 1'b1;
      plan_held_q  <= '0;
      gen_busy_q   <= 1'b0;
      gen_level_q  <= '0;
      gen_close_q  <= '0;
      gen_last_q   <= 1'b0;
    end else begin
      logic [4:0]  next_level;
      logic        next_valid;
      logic        next_key;
      logic [31:0] next_held;

      next_level = plan_level_q;
      next_valid = plan_valid_q;
      next_key   = plan_key_q;
      next_held  = 32'(plan_held_q);
      if (leaf_gen) begin
        next_level = after_level;
        next_valid = after_valid;
        next_key   = after_key;
        next_held  = 32'(after_held);
      end
      if (rop_gen) begin
        if (rop_key) begin
          next_key = 1'b1;
        end else begin
          if (rop_pop) begin
            next_held = next_held & ~pop_mask;
          end
          next_key   = next_key & ~rop_pop;
          next_level = src_level - 5'd1;
          next_valid = rop_parent;
        end
        gen_busy_q  <= ~rop_done;
        gen_level_q <= rop_key ? src_level : src_level - 5'd1;
        gen_close_q <= src_close;
        gen_last_q  <= src_last;
      end
      plan_level_q <= next_level;
      plan_valid_q <= next_valid;
      plan_key_q   <= next_key;
      plan_held_q  <= next_held[20:0];
    end
  end

  //--------------------------------------------------------------------------
  // operation slots
  //--------------------------------------------------------------------------

  // fold controls of the operation in slot 0, decoded on the way in
  // Every select has a copy for each half of each field (S2 fields 0 to 5,
  // S1 axes 6 to 8, the mass in 9), so that no select flop drives more than
  // about thirty adder bits.
  logic [2:0]         x_child_q [10][2];
  logic [1:0]         x_base_q [10][2];
  logic [4:0]         x_shift_first [2];
  logic [3:0]         x_shift_cross [3][2];
  logic [3:0]         x_shift_mass [2];
  logic [2:0]         x_drop [6][2];
  logic [3:0]         x_scale;
  logic [2:0]         x_neg_q [6][2];
  logic [2:0]         x_zero_q [6][2];
  logic [1:0]         x_first_neg_q [3];
  logic [1:0]         x_first_zero_q [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        slot_q[k] <= '0;
      end
    end else if (!freeze) begin
      slot_q[0] <= slot_q[1];
      slot_q[1] <= leaf_gen ? leaf_op : slot_q[2];
      slot_q[2] <= rop_gen ? rop : '0;
    end
  end

  // For child level c the parent is c-1. Below parent level 5 the parent
  // keeps its second moments in units of 2^(10-2p), which moves the cross
  // and corner shifts down and drops low bits of the child's own term.
  always_ff @(posedge clk) begin
    if (!freeze) begin
      logic [4:0] c;
      logic       low;
      logic [2:0] child;
      logic [1:0] base;

      c     = slot_q[1].level;
      low   = c <= 5'd5;
      child = (slot_q[1].kind != OP_LEAF) ? 3'b001 : (leaf_bank_q ^ leaf_exec) ? 3'b100 : 3'b010;
      base  = {(slot_q[1].kind == OP_INNER) & slot_q[1].on_stack, (slot_q[1].kind == OP_LEAF) & slot_q[1].inner};
      for (int h = 0; h < 2; h++) begin
        for (int g = 0; g < 10; g++) begin
          x_child_q[g][h] <= child;
          x_base_q[g][h]  <= base;
        end
        x_shift_first[h] <= (c == 5'd21) ? 5'd0 : 5'd20 - c;
        for (int a = 0; a < 3; a++) begin
          x_shift_cross[a][h] <= (c == 5'd21) ? 4'd0 : low ? 4'(c + 5'd8) : 4'(5'd20 - c);
        end
        // the corner shift is even, so it is kept in steps of two bits
        x_shift_mass[h] <= (c == 5'd21) ? 4'd0 : low ? 4'd14 : 4'(5'd20 - c);
        // the drop is even, so it is kept in steps of two bits
        for (int i = 0; i < 6; i++) begin
          x_drop[i][h] <= !low ? 3'd0 : (slot_q[1].kind == OP_LEAF) ? 3'(5'd6 - c) : 3'd1;
        end
      end
      x_scale <= (c < 5'd5) ? 4'(5'd10 - c - c) : 4'd0;
    end
  end

  //--------------------------------------------------------------------------
  // slot 0: run the operation
  //--------------------------------------------------------------------------

  logic [25:0]        in_mass_q;
  logic signed [46:0] in_first_q [3];
  logic signed [56:0] in_second_q [6];
  logic [4:0]         in_level_q;
  logic               in_valid_q;
  logic [62:0]        in_key_q;
  logic [9:0]         in_begin_q;
  logic               in_key_ok_q;
  logic [2:0]         in_side_q;
  logic [20:0]        key_saved_q;
  logic [31:0]        key_saved_all;
  logic [9:0]         ev_end_q;
  logic               tag_valid_q [3];
  logic [5:0]         tag_addr_q [3];

  op_t                x_op;
  logic               x_leaf;
  logic               x_inner;
  logic               x_keyop;
  logic               x_parent;
  logic [5:0]         x_addr;
  logic               x_fresh;
  logic               x_match_q;
  logic               x_needs_data;
  logic               x_save_first;
  logic               x_ready;
  logic               x_exec;
  logic               x_push;
  logic               x_reread;
  logic               eager_ok;
  logic               eager_save;
  logic [4:0]         save_level;
  logic               key_write;
  logic               push_data;
  logic               gen_read;
  logic               wr_en;
  logic               rd_en;
  logic [5:0]         key_addr;
  logic [5:0]         port_addr;

  assign x_op         = slot_q[0];
  assign x_leaf       = x_op.valid & (x_op.kind == OP_LEAF);
  assign x_inner      = x_op.valid & (x_op.kind == OP_INNER);
  assign x_keyop      = x_op.valid & (x_op.kind == OP_KEY);
  assign x_parent     = x_op.level > level_l;
  assign x_addr       = x_keyop ? 6'(KEY_WORD) + 6'(x_op.level) : 6'(x_op.level - 5'd1);
  assign x_fresh      = tag_valid_q[2] & x_match_q;
  assign x_needs_data = x_keyop | (x_inner & x_op.on_stack);

  // A level past 20 reads as saved, so that no save starts there.
  assign key_saved_all = {11'h7ff, key_saved_q};

  // A level can only be pushed once its first particle is in the stack.
  assign x_save_first = x_leaf & x_op.on_stack & ~key_saved_all[in_level_q];
  assign x_ready      = x_op.valid & (~x_needs_data | x_fresh) & ~x_save_first & (~x_leaf | closed_ready);
  assign node_valid   = x_ready & ~x_keyop;
  assign x_exec       = x_ready & (x_keyop | node_ready);
  assign freeze       = x_op.valid & ~x_exec;
  assign leaf_exec    = x_exec & x_leaf;
  assign x_push       = x_exec & x_leaf & x_op.on_stack;
  assign x_reread     = x_op.valid & x_needs_data & ~x_fresh;
  assign port_x       = x_push | x_save_first | x_reread;

  // stack port
  // Whenever the port is free and slot 0 leaves the innermost level alone,
  // that level's first particle is written ahead of need, so that a later
  // push does not wait for it.
  // An internal level that closes onto a parent with no sums yet hands its
  // first particle on, so that is the level saved in that cycle.
  // This is rop_gen & rop_read with the late freeze and port terms taken out
  // of the generator's own conditions.
  assign gen_read   = ~freeze & ~port_x & rop_read & (gen_busy_q | (gen_new & ~slot_q[2].valid & cascade));
  assign save_level = x_inner ? x_op.level - 5'd1 : in_level_q;
  assign eager_ok   = ~x_keyop & ~key_saved_all[save_level]
                    & (x_inner ? (x_exec & ~x_op.on_stack & x_parent) : (in_valid_q & in_key_ok_q));
  assign eager_save = eager_ok & ~port_x & ~gen_read;
  assign key_write  = x_save_first | eager_save;
  assign wr_en      = x_push | key_write;
  assign rd_en      = x_reread | gen_read;
  assign key_addr   = 6'(KEY_WORD) + 6'(x_save_first ? in_level_q : save_level);

  // The generator's read is known last. It only picks between its own
  // address and that of an early save, and the enable takes the save's
  // condition without it, because a read then takes the port anyway. Without
  // an access the address is not used.
  assign port_addr  = port_x ? (x_push ? 6'(in_level_q) : x_save_first ? key_addr : x_addr)
                    : gen_read ? rop_addr : key_addr;

  assign stk_ce   = port_x | gen_read | eager_ok;
  assign stk_we   = wr_en;
  assign stk_addr = port_addr;

  // A push and a first-particle write never share a cycle, and the data of a
  // cycle without a write is not used. So the 512 bits take the sums exactly
  // when slot 0 holds a leaf that could push, which is known from flops, and
  // the late write enables stay out of their select.
  assign push_data = x_leaf & x_op.on_stack & key_saved_all[in_level_q];

  always_comb begin
    stk_wdata = '0;
    if (!push_data) begin
      stk_wdata[62:0]  = in_key_q;
      stk_wdata[72:63] = in_begin_q;
    end else begin
      stk_wdata[25:0] = in_mass_q;
      for (int a = 0; a < 3; a++) begin
        stk_wdata[26 + 47*a +: 47] = in_first_q[a];
      end
      for (int i = 0; i < 6; i++) begin
        stk_wdata[167 + 57*i +: 57] = in_second_q[i];
      end
    end
  end

  // The address match of the oldest read and slot 0 is worked out a cycle
  // ahead, for the operation that slot 0 will hold.
  always_ff @(posedge clk) begin
    logic [5:0] next_addr;

    next_addr = (slot_q[1].kind == OP_KEY) ? 6'(KEY_WORD) + 6'(slot_q[1].level) : 6'(slot_q[1].level - 5'd1);
    if (!rst_n) begin
      x_match_q <= 1'b0;
    end else begin
      x_match_q <= tag_addr_q[1] == (freeze ? x_addr : next_addr);
    end
  end

  // reads in flight; a write to the same word makes them stale
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        tag_valid_q[k] <= 1'b0;
        tag_addr_q[k]  <= '0;
      end
    end else begin
      tag_valid_q[0] <= rd_en;
      tag_addr_q[0]  <= port_addr;
      // A push and a first-particle write never share a cycle, so each is
      // matched on its own and the late write enables pick the result.
      for (int k = 1; k < 3; k++) begin
        tag_valid_q[k] <= tag_valid_q[k-1]
                        & ~(x_push & (tag_addr_q[k-1] == 6'(in_level_q)))
                        & ~(key_write & (tag_addr_q[k-1] == key_addr));
        tag_addr_q[k]  <= tag_addr_q[k-1];
      end
    end
  end

  // fold of the child into its parent
  logic [25:0]        child_mass;
  logic signed [46:0] child_first [3];
  logic signed [59:0] child_second [6];
  logic [25:0]        base_mass;
  logic signed [46:0] base_first [3];
  logic signed [56:0] base_second [6];
  logic [2:0]         side_next;
  logic [25:0]        fold_mass;
  logic [46:0]        fold_first [3];
  logic [56:0]        fold_second [6];

  // The halves of the child are kept beside the leaf banks and the innermost
  // level, and each select is one-hot.
  always_comb begin
    for (int k = 0; k < 26; k++) begin
      logic [2:0] child;
      logic [1:0] base;

      child = x_child_q[9][k / 13];
      base  = x_base_q[9][k / 13];
      child_mass[k] = (child[0] & in_mass_q[k]) | (child[1] & bank_mass_q[0][k]) | (child[2] & bank_mass_q[1][k]);
      base_mass[k]  = (base[0] & in_mass_q[k]) | (base[1] & stk_rdata[k]);
    end
    for (int a = 0; a < 3; a++) begin
      for (int k = 0; k < 47; k++) begin
        logic [2:0] child;
        logic [1:0] base;

        child = x_child_q[6+a][k / 24];
        base  = x_base_q[6+a][k / 24];
        child_first[a][k] = (child[0] & in_first_q[a][k]) | (child[1] & bank_first_q[0][a][k < 40 ? k : 39])
                          | (child[2] & bank_first_q[1][a][k < 40 ? k : 39]);
        base_first[a][k]  = (base[0] & in_first_q[a][k]) | (base[1] & stk_rdata[26 + 47*a + k]);
      end
    end
    for (int i = 0; i < 6; i++) begin
      for (int k = 0; k < 60; k++) begin
        logic [2:0] child;

        child = x_child_q[i][k / 30];
        child_second[i][k] = (child[0] & in_second_q[i][k < 57 ? k : 56]) | (child[1] & bank_second_q[0][i][k])
                           | (child[2] & bank_second_q[1][i][k]);
      end
      for (int k = 0; k < 57; k++) begin
        logic [1:0] base;

        base = x_base_q[i][k / 29];
        base_second[i][k] = (base[0] & in_second_q[i][k]) | (base[1] & stk_rdata[167 + 57*i + k]);
      end
    end
  end

  // One shifted copy of each first moment and two of the mass serve all
  // terms, and every term then only needs its sign. A diagonal pair has its
  // cross term twice, so it takes the one copy shifted a bit further and adds
  // four operands. The other pairs add five in three carry-save rows before
  // the one adder, and their two cross terms, which come last, pass only
  // two of the rows. Each half of a shifter output takes its own copy of
  // the amount.
  always_comb begin
    logic [46:0] mass_first;
    logic [56:0] first_shifted [3];
    logic [56:0] mass_second;
    logic [56:0] first_shifted_h [3][2];
    logic [46:0] mass_first_h [2];
    logic [56:0] mass_second_h [2];

    for (int h = 0; h < 2; h++) begin
      mass_first_h[h]  = 47'(child_mass) << x_shift_first[h];
      mass_second_h[h] = 57'(child_mass) << {x_shift_mass[h], 1'b0};
      for (int a = 0; a < 3; a++) begin
        first_shifted_h[a][h] = 57'(child_first[a]) << x_shift_cross[a][h];
      end
    end
    mass_first  = {mass_first_h[1][46:24], mass_first_h[0][23:0]};
    mass_second = {mass_second_h[1][56:29], mass_second_h[0][28:0]};
    for (int a = 0; a < 3; a++) begin
      first_shifted[a] = {first_shifted_h[a][1][56:29], first_shifted_h[a][0][28:0]};
    end

    fold_mass = base_mass + child_mass;

    for (int a = 0; a < 3; a++) begin
      logic [46:0] neg;
      logic [46:0] zero;
      logic [46:0] term;
      logic [46:0] sum;
      logic [46:0] carry;

      neg   = {{23{x_first_neg_q[a][1]}}, {24{x_first_neg_q[a][0]}}};
      zero  = {{23{x_first_zero_q[a][1]}}, {24{x_first_zero_q[a][0]}}};
      term  = ~zero & (mass_first ^ neg);
      sum   = base_first[a] ^ child_first[a] ^ term;
      carry = {(base_first[a][45:0] & child_first[a][45:0]) | (base_first[a][45:0] & term[45:0])
               | (child_first[a][45:0] & term[45:0]), x_first_neg_q[a][0]};
      fold_first[a] = sum + carry;
    end

    for (int i = 0; i < 6; i++) begin
      logic [56:0] own;
      logic [56:0] own_h [2];
      logic [56:0] neg [3];
      logic [56:0] zero [3];
      logic [56:0] op [3];
      logic [56:0] s1, c1, s2, c2, s3, c3;

      for (int h = 0; h < 2; h++) begin
        own_h[h] = 57'(child_second[i] >>> {x_drop[i][h], 1'b0});
      end
      own = {own_h[1][56:29], own_h[0][28:0]};
      for (int t = 0; t < 3; t++) begin
        neg[t]  = {{28{x_neg_q[i][1][t]}}, {29{x_neg_q[i][0][t]}}};
        zero[t] = {{28{x_zero_q[i][1][t]}}, {29{x_zero_q[i][0][t]}}};
      end
      op[0] = ~zero[0] & (first_shifted[PAIR_B[i]] ^ neg[0]);
      op[1] = ~zero[1] & (((i < 3) ? first_shifted[PAIR_A[i]] << 1 : first_shifted[PAIR_A[i]]) ^ neg[1]);
      op[2] = ~zero[2] & (mass_second ^ neg[2]);

      if (i < 3) begin
        s2 = base_second[i] ^ own ^ op[1];
        c2 = {(base_second[i][55:0] & own[55:0]) | (base_second[i][55:0] & op[1][55:0])
              | (own[55:0] & op[1][55:0]), x_neg_q[i][0][1]};
        s3 = s2 ^ c2 ^ op[2];
        c3 = {(s2[55:0] & c2[55:0]) | (s2[55:0] & op[2][55:0]) | (c2[55:0] & op[2][55:0]), x_neg_q[i][0][2]};
      end else begin
        s1 = base_second[i] ^ own ^ op[2];
        c1 = {(base_second[i][55:0] & own[55:0]) | (base_second[i][55:0] & op[2][55:0])
              | (own[55:0] & op[2][55:0]), x_neg_q[i][0][2]};
        s2 = s1 ^ op[0] ^ op[1];
        c2 = {(s1[55:0] & op[0][55:0]) | (s1[55:0] & op[1][55:0]) | (op[0][55:0] & op[1][55:0]),
              x_neg_q[i][0][0]};
        s3 = c1 ^ s2 ^ c2;
        c3 = {(c1[55:0] & s2[55:0]) | (c1[55:0] & c2[55:0]) | (s2[55:0] & c2[55:0]), x_neg_q[i][0][1]};
      end
      fold_second[i] = s3 + c3;
    end
  end

  // half of its parent that the next innermost level lies in
  always_comb begin
    logic [62:0] key;
    logic [4:0]  level;

    key   = in_key_q;
    level = in_level_q;
    if (x_leaf) begin
      level = x_op.level - 5'd1;
      if (!x_op.inner) begin
        key = closed_key;
      end
    end else if (x_inner) begin
      level = x_op.level - 5'd1;
    end else if (x_keyop) begin
      key = stk_rdata[62:0];
    end
    side_next = '0;
    for (int c = 1; c <= 20; c++) begin
      if (int'(level) == c) begin
        for (int a = 0; a < 3; a++) begin
          side_next[a] = key[3*(21 - c) + 2 - a];
        end
      end
    end
  end

  // Signs of the cross and corner terms, from the child's half of its
  // parent. They follow slot 0 while it waits, because a leaf's first
  // product can land in its bank after the leaf has entered slot 0.
  // Both cases are worked out in full and the late freeze picks one at the
  // end. Slot 0 runs whenever it is valid and not frozen.
  always_ff @(posedge clk) begin
    logic       bank;
    logic       mac_moving;
    logic       mac_holding;
    logic [2:0] side_moving;
    logic [2:0] side_holding;
    logic [2:0] side;
    logic       deep;

    bank        = leaf_bank_q ^ x_leaf;
    mac_moving  = w_valid_q & (~w_open_q | ~bank_wait_q[mac_target] | (x_leaf & (leaf_bank_q == mac_target)));
    mac_holding = w_valid_q & (~w_open_q | ~bank_wait_q[mac_target]);
    if (slot_q[1].kind != OP_LEAF) begin
      side_moving = x_op.valid ? side_next : in_side_q;
    end else if (mac_moving && w_open_q && mac_target == bank) begin
      side_moving = next_side_q;
    end else begin
      side_moving = bank_side_q[bank];
    end
    if (slot_q[0].kind != OP_LEAF) begin
      side_holding = in_side_q;
    end else if (mac_holding && w_open_q && mac_target == leaf_bank_q) begin
      side_holding = next_side_q;
    end else begin
      side_holding = bank_side_q[leaf_bank_q];
    end
    side = freeze ? side_holding : side_moving;
    deep = freeze ? (slot_q[0].level == 5'd21) : (slot_q[1].level == 5'd21);
    for (int h = 0; h < 2; h++) begin
      for (int a = 0; a < 3; a++) begin
        x_first_neg_q[a][h]  <= ~side[a];
        x_first_zero_q[a][h] <= deep & side[a];
      end
      for (int i = 0; i < 6; i++) begin
        x_neg_q[i][h]  <= {~deep & (side[PAIR_A[i]] ^ side[PAIR_B[i]]), ~side[PAIR_B[i]], ~side[PAIR_A[i]]};
        x_zero_q[i][h] <= {deep & (side[PAIR_A[i]] | side[PAIR_B[i]]), deep & side[PAIR_B[i]], deep & side[PAIR_A[i]]};
      end
    end
  end

  // innermost level and its first particle
  always_ff @(posedge clk) begin
    if (x_exec && !x_keyop && x_parent) begin
      in_mass_q <= fold_mass;
      for (int a = 0; a < 3; a++) begin
        in_first_q[a] <= fold_first[a];
      end
      for (int i = 0; i < 6; i++) begin
        in_second_q[i] <= fold_second[i];
      end
    end
    if (leaf_exec && x_parent && !x_op.inner) begin
      in_key_q   <= closed_key;
      in_begin_q <= closed_begin;
    end else if (x_exec && x_keyop) begin
      in_key_q   <= stk_rdata[62:0];
      in_begin_q <= stk_rdata[72:63];
    end
    if (leaf_exec) begin
      ev_end_q <= closed_end;
    end
    if (x_exec) begin
      in_side_q <= side_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_level_q  <= '0;
      in_valid_q  <= 1'b0;
      in_key_ok_q <= 1'b1;
    end else begin
      if (x_exec) begin
        if (x_keyop) begin
          in_key_ok_q <= 1'b1;
        end else if (x_leaf) begin
          if (x_parent) begin
            in_level_q <= x_op.level - 5'd1;
            in_valid_q <= 1'b1;
            if (!x_op.inner) begin
              in_key_ok_q <= 1'b1;
            end
          end
        end else begin
          in_level_q <= x_op.level - 5'd1;
          in_valid_q <= x_parent;
          if (x_op.on_stack) begin
            in_key_ok_q <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_saved_q <= '0;
    end else begin
      logic [31:0] saved;

      saved = key_saved_all;
      if (key_write) begin
        saved[x_save_first ? in_level_q : save_level] = 1'b1;
      end
      if (x_exec && x_inner) begin
        saved[x_op.level] = 1'b0;
      end
      key_saved_q <= saved[20:0];
    end
  end

  // node record
  always_comb begin
    node_data = '0;
    if (x_leaf) begin
      node_data[25:0] = closed_mass;
      for (int a = 0; a < 3; a++) begin
        node_data[26 + 47*a +: 47] = 47'(closed_first[a]);
      end
      for (int i = 0; i < 6; i++) begin
        node_data[167 + 67*i +: 67] = 67'(closed_second[i]);
      end
      node_data[631:569] = closed_key;
      node_data[637]     = 1'b1;
      node_data[647:638] = closed_begin;
      node_data[658:648] = 11'(closed_end) - 11'(closed_begin) + 11'd1;
    end else begin
      node_data[25:0] = in_mass_q;
      for (int a = 0; a < 3; a++) begin
        node_data[26 + 47*a +: 47] = in_first_q[a];
      end
      for (int i = 0; i < 6; i++) begin
        node_data[167 + 67*i +: 67] = 67'(in_second_q[i]) << x_scale;
      end
      node_data[631:569] = in_key_q;
      node_data[637]     = 1'b0;
      node_data[647:638] = in_begin_q;
      node_data[658:648] = 11'(ev_end_q) - 11'(in_begin_q) + 11'd1;
    end
    node_data[636:632] = x_op.level;
  end

  assign node_last = x_op.last;

  assign idle = ~d_valid_q & ~w_valid_q & ~|bank_wait_q & ~gen_busy_q & (cq_count_q == '0)
              & ~slot_q[0].valid & ~slot_q[1].valid & ~slot_q[2].valid;

  //--------------------------------------------------------------------------
  // checks
  //--------------------------------------------------------------------------

  // In a netlist the reset can come from flops that start at any value, so
  // the checks wait for a first reset. The flag has no load in synthesis.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_leaf_ready : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    leaf_exec |-> closed_ready);

  a_leaf_parent : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    leaf_exec |-> (x_op.inner ? (in_valid_q && in_level_q == x_op.level - 5'd1)
                : x_op.on_stack ? (in_valid_q && in_level_q < x_op.level - 5'd1)
                : !in_valid_q));

  a_inner_level : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    x_exec && x_inner |-> in_valid_q && in_level_q == x_op.level && in_key_ok_q);

  a_push_first : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    x_save_first |-> in_key_ok_q);

  a_port_single : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(x_push && key_write) && !(wr_en && rd_en));

  a_queue_empty : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    cq_empty_q == (cq_count_q == '0));

  a_gen_read : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    gen_read == (rop_gen & rop_read));

  a_write_data : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    wr_en |-> push_data == x_push);

  a_slot_order : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    leaf_gen && !freeze |-> !slot_q[2].valid);

  // Pops and pushes of sums: a pop reads the parent of a closing internal
  // node and a push happens only where a leaf opens an internal node, so a
  // bucket never needs more than two per internal node.
  logic [11:0] access_count_q;
  logic [10:0] inner_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_count_q <= '0;
      inner_count_q  <= '0;
    end else if (x_exec && x_op.last) begin
      access_count_q <= '0;
      inner_count_q  <= '0;
    end else begin
      access_count_q <= access_count_q + 12'(x_exec && !x_keyop && x_op.on_stack);
      inner_count_q  <= inner_count_q + 11'(x_exec && x_inner);
    end
  end

  a_stack_accesses : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    x_exec && x_op.last
      |-> access_count_q + 12'(!x_keyop && x_op.on_stack) <= {inner_count_q + 11'(x_inner), 1'b0});

endmodule
