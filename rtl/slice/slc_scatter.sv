// Write side of a sort pass. Each record of the pointer stage goes straight
// to its destination collar unless a record already waits for that bank.
// Waiting records sit in three shared slots tagged with their bank, which
// act as the four bank queues. Every bank takes one write a cycle, a waiting
// record before a new one. The digit stage advances unless all five records
// aim at one bank, which is known a cycle ahead from the head's banks.
module slc_scatter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         head_valid,
  input  logic         head_v1,
  input  logic [127:0] head_data0,
  input  logic [127:0] head_data1,
  output logic         adv,
  output logic         block_next,
  input  logic [1:0]   next_bank,
  input  logic         next_one_bank,
  input  logic [9:0]   ptr0,
  input  logic [9:0]   ptr1,
  input  logic [3:0]   hot0,
  input  logic [3:0]   hot1,
  input  logic         one_bank,
  output logic [3:0]   wr_ce,
  output logic [7:0]   wr_word [4],
  output logic [127:0] wr_data [4],
  output logic         idle,
  output logic         clash
);

  logic            stage_v0;
  logic            stage_v1;
  logic [127:0]    stage_data0;
  logic [127:0]    stage_data1;
  logic [1:0]      bank0;
  logic [1:0]      bank1;
  logic [2:0]      queue_v;
  logic [2:0][1:0] queue_bank;
  logic [7:0]      queue_word [3];
  logic [127:0]    queue_data [3];
  logic [2:0]      queue_grant;
  logic [3:0]      queue_busy;
  logic            grant0;
  logic            grant1;
  logic            need0;
  logic            need1;
  logic [2:0]      free;
  logic [2:0]      alloc1;
  logic            move1;
  logic            stage_v1_next;
  logic [2:0]      queue_v_next;
  logic [2:0][1:0] queue_bank_next;
  logic [2:0]      records [4];
  logic [3:0]      four;
  logic            block;

  assign bank0 = ptr0[1:0];
  assign bank1 = ptr1[1:0];

  // one waiting record a bank
  // Slot 0 wins its bank whenever it is full, so it is always free for a
  // new record by the end of the cycle. The grants and the busy banks are
  // registered from the queue's next state, so each write select is two
  // gates from flops.
  function automatic logic [2:0] grants_of(input logic [2:0] v, input logic [2:0][1:0] bank);
    logic [2:0] g;
    g[0] = v[0];
    g[1] = v[1] && !(v[0] && bank[0] == bank[1]);
    g[2] = v[2] && !(v[0] && bank[0] == bank[2]) && !(v[1] && bank[1] == bank[2]);
    return g;
  endfunction

  function automatic logic [3:0] busy_of(input logic [2:0] v, input logic [2:0][1:0] bank);
    logic [3:0] busy;
    for (int b = 0; b < 4; b++) begin
      busy[b] = (v[0] && bank[0] == 2'(b)) || (v[1] && bank[1] == 2'(b)) || (v[2] && bank[2] == 2'(b));
    end
    return busy;
  endfunction

  // bypass to the bank when nothing waits there
  assign grant0 = stage_v0 && (queue_busy & hot0) == '0;
  assign grant1 = stage_v1 && (queue_busy & hot1) == '0 && !(stage_v0 && one_bank);
  assign need0  = stage_v0 && !grant0;
  assign need1  = stage_v1 && !grant1;

  // queue slots for the others
  // Lane 0 takes slot 0 and lane 1 the next free slot. Every free slot loads
  // a record whether it is taken or not, so the wide enables wait only for
  // the grants.
  assign free      = ~queue_v | queue_grant;
  assign alloc1[0] = need1 && !need0;
  assign alloc1[1] = need1 && need0 && free[1];
  assign alloc1[2] = need1 && need0 && !free[1] && free[2];
  assign move1     = |alloc1;

  // stall flag, a cycle ahead
  // Three queue slots and two stage records overflow only when all five aim
  // at one bank. That bank then had four records a cycle before and the
  // head pair went to it, so the flag is registered and the advance, which
  // enables some 1,300 flops, is one gate from flops.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      four[b] = records[b] == 3'd4;
    end
  end

  assign adv        = head_valid && !block;
  assign block_next = adv && head_v1 && next_one_bank && four[next_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block <= 1'b0;
    end else begin
      block <= block_next;
    end
  end

  // pointer stage and shared queue
  assign stage_v1_next = adv ? head_v1 : need1 && !move1;
  assign queue_v_next  = {2'b00, need0} | alloc1 | (queue_v & ~queue_grant);

  always_comb begin
    queue_bank_next[0] = need0 ? bank0 : bank1;
    for (int s = 1; s < 3; s++) begin
      queue_bank_next[s] = free[s] ? bank1 : queue_bank[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_v0    <= 1'b0;
      stage_v1    <= 1'b0;
      queue_v     <= '0;
      queue_grant <= '0;
      queue_busy  <= '0;
      idle        <= 1'b1;
    end else begin
      stage_v0    <= adv;
      stage_v1    <= stage_v1_next;
      queue_v     <= queue_v_next;
      queue_grant <= grants_of(queue_v_next, queue_bank_next);
      queue_busy  <= busy_of(queue_v_next, queue_bank_next);
      idle        <= !adv && !stage_v1_next && queue_v_next == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (adv) begin
      stage_data0 <= head_data0;
      stage_data1 <= head_data1;
    end
  end

  always_ff @(posedge clk) begin
    queue_bank[0] <= queue_bank_next[0];
    queue_word[0] <= need0 ? ptr0[9:2] : ptr1[9:2];
    queue_data[0] <= need0 ? stage_data0 : stage_data1;
    for (int s = 1; s < 3; s++) begin
      queue_bank[s] <= queue_bank_next[s];
      if (free[s]) begin
        queue_word[s] <= ptr1[9:2];
        queue_data[s] <= stage_data1;
      end
    end
  end

  // bank write select, one source a bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      wr_ce[b]   = 1'b0;
      wr_word[b] = '0;
      wr_data[b] = '0;
      for (int s = 0; s < 3; s++) begin
        if (queue_grant[s] && queue_bank[s] == 2'(b)) begin
          wr_ce[b]   = 1'b1;
          wr_word[b] = wr_word[b] | queue_word[s];
          wr_data[b] = wr_data[b] | queue_data[s];
        end
      end
      if (grant0 && hot0[b]) begin
        wr_ce[b]   = 1'b1;
        wr_word[b] = wr_word[b] | ptr0[9:2];
        wr_data[b] = wr_data[b] | stage_data0;
      end
      if (grant1 && hot1[b]) begin
        wr_ce[b]   = 1'b1;
        wr_word[b] = wr_word[b] | ptr1[9:2];
        wr_data[b] = wr_data[b] | stage_data1;
      end
    end
  end

  // records aimed at each bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      records[b] = 3'(stage_v0 && hot0[b]) + 3'(stage_v1 && hot1[b]);
      for (int s = 0; s < 3; s++) begin
        records[b] = records[b] + 3'(queue_v[s] && queue_bank[s] == 2'(b));
      end
    end
    clash = 1'b0;
    for (int b = 0; b < 4; b++) begin
      clash = clash || records[b] > 3'd1;
    end
  end

  a_block_exact: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) adv == (head_valid && (!need1 || move1)));
  a_idle_exact:  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) idle == (!stage_v0 && !stage_v1 && queue_v == '0));
  a_hot0_exact:  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) stage_v0 |-> hot0 == 4'b0001 << bank0);
  a_hot1_exact:  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) stage_v1 |-> hot1 == 4'b0001 << bank1);
  a_one_exact:   assert property (@(posedge clk) disable iff (rst_n !== 1'b1) stage_v0 && stage_v1 |-> one_bank == (bank0 == bank1));
  a_one_source:  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(grant0 && grant1 && bank0 == bank1));
  a_grant_exact: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) queue_grant == grants_of(queue_v, queue_bank));
  a_busy_exact:  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) queue_busy == busy_of(queue_v, queue_bank));

endmodule
