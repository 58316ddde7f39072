// Write side of a sort pass. Each record of the pointer stage goes straight
// to its destination collar unless a record already waits for that bank.
// Waiting records sit in three shared slots tagged with their bank, which
// act as the four bank queues. Every bank takes one write a cycle, a waiting
// record before a new one, and the digit stage advances only when the pointer
// stage empties.
module slc_scatter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         head_valid,
  input  logic         head_v1,
  input  logic [127:0] head_data0,
  input  logic [127:0] head_data1,
  output logic         adv,
  input  logic [9:0]   ptr0,
  input  logic [9:0]   ptr1,
  output logic [3:0]   wr_ce,
  output logic [7:0]   wr_word [4],
  output logic [127:0] wr_data [4],
  output logic         idle,
  output logic         clash
);

  localparam int Q = 3;

  logic         stage_v0;
  logic         stage_v1;
  logic [127:0] stage_data0;
  logic [127:0] stage_data1;
  logic [1:0]   bank0;
  logic [1:0]   bank1;
  logic [Q-1:0] queue_v;
  logic [1:0]   queue_bank [Q];
  logic [7:0]   queue_word [Q];
  logic [127:0] queue_data [Q];
  logic [Q-1:0] queue_grant;
  logic [3:0]   queue_busy;
  logic         grant0;
  logic         grant1;
  logic         need0;
  logic         need1;
  logic [Q-1:0] free;
  logic [Q-1:0] alloc0;
  logic [Q-1:0] alloc1;
  logic         move0;
  logic         move1;
  logic [2:0]   records [4];

  assign bank0 = ptr0[1:0];
  assign bank1 = ptr1[1:0];

  // one waiting record a bank
  always_comb begin
    queue_busy = '0;
    for (int s = 0; s < Q; s++) begin
      queue_grant[s] = queue_v[s] && !queue_busy[queue_bank[s]];
      if (queue_v[s]) begin
        queue_busy[queue_bank[s]] = 1'b1;
      end
    end
  end

  // bypass to the bank when nothing waits there
  assign grant0 = stage_v0 && !queue_busy[bank0];
  assign grant1 = stage_v1 && !queue_busy[bank1] && !(stage_v0 && bank0 == bank1);
  assign need0  = stage_v0 && !grant0;
  assign need1  = stage_v1 && !grant1;

  // queue slots for the others
  always_comb begin
    free   = ~queue_v | queue_grant;
    alloc0 = '0;
    alloc1 = '0;
    for (int s = 0; s < Q; s++) begin
      if (free[s] && need0 && alloc0 == '0) begin
        alloc0[s] = 1'b1;
      end else if (free[s] && need1 && alloc1 == '0) begin
        alloc1[s] = 1'b1;
      end
    end
  end

  assign move0 = |alloc0;
  assign move1 = |alloc1;
  assign adv   = head_valid && (!need0 || move0) && (!need1 || move1);

  // pointer stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_v0 <= 1'b0;
      stage_v1 <= 1'b0;
    end else if (adv) begin
      stage_v0 <= 1'b1;
      stage_v1 <= head_v1;
    end else begin
      stage_v0 <= need0 && !move0;
      stage_v1 <= need1 && !move1;
    end
  end

  always_ff @(posedge clk) begin
    if (adv) begin
      stage_data0 <= head_data0;
      stage_data1 <= head_data1;
    end
  end

  // shared queue
  always_ff @(posedge clk) begin
    for (int s = 0; s < Q; s++) begin
      if (!rst_n) begin
        queue_v[s] <= 1'b0;
      end else begin
        queue_v[s] <= alloc0[s] || alloc1[s] || (queue_v[s] && !queue_grant[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < Q; s++) begin
      if (alloc0[s]) begin
        queue_bank[s] <= bank0;
        queue_word[s] <= ptr0[9:2];
        queue_data[s] <= stage_data0;
      end else if (alloc1[s]) begin
        queue_bank[s] <= bank1;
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
      for (int s = 0; s < Q; s++) begin
        if (queue_grant[s] && queue_bank[s] == 2'(b)) begin
          wr_ce[b]   = 1'b1;
          wr_word[b] = wr_word[b] | queue_word[s];
          wr_data[b] = wr_data[b] | queue_data[s];
        end
      end
      if (grant0 && bank0 == 2'(b)) begin
        wr_ce[b]   = 1'b1;
        wr_word[b] = wr_word[b] | ptr0[9:2];
        wr_data[b] = wr_data[b] | stage_data0;
      end
      if (grant1 && bank1 == 2'(b)) begin
        wr_ce[b]   = 1'b1;
        wr_word[b] = wr_word[b] | ptr1[9:2];
        wr_data[b] = wr_data[b] | stage_data1;
      end
    end
  end

  assign idle = !stage_v0 && !stage_v1 && queue_v == '0;

  // two records aimed at one bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      records[b] = 3'(stage_v0 && bank0 == 2'(b)) + 3'(stage_v1 && bank1 == 2'(b));
      for (int s = 0; s < Q; s++) begin
        records[b] = records[b] + 3'(queue_v[s] && queue_bank[s] == 2'(b));
      end
    end
    clash = 1'b0;
    for (int b = 0; b < 4; b++) begin
      clash = clash || records[b] > 3'd1;
    end
  end

  a_one_source: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(grant0 && grant1 && bank0 == bank1));

endmodule
