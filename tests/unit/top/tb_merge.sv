// Merge unit testbench: order, key restore and empty cycles at handovers
module tb_merge;
  timeunit 1ps;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #370 clk = ~clk;

  logic         order_push = 1'b0;
  logic         order_half = 1'b0;
  logic         order_pop;
  logic         west_part_valid;
  logic         west_part_ready;
  logic [126:0] west_part_data;
  logic         west_part_last;
  logic         east_part_valid;
  logic         east_part_ready;
  logic [126:0] east_part_data;
  logic         east_part_last;
  logic         west_node_valid;
  logic         west_node_ready;
  logic [658:0] west_node_data;
  logic         west_node_last;
  logic         east_node_valid;
  logic         east_node_ready;
  logic [658:0] east_node_data;
  logic         east_node_last;
  logic         fp_valid;
  logic         fp_ready = 1'b1;
  logic [658:0] fp_data;
  logic         fp_last;
  logic         out_part_valid;
  logic         out_part_ready = 1'b1;
  logic [127:0] out_part_data;
  logic         out_part_last;
  logic [15:0]  buckets_out;
  logic [15:0]  buckets_out_gray;

  otb_merge dut (
    .out_node_valid (fp_valid),
    .out_node_ready (fp_ready),
    .out_node_last  (fp_last),
    .*
  );

  int passed = 0;
  int failed = 0;

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t ps: %s", $time, what);
    end
  endfunction

  // sources: record = bucket number and index, key bits interleaved
  logic [126:0] part_src [2][$];
  bit           part_src_last [2][$];
  logic [658:0] node_src [2][$];
  bit           node_src_last [2][$];
  bit           half_of [$];
  logic [127:0] part_exp [$];
  bit           part_exp_last [$];
  logic [658:0] node_exp [$];
  bit           node_exp_last [$];
  int           src_stall = 0;

  function automatic logic [126:0] particle(int b, int i);
    logic [126:0] r;
    r = {$urandom, $urandom, $urandom, $urandom};
    r[126:111] = 16'(b);
    r[110:100] = 11'(i);
    return r;
  endfunction

  function automatic logic [127:0] restored(logic [126:0] r);
    logic [127:0] o;
    o = {1'b0, r[126:63], 63'd0};
    for (int i = 0; i < 21; i++) begin
      o[i]    = r[3*i+2];
      o[21+i] = r[3*i+1];
      o[42+i] = r[3*i];
    end
    return o;
  endfunction

  task automatic add_buckets(int count, int part_max, int node_min, int node_max);
    int n;
    int h;
    logic [126:0] p;
    logic [658:0] q;
    for (int b = 0; b < count; b++) begin
      h = $urandom_range(1);
      half_of.push_back(h[0]);
      n = $urandom_range(part_max, 1);
      for (int i = 0; i < n; i++) begin
        p = particle(half_of.size(), i);
        part_src[h].push_back(p);
        part_src_last[h].push_back(i == n - 1);
        part_exp.push_back(restored(p));
        part_exp_last.push_back(i == n - 1);
      end
      n = $urandom_range(node_max, node_min);
      for (int i = 0; i < n; i++) begin
        q = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
             $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
             $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        node_src[h].push_back(q);
        node_src_last[h].push_back(i == n - 1);
        node_exp.push_back(q);
        node_exp_last.push_back(i == n - 1);
      end
    end
  endtask

  // Each half source behaves like a slice output: valid stays until taken.
  logic [1:0] part_valid = '0;
  logic [1:0] node_valid = '0;

  assign west_part_valid = part_valid[0];
  assign east_part_valid = part_valid[1];
  assign west_node_valid = node_valid[0];
  assign east_node_valid = node_valid[1];
  assign west_part_data  = part_src[0].size() > 0 ? part_src[0][0] : '0;
  assign east_part_data  = part_src[1].size() > 0 ? part_src[1][0] : '0;
  assign west_part_last  = part_src_last[0].size() > 0 ? part_src_last[0][0] : 1'b0;
  assign east_part_last  = part_src_last[1].size() > 0 ? part_src_last[1][0] : 1'b0;
  assign west_node_data  = node_src[0].size() > 0 ? node_src[0][0] : '0;
  assign east_node_data  = node_src[1].size() > 0 ? node_src[1][0] : '0;
  assign west_node_last  = node_src_last[0].size() > 0 ? node_src_last[0][0] : 1'b0;
  assign east_node_last  = node_src_last[1].size() > 0 ? node_src_last[1][0] : 1'b0;

  always @(posedge clk) begin
    logic [1:0] pr;
    logic [1:0] nr;
    pr = {east_part_ready, west_part_ready};
    nr = {east_node_ready, west_node_ready};
    for (int h = 0; h < 2; h++) begin
      if (part_valid[h] && pr[h]) begin
        void'(part_src[h].pop_front());
        void'(part_src_last[h].pop_front());
      end
      if (node_valid[h] && nr[h]) begin
        void'(node_src[h].pop_front());
        void'(node_src_last[h].pop_front());
      end
    end
    for (int h = 0; h < 2; h++) begin
      if (!(part_valid[h] && !pr[h])) begin
        part_valid[h] <= (part_src[h].size() > 0) && ($urandom_range(99) >= src_stall);
      end
      if (!(node_valid[h] && !nr[h])) begin
        node_valid[h] <= (node_src[h].size() > 0) && ($urandom_range(99) >= src_stall);
      end
    end
  end

  // dispatch order, at most 16 buckets outstanding
  int pushed = 0;
  int outstanding = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      outstanding = outstanding + int'(order_push) - int'(order_pop);
      if (outstanding + int'(order_push) < 16 && pushed < half_of.size()) begin
        order_push <= 1'b1;
        order_half <= half_of[pushed];
        pushed++;
      end else begin
        order_push <= 1'b0;
      end
    end
  end

  // sinks and checks
  int sink_stall = 0;
  int part_gaps = 0;
  int node_gaps = 0;
  int parts_seen = 0;
  int nodes_seen = 0;
  bit part_held = 1'b0;
  logic [127:0] part_was;

  always @(posedge clk) begin
    if (rst_n) begin
      if (part_held) begin
        if (!(out_part_valid && out_part_data == part_was)) begin
          check(1'b0, "particle changed while held");
        end
      end
      if (out_part_valid && out_part_ready) begin
        check(part_exp.size() > 0 && out_part_data == part_exp[0] && out_part_last == part_exp_last[0],
              $sformatf("particle %0d: %h", parts_seen, out_part_data));
        void'(part_exp.pop_front());
        void'(part_exp_last.pop_front());
        parts_seen++;
      end
      if (fp_valid && fp_ready) begin
        check(node_exp.size() > 0 && fp_data == node_exp[0] && fp_last == node_exp_last[0],
              $sformatf("node %0d", nodes_seen));
        void'(node_exp.pop_front());
        void'(node_exp_last.pop_front());
        nodes_seen++;
      end
      if (parts_seen > 0 && part_exp.size() > 0 && !out_part_valid) begin
        part_gaps++;
      end
      if (nodes_seen > 0 && node_exp.size() > 0 && !fp_valid) begin
        node_gaps++;
      end
    end
    part_held <= out_part_valid && !out_part_ready;
    part_was  <= out_part_data;
    out_part_ready <= $urandom_range(99) >= sink_stall;
    fp_ready       <= $urandom_range(99) >= sink_stall;
  end

  task automatic drain();
    int n = 0;
    while ((part_exp.size() > 0 || node_exp.size() > 0) && n < 200000) begin
      @(posedge clk);
      n++;
    end
    check(n < 200000, "drain");
  endtask

  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    // particle gaps: the node stream is the faster one
    add_buckets(400, 24, 1, 1);
    drain();
    check(part_gaps == 0, $sformatf("%0d empty particle cycles in %0d records", part_gaps, parts_seen));
    $display("INFO phase 1: %0d particles, %0d empty cycles", parts_seen, part_gaps);

    // node gaps: now the particle stream is the faster one
    part_gaps = 0;
    node_gaps = 0;
    nodes_seen = 0;
    parts_seen = 0;
    add_buckets(400, 1, 2, 24);
    drain();
    check(node_gaps == 0, $sformatf("%0d empty node cycles in %0d records", node_gaps, nodes_seen));
    $display("INFO phase 2: %0d nodes, %0d empty cycles", nodes_seen, node_gaps);

    // random stalls everywhere
    src_stall = 30;
    sink_stall = 40;
    add_buckets(600, 30, 1, 12);
    drain();
    repeat (4) @(posedge clk);
    check(buckets_out == 16'(half_of.size()),
          $sformatf("buckets_out %0d for %0d buckets", buckets_out, half_of.size()));
    check(buckets_out_gray == (buckets_out ^ (buckets_out >> 1)), "Gray code");

    $display("tb_merge: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_merge failed");
    end
    $finish;
  end

endmodule
