// Bucket pointers of the sort passes. The digits of each captured pair go
// into a small FIFO that mirrors the read-side skid, so the loop starts from
// local flops. The 64-entry table hands out destination indices to both lanes
// and increments them in one cycle, while the histogram counts the digit of
// the next pass, which the control turns into start pointers between passes.
module slc_ptr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  pass,
  input  logic        next_en,
  input  logic [3:0]  fifo_valid,
  input  logic        push,
  input  logic [62:0] push_key0,
  input  logic [62:0] push_key1,
  input  logic        pop,
  input  logic        head_v1,
  output logic [9:0]  ptr0,
  output logic [9:0]  ptr1,
  input  logic        ld_cnt,
  input  logic [5:0]  ld_digit,
  input  logic        pfx_rd,
  input  logic [3:0]  pfx_rd_idx,
  output logic [39:0] pfx_hist,
  input  logic        pfx_wr,
  input  logic [3:0]  pfx_wr_idx,
  input  logic [39:0] pfx_wr_data
);

  logic [3:0][23:0] slot;
  logic [3:0][23:0] slot_above;
  logic [3:0]       valid_above;
  logic [23:0]      push_slot;
  logic [5:0]       dig0;
  logic [5:0]       nxt0;
  logic [5:0]       dig1;
  logic [5:0]       nxt1;
  logic [9:0]       table_q [64];
  logic [9:0]       hist [64];
  logic [9:0]       base0;
  logic [9:0]       base1;
  logic             same;
  logic [9:0]       next0;
  logic [9:0]       next1;
  logic             cnt0;
  logic             cnt1;
  logic [5:0]       cnt_dig0;

  function automatic logic [5:0] digit_of(input logic [62:0] key, input logic [3:0] p);
    logic [5:0] d;
    case (p)
      4'd1:    d = key[5:0];
      4'd2:    d = key[11:6];
      4'd3:    d = key[17:12];
      4'd4:    d = key[23:18];
      4'd5:    d = key[29:24];
      4'd6:    d = key[35:30];
      4'd7:    d = key[41:36];
      4'd8:    d = key[47:42];
      4'd9:    d = key[53:48];
      4'd10:   d = key[59:54];
      default: d = {3'b000, key[62:60]};
    endcase
    return d;
  endfunction

  // digit select at capture
  assign push_slot = {digit_of(push_key1, pass + 4'd1), digit_of(push_key1, pass), digit_of(push_key0, pass + 4'd1), digit_of(push_key0, pass)};

  // digit FIFO, same fill rule as the data skid
  assign slot_above  = {24'd0, slot[3:1]};
  assign valid_above = {1'b0, fifo_valid[3:1]};

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (pop && valid_above[k]) begin
        slot[k] <= slot_above[k];
      end else if (push && (pop || !fifo_valid[k])) begin
        slot[k] <= push_slot;
      end
    end
  end

  assign {nxt1, dig1, nxt0, dig0} = slot[0];

  // pointer loop
  // Lane 1 follows lane 0 on an equal digit, which keeps equal keys in order.
  assign base0 = table_q[dig0];
  assign base1 = table_q[dig1];
  assign same  = head_v1 && (dig0 == dig1);
  assign next0 = base0 + (same ? 10'd2 : 10'd1);
  assign next1 = base1 + 10'd1;

  always_ff @(posedge clk) begin
    if (pop) begin
      ptr0 <= base0;
      ptr1 <= same ? base0 + 10'd1 : base1;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 64; k++) begin
      if (pop && dig0 == 6'(k)) begin
        table_q[k] <= next0;
      end else if (pop && head_v1 && dig1 == 6'(k)) begin
        table_q[k] <= next1;
      end else if (pfx_wr && pfx_wr_idx == 4'(k / 4)) begin
        table_q[k] <= pfx_wr_data[(k % 4) * 10 +: 10];
      end
    end
  end

  // histogram of the following digit
  // The load's digit-0 count shares lane 0, because a load never overlaps a
  // pass that counts.
  assign cnt0     = ld_cnt || (pop && next_en);
  assign cnt1     = pop && next_en && head_v1;
  assign cnt_dig0 = ld_cnt ? ld_digit : nxt0;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 64; k++) begin
      if (!rst_n) begin
        hist[k] <= '0;
      end else if (pfx_rd && pfx_rd_idx == 4'(k / 4)) begin
        hist[k] <= '0;
      end else begin
        hist[k] <= hist[k] + 10'(cnt0 && cnt_dig0 == 6'(k)) + 10'(cnt1 && nxt1 == 6'(k));
      end
    end
  end

  // chunk read for the prefix sum
  assign pfx_hist = {hist[{pfx_rd_idx, 2'd3}], hist[{pfx_rd_idx, 2'd2}], hist[{pfx_rd_idx, 2'd1}], hist[{pfx_rd_idx, 2'd0}]};

  a_table_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> !pfx_wr);
  a_count_clear: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pfx_rd |-> !cnt0 && !cnt1);
  a_load_alone:  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ld_cnt |-> !(pop && next_en));

endmodule
