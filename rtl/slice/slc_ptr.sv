// Bucket pointers of the sort passes. The digits of each captured pair go
// into a small FIFO that mirrors the read-side skid, and its head holds them
// predecoded, so the 64-entry table is indexed and updated from local flops.
// Each entry adds its own one or two when its digit is at the head. Beside
// the table, one counter per digit counts the records of the pass with a
// smaller next digit, which is exactly that digit's start pointer in the next
// pass, so a pass begins by copying the counters into the table.
module slc_ptr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  pass,
  input  logic        next_en,
  input  logic        pass_go,
  input  logic [3:0]  fifo_valid,
  input  logic        push,
  input  logic [62:0] push_key0,
  input  logic [62:0] push_key1,
  input  logic        push_v1,
  input  logic [62:0] second_key0,
  input  logic [62:0] second_key1,
  input  logic        pop,
  input  logic        head_valid_next,
  input  logic        block_next,
  input  logic        head_v1,
  output logic [1:0]  next_bank,
  output logic        next_one_bank,
  output logic [9:0]  ptr0,
  output logic [9:0]  ptr1,
  output logic [3:0]  hot0,
  output logic [3:0]  hot1,
  output logic        one_bank,
  input  logic        ld_cnt,
  input  logic [5:0]  ld_digit
);

  typedef struct packed {
    logic       same;
    logic [5:0] dig1;
    logic [5:0] dig0;
  } digits_t;

  typedef struct packed {
    logic [7:0] high1;
    logic [7:0] low1;
    logic [7:0] high0;
    logic [7:0] low0;
  } hot_t;

  typedef struct packed {
    logic       same;
    logic [5:0] next1;
    logic [5:0] next0;
    hot_t       hot;
  } head_t;

  logic [10:0] pass_hot;
  digits_t     push_slot;
  digits_t     slot [1:3];
  digits_t     slot_above [1:3];
  logic [3:1]  valid_above;
  head_t       head;
  logic [63:0] at0;
  logic [63:0] at1;
  logic [9:0]  base0;
  logic [9:0]  base1;
  logic [1:0]  lane1_bank;
  logic [7:0]  word1;
  logic [1:0]  bank1;
  logic        carry1;
  logic        advance;
  logic        copy;
  logic        inc_same;
  logic        inc_split;
  logic        inc_lane1;
  logic        count_en;
  logic [9:0]  table_q [64];
  logic [9:0]  below [1:63];
  logic [9:0]  start [64];

  // Pass p uses key bits 6p-1:6p-6, pass 11 only bits 62:60.
  function automatic logic [5:0] digit_of(input logic [62:0] key, input logic [10:0] hot);
    logic [5:0] d;
    d = {6{hot[10]}} & {3'b000, key[62:60]};
    for (int p = 0; p < 10; p++) begin
      d = d | ({6{hot[p]}} & key[6 * p +: 6]);
    end
    return d;
  endfunction

  function automatic hot_t hot_of(input logic [5:0] dig0, input logic [5:0] dig1);
    hot_t h;
    h.high1 = 8'b1 << dig1[5:3];
    h.low1  = 8'b1 << dig1[2:0];
    h.high0 = 8'b1 << dig0[5:3];
    h.low0  = 8'b1 << dig0[2:0];
    return h;
  endfunction

  // one-hot pass
  // The pass changes when it starts, many cycles before its first capture,
  // so a registered copy is in time.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 11; p++) begin
      pass_hot[p] <= pass == 4'(p + 1);
    end
  end

  // digit select at capture
  always_comb begin
    push_slot.dig0 = digit_of(push_key0, pass_hot);
    push_slot.dig1 = digit_of(push_key1, pass_hot);
    push_slot.same = push_v1 && push_slot.dig0 == push_slot.dig1;
  end

  // digit FIFO, same fill rule as the data skid
  // Only the head keeps the next pass's digits. They are taken from the key
  // that moves into the head, the second skid slot or the capture.
  assign slot_above  = '{slot[2], slot[3], '0};
  assign valid_above = {1'b0, fifo_valid[3:2]};

  always_ff @(posedge clk) begin
    if (advance && fifo_valid[1]) begin
      head <= {slot[1].same, digit_of(second_key1, pass_hot << 1), digit_of(second_key0, pass_hot << 1), hot_of(slot[1].dig0, slot[1].dig1)};
    end else if (push && (advance || !fifo_valid[0])) begin
      head <= {push_slot.same, digit_of(push_key1, pass_hot << 1), digit_of(push_key0, pass_hot << 1), hot_of(push_slot.dig0, push_slot.dig1)};
    end
    for (int k = 1; k < 4; k++) begin
      if (advance && valid_above[k]) begin
        slot[k] <= slot_above[k];
      end else if (push && (advance || !fifo_valid[k])) begin
        slot[k] <= push_slot;
      end
    end
  end

  // pointers of the head pair
  // Lane 1 follows lane 0 on an equal digit, which keeps equal keys in order.
  always_comb begin
    base0 = '0;
    base1 = '0;
    for (int k = 0; k < 64; k++) begin
      at0[k] = head.hot.high0[k / 8] && head.hot.low0[k % 8];
      at1[k] = head.hot.high1[k / 8] && head.hot.low1[k % 8];
      base0  = base0 | ({10{at0[k]}} & table_q[k]);
      base1  = base1 | ({10{at1[k]}} & table_q[k]);
    end
  end

  assign lane1_bank = base1[1:0] + 2'(head.same);

  // Only two different digits can put both records into one bank.
  assign next_bank     = base0[1:0];
  assign next_one_bank = !head.same && base0[1:0] == base1[1:0];

  // The word of lane 1 takes its carry a cycle later, off the bank path,
  // and the banks are also kept one-hot for the write selects.
  always_ff @(posedge clk) begin
    if (advance) begin
      ptr0     <= base0;
      word1    <= base1[9:2];
      bank1    <= lane1_bank;
      carry1   <= head.same && base1[1:0] == 2'b11;
      hot0     <= 4'b0001 << base0[1:0];
      hot1     <= 4'b0001 << lane1_bank;
      one_bank <= next_one_bank;
    end
  end

  assign ptr1 = {word1 + 8'(carry1), bank1};

  // local copy of the advance
  // The pair leaves the head exactly when this flop is set, so the table and
  // the counts take their enables from here and not from the read side.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= head_valid_next && !block_next;
    end
  end

  // table update, entry by entry
  // The counts move into the table a cycle after the pass starts, so the
  // copy enable of some 1,300 flops comes from a flop. Nothing pops or
  // counts for many cycles around it, so the four sources need no priority.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy <= 1'b0;
    end else begin
      copy <= pass_go;
    end
  end

  always_comb begin
    start[0] = '0;
    for (int k = 1; k < 64; k++) begin
      start[k] = below[k];
    end
  end

  assign inc_same  = advance && head.same;
  assign inc_split = advance && !head.same;
  assign inc_lane1 = inc_split && head_v1;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 64; k++) begin
      logic add2;
      logic add1;
      logic keep;
      add2       = inc_same && at0[k];
      add1       = (inc_split && at0[k]) || (inc_lane1 && at1[k]);
      keep       = !add2 && !add1 && !copy;
      table_q[k] <= ({10{add2}} & (table_q[k] + 10'd2)) | ({10{add1}} & (table_q[k] + 10'd1))
                  | ({10{copy}} & start[k]) | ({10{keep}} & table_q[k]);
    end
  end

  // start pointers of the following pass
  // A load never overlaps a pass that counts, so its digit-0 count shares
  // the adders of lane 0, and a record offered to the load is always taken.
  assign count_en = advance && next_en;

  always_ff @(posedge clk) begin
    for (int k = 1; k < 64; k++) begin
      logic less0;
      logic less1;
      logic add2;
      logic add1;
      logic keep;
      less0 = (ld_cnt && ld_digit < 6'(k)) || (count_en && head.next0 < 6'(k));
      less1 = count_en && head_v1 && head.next1 < 6'(k);
      add2  = less0 && less1;
      add1  = less0 != less1;
      keep  = !less0 && !less1;
      if (!rst_n || copy) begin
        below[k] <= '0;
      end else begin
        below[k] <= ({10{add2}} & (below[k] + 10'd2)) | ({10{add1}} & (below[k] + 10'd1)) | ({10{keep}} & below[k]);
      end
    end
  end

  a_table_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> !pass_go && !copy);
  a_count_clear: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pass_go || copy |-> !ld_cnt && !count_en);
  a_load_alone:  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ld_cnt |-> !(pop && next_en));
  a_same_lanes:  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> head.same == (head_v1 && head.hot.high0 == head.hot.high1 && head.hot.low0 == head.hot.low1));
  a_pass_known:  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push || pop |-> pass_hot == 11'(1 << (pass - 4'd1)));
  a_advance:     assert property (@(posedge clk) disable iff (rst_n !== 1'b1) advance == pop);
  a_head_hot:    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> $onehot(head.hot.high0) && $onehot(head.hot.low0));

endmodule
