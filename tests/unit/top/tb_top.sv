// Top-level testbench on stand-in slices, +test=NAME picks the scenario
module tb_top;
  timeunit 1ps;
  timeprecision 1ps;

  parameter int SLICES = 8;

  localparam int WEST = (SLICES + 1) / 2;

  localparam logic [11:0] A_ID          = 12'h000;
  localparam logic [11:0] A_LEVEL       = 12'h004;
  localparam logic [11:0] A_BIST_CTRL   = 12'h008;
  localparam logic [11:0] A_BIST_STATUS = 12'h00C;
  localparam logic [11:0] A_FAIL0       = 12'h010;
  localparam logic [11:0] A_FAIL1       = 12'h014;
  localparam logic [11:0] A_FAIL2       = 12'h018;
  localparam logic [11:0] A_ERROR       = 12'h01C;
  localparam logic [11:0] A_BUCKETS_IN  = 12'h020;
  localparam logic [11:0] A_BUCKETS_OUT = 12'h024;

  // clocks: 740 ps core, about 100 MHz APB, not locked to each other
  // +pclk_half=PS changes the APB clock, for instance to run it faster than
  // the core so that the handshakes see their other order of events.
  logic clk  = 1'b0;
  logic pclk = 1'b0;
  int   pclk_half = 5003;

  always #370 clk = ~clk;

  initial begin
    void'($value$plusargs("pclk_half=%d", pclk_half));
    forever #(pclk_half) pclk = ~pclk;
  end

  logic         rst_n   = 1'b0;
  logic         presetn = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_data = '0;
  logic         in_last = 1'b0;
  logic         out_node_valid;
  logic         out_node_ready = 1'b1;
  logic [511:0] out_node_data;
  logic         out_node_last;
  logic         out_part_valid;
  logic         out_part_ready = 1'b1;
  logic [127:0] out_part_data;
  logic         out_part_last;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  otb_top #(.SLICES(SLICES)) dut (.*);

  // bookkeeping
  int    passed = 0;
  int    failed = 0;
  string test_name = "merge";

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t ps: %s", $time, what);
    end
  endfunction

  // for checks made every cycle, which count only when they fail
  function automatic void watch(bit ok, string what);
    if (!ok) begin
      check(ok, what);
    end
  endfunction

  function automatic logic [62:0] morton(input logic [127:0] r);
    logic [62:0] k;
    for (int i = 0; i < 21; i++) begin
      k[3*i+2] = r[i];
      k[3*i+1] = r[21+i];
      k[3*i]   = r[42+i];
    end
    return k;
  endfunction

  // source
  logic [127:0] src_data [$];
  bit           src_last [$];
  int           src_gap = 0;

  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      void'(src_data.pop_front());
      void'(src_last.pop_front());
    end
    if (src_data.size() > 0 && $urandom_range(99) >= src_gap) begin
      in_valid <= 1'b1;
      in_data  <= src_data[0];
      in_last  <= src_last[0];
    end else begin
      in_valid <= 1'b0;
    end
  end

  task automatic send_bucket(int n, bit with_last = 1'b1);
    logic [127:0] r;
    for (int i = 0; i < n; i++) begin
      r = {$urandom, $urandom, $urandom, $urandom};
      src_data.push_back(r);
      src_last.push_back(with_last && (i == n - 1));
    end
  endtask

  // expected streams, built from what the north port accepted
  // A core reset drops everything in flight, so the checks pause around it.
  logic [127:0] bucket [$];
  int           bucket_level;
  logic [127:0] exp_part [$];
  bit           exp_part_last [$];
  logic [89:0]  exp_node [$];
  bit           exp_node_last [$];
  int           accepted = 0;
  int           buckets_in = 0;
  int           starts_in_bist = 0;
  bit           core_gap = 1'b1;
  bit           watch_copy = 1'b0;

  task automatic close_bucket();
    logic [127:0] s [$];
    logic [127:0] t;
    logic [62:0]  key;
    int           j;
    int           n;
    s = bucket;
    n = s.size();
    for (int i = 1; i < n; i++) begin
      t = s[i];
      j = i - 1;
      while (j >= 0 && morton(s[j]) > morton(t)) begin
        s[j+1] = s[j];
        j--;
      end
      s[j+1] = t;
    end
    for (int i = 0; i < n; i++) begin
      exp_part.push_back({1'b0, s[i][126:0]});
      exp_part_last.push_back(i == n - 1);
    end
    for (int g = 0; g < n; g += 4) begin
      key = morton(s[g]);
      exp_node.push_back({11'((n - g < 4) ? n - g : 4), 10'(g), 1'b1, 5'(bucket_level), key});
      exp_node_last.push_back(1'b0);
    end
    exp_node.push_back({11'(n), 10'd0, 1'b0, 5'(bucket_level), morton(s[0])});
    exp_node_last.push_back(1'b1);
    bucket.delete();
    buckets_in++;
  endtask

  always @(posedge clk) begin
    if (!core_gap && in_valid && in_ready) begin
      if (bucket.size() == 0) begin
        bucket_level = int'(dut.u_dispatch.level_q);
        if (dut.u_bist.state_q inside {2, 3, 4}) begin
          starts_in_bist++;
        end
      end
      bucket.push_back(in_data);
      accepted++;
      if (in_last || bucket.size() == 1024) begin
        close_bucket();
      end
    end
    if (!core_gap && bucket.size() > 0) begin
      watch(in_ready, "in_ready low inside a bucket");
    end
    if (!core_gap) begin
      watch(dut.u_dispatch.occupancy_q <= 5'd16, "more than 16 buckets in the block");
    end
    if (watch_copy) begin
      watch(dut.u_dispatch.level_q inside {5'd9, 5'd3, 5'd17}, "copy took a value never written");
    end
  end

  // output checks
  int  parts_out = 0;
  int  nodes_out = 0;
  bit  part_held = 1'b0;
  bit  node_held = 1'b0;
  logic [127:0] part_seen;
  logic [511:0] node_seen;

  always @(posedge clk) begin
    if (!core_gap) begin
      if (part_held) begin
        watch(out_part_valid && out_part_data == part_seen, "particle changed while held");
      end
      if (node_held) begin
        watch(out_node_valid && out_node_data == node_seen, "node changed while held");
      end
      if (out_part_valid && out_part_ready) begin
        if (exp_part.size() == 0) begin
          check(1'b0, "particle with none expected");
        end else begin
          check(out_part_data == exp_part[0] && out_part_last == exp_part_last[0],
                $sformatf("particle %0d: got %h last %0b, expected %h last %0b", parts_out,
                          out_part_data, out_part_last, exp_part[0], exp_part_last[0]));
          void'(exp_part.pop_front());
          void'(exp_part_last.pop_front());
        end
        parts_out++;
      end
      if (out_node_valid && out_node_ready) begin
        if (exp_node.size() == 0) begin
          check(1'b0, "node with none expected");
        end else begin
          check(out_node_data[409:320] == exp_node[0] && out_node_last == exp_node_last[0] &&
                out_node_data[31:0] == 32'(exp_node[0][89:79]),
                $sformatf("node %0d: got %h last %0b, expected %h last %0b", nodes_out,
                          out_node_data[409:320], out_node_last, exp_node[0], exp_node_last[0]));
          void'(exp_node.pop_front());
          void'(exp_node_last.pop_front());
        end
        nodes_out++;
      end
    end
    part_held <= out_part_valid && !out_part_ready;
    node_held <= out_node_valid && !out_node_ready;
    part_seen <= out_part_data;
    node_seen <= out_node_data;
  end

  // sinks
  int part_stall = 0;
  int node_stall = 0;
  bit sinks_stopped = 1'b0;

  always @(posedge clk) begin
    out_part_ready <= !sinks_stopped && $urandom_range(99) >= part_stall;
    out_node_ready <= !sinks_stopped && $urandom_range(99) >= node_stall;
  end

  // APB master
  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic err);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    #1;
    while (!apb_pready) begin
      @(negedge pclk);
      #1;
    end
    rdata = apb_prdata;
    err   = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata,
                           input logic expect_err = 1'b0);
    logic [31:0] rdata;
    logic        err;
    apb(1'b1, addr, wdata, rdata, err);
    check(err == expect_err, $sformatf("write %h = %h: pslverr %0b", addr, wdata, err));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata);
    logic err;
    apb(1'b0, addr, 32'd0, rdata, err);
    check(!err, $sformatf("read %h: pslverr", addr));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] value,
                            input logic expect_err = 1'b0);
    logic [31:0] rdata;
    logic        err;
    apb(1'b0, addr, 32'd0, rdata, err);
    check(rdata == value && err == expect_err,
          $sformatf("read %h: %h pslverr %0b, expected %h pslverr %0b",
                    addr, rdata, err, value, expect_err));
  endtask

  // resets
  task automatic core_reset(int cycles = 100);
    core_gap = 1'b1;
    rst_n    = 1'b0;
    repeat (cycles) @(posedge clk);
    src_data.delete();
    src_last.delete();
    bucket.delete();
    exp_part.delete();
    exp_part_last.delete();
    exp_node.delete();
    exp_node_last.delete();
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    core_gap = 1'b0;
  endtask

  task automatic apb_reset(int cycles = 20);
    presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
  endtask

  task automatic wait_drained(int limit = 200000);
    int n = 0;
    while ((src_data.size() > 0 || bucket.size() > 0 || exp_part.size() > 0 ||
            exp_node.size() > 0) && n < limit) begin
      @(posedge clk);
      n++;
    end
    check(n < limit, $sformatf("drain: %0d particles and %0d nodes still expected",
                               exp_part.size(), exp_node.size()));
  endtask

  task automatic wait_bist_done(int limit = 2000);
    logic [31:0] status;
    int n = 0;
    do begin
      apb_read(A_BIST_STATUS, status);
      n++;
    end while (!status[0] && n < limit);
    check(status[0] && !status[1], $sformatf("BIST done, status %h", status));
  endtask

  // BIST run length at the core, from request to end event
  int bist_cycles = 0;
  int bist_ops = 0;
  int bist_runs = 0;
  int bist_counting = 0;

  always @(posedge clk) begin
    if (dut.u_bist.req_sync && !dut.u_bist.bist_end && dut.u_bist.state_q != 0) begin
      bist_counting++;
    end else if (bist_counting > 0 && dut.u_bist.bist_end) begin
      bist_cycles = bist_counting + 1;
      bist_counting = 0;
      bist_runs++;
    end else if (!dut.u_bist.req_sync) begin
      bist_counting = 0;
    end
    if (dut.u_bist.bist_we || dut.u_bist.bist_re) begin
      bist_ops++;
    end
  end

  // fault injection into the stand-in slices
  logic [9:0] stuck_2 = '0;
  logic [9:0] stuck_3 = '0;
  logic [9:0] stuck_last = '0;

  int         stuck_last_word = 5;

  always @(stuck_2) dut.u_slice_2.stuck = stuck_2;
  always @(stuck_3) dut.u_slice_3.stuck = stuck_3;

  if (SLICES == 8) begin : g_inject_last
    always @(stuck_last or stuck_last_word) begin
      dut.g_slice_7.u_slice_7.stuck      = stuck_last;
      dut.g_slice_7.u_slice_7.stuck_word = stuck_last_word;
    end
  end

  // complaints of the stand-in slices
  int slice_errors [8] = '{default: 0};

  always @(posedge clk) begin
    slice_errors[0] = dut.u_slice_0.errors;
    slice_errors[1] = dut.u_slice_1.errors;
    slice_errors[2] = dut.u_slice_2.errors;
    slice_errors[3] = dut.u_slice_3.errors;
  end

  for (genvar s = 4; s < 8; s++) begin : g_errors
    if (s == 4 && SLICES > 4) begin : g_4
      always @(posedge clk) slice_errors[4] = dut.g_slice_4.u_slice_4.errors;
    end
    if (s == 5 && SLICES > 5) begin : g_5
      always @(posedge clk) slice_errors[5] = dut.g_slice_5.u_slice_5.errors;
    end
    if (s == 6 && SLICES > 6) begin : g_6
      always @(posedge clk) slice_errors[6] = dut.g_slice_6.u_slice_6.errors;
    end
    if (s == 7 && SLICES > 7) begin : g_7
      always @(posedge clk) slice_errors[7] = dut.g_slice_7.u_slice_7.errors;
    end
  end

  // dispatch order and upstream starts
  // A bucket goes to the highest idle slice below the last one used, or to
  // the highest idle slice when none below is idle. Idle means available to
  // dispatch (ld_free back at the centre or not yet back since the core
  // reset, and no claim), one cycle before the start. Slice s counts in up_start every bucket sent to a lower-numbered
  // slice, and must have counted all those dispatched before its own bucket
  // when the first record of that bucket reaches it.
  int                last_slice = -1;
  logic [SLICES-1:0] avail_was = '0;
  int                lower_sent [SLICES];
  int                up_seen [SLICES];
  int                ups_due [SLICES][$];
  bit                slice_open [SLICES];
  int                slice_order [$];
  int                picks = 0;
  int                picks_skipped = 0;
  int                picks_wrapped = 0;

  function automatic int falling_pick(logic [SLICES-1:0] idle_set, int last);
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (idle_set[s] && s < last) begin
        return s;
      end
    end
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (idle_set[s]) begin
        return s;
      end
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    if (core_gap) begin
      last_slice = -1;
      slice_order.delete();
      for (int s = 0; s < SLICES; s++) begin
        lower_sent[s] = 0;
        up_seen[s]    = 0;
        slice_open[s] = 1'b0;
        ups_due[s].delete();
      end
    end else begin
      if (dut.u_dispatch.start) begin
        int s;
        int want;
        s    = int'(dut.u_dispatch.next_q);
        want = falling_pick(avail_was, last_slice);
        check(s == want, $sformatf("bucket to slice %0d after slice %0d with slices %b idle, expected %0d",
                                   s, last_slice, avail_was, want));
        picks++;
        if (last_slice >= 0 && s != last_slice - 1) begin
          if (s > last_slice) begin
            picks_wrapped++;
          end else begin
            picks_skipped++;
          end
        end
        ups_due[s].push_back(lower_sent[s]);
        for (int k = s + 1; k < SLICES; k++) begin
          lower_sent[k]++;
        end
        slice_order.push_back(s);
        last_slice = s;
      end
      for (int s = 0; s < SLICES; s++) begin
        if (dut.ld_valid[s] && !slice_open[s]) begin
          if (ups_due[s].size() == 0) begin
            check(1'b0, $sformatf("bucket at slice %0d that dispatch did not send there", s));
          end else begin
            int due;
            due = ups_due[s].pop_front();
            check(up_seen[s] == due, $sformatf("slice %0d: bucket arrived after %0d upstream starts, expected %0d",
                                               s, up_seen[s], due));
          end
        end
        if (dut.ld_valid[s]) begin
          slice_open[s] = !dut.ld_last[s];
        end
        if (dut.up_start[s]) begin
          up_seen[s]++;
        end
      end
      watch(!dut.up_start[0], "up_start at slice 0");
    end
    avail_was = dut.u_dispatch.avail;
  end

  function automatic void check_upstream_totals();
    for (int s = 0; s < SLICES; s++) begin
      check(up_seen[s] == lower_sent[s] && ups_due[s].size() == 0,
            $sformatf("slice %0d: %0d upstream starts for %0d buckets to lower slices, %0d buckets not arrived",
                      s, up_seen[s], lower_sent[s], ups_due[s].size()));
    end
  endfunction

  // scenarios
  task automatic test_apb();
    logic [31:0] v;
    apb_expect(A_ID, 32'h4F54_4201);
    apb_expect(12'h003, 32'h4F54_4201);
    apb_expect(A_LEVEL, 32'd0);
    apb_expect(A_BIST_CTRL, 32'd0);
    apb_expect(A_BIST_STATUS, 32'd0);
    apb_expect(A_FAIL0, 32'd0);
    apb_expect(A_FAIL1, 32'd0);
    apb_expect(A_FAIL2, 32'd0);
    apb_expect(A_ERROR, 32'd0);
    apb_expect(A_BUCKETS_IN, 32'd0);
    apb_expect(A_BUCKETS_OUT, 32'd0);

    // undefined offsets
    apb_expect(12'h028, 32'd0, 1'b1);
    apb_expect(12'h100, 32'd0, 1'b1);
    apb_expect(12'hFFC, 32'd0, 1'b1);
    apb_write(12'h028, 32'hFFFF_FFFF, 1'b1);
    apb_write(12'h800, 32'h1, 1'b1);

    // read-only registers refuse writes
    apb_write(A_ID, 32'h1234_5678, 1'b1);
    apb_write(A_BIST_STATUS, 32'h7, 1'b1);
    apb_write(A_FAIL0, 32'hFFFF_FFFF, 1'b1);
    apb_write(A_FAIL1, 32'hFFFF_FFFF, 1'b1);
    apb_write(A_FAIL2, 32'hFFFF_FFFF, 1'b1);
    apb_write(A_BUCKETS_IN, 32'h55, 1'b1);
    apb_write(A_BUCKETS_OUT, 32'h55, 1'b1);
    apb_expect(A_ID, 32'h4F54_4201);
    apb_expect(A_BIST_STATUS, 32'd0);
    apb_expect(A_FAIL0, 32'd0);
    apb_expect(A_BUCKETS_IN, 32'd0);

    // BUCKET_LEVEL range
    apb_write(A_LEVEL, 32'd7);
    apb_expect(A_LEVEL, 32'd7);
    apb_write(A_LEVEL, 32'd20);
    apb_expect(A_LEVEL, 32'd20);
    apb_write(A_LEVEL, 32'd21, 1'b1);
    apb_expect(A_LEVEL, 32'd20);
    apb_write(A_LEVEL, 32'h0000_0023, 1'b1);
    apb_write(A_LEVEL, 32'hFFFF_FFFF, 1'b1);
    apb_expect(A_LEVEL, 32'd20);
    apb_write(A_LEVEL, 32'd0);
    apb_expect(A_LEVEL, 32'd0);

    // START 0 does nothing, ERROR takes W1C
    apb_write(A_BIST_CTRL, 32'd0);
    apb_expect(A_BIST_STATUS, 32'd0);
    apb_write(A_ERROR, 32'd1);
    apb_expect(A_ERROR, 32'd0);

    // counters through the Gray crossing
    send_bucket(5);
    send_bucket(300);
    send_bucket(1);
    wait_drained();
    repeat (5) @(posedge pclk);
    apb_expect(A_BUCKETS_IN, 32'd3);
    apb_expect(A_BUCKETS_OUT, 32'd3);

    // an APB reset alone leaves the core alone
    apb_write(A_LEVEL, 32'd9);
    fork
      begin
        presetn = 1'b0;
        repeat (20) @(posedge pclk);
        presetn = 1'b1;
      end
      begin
        repeat (3) @(posedge pclk);
        #1;
        check(!apb_pready, "pready high during APB reset");
      end
    join
    repeat (2) @(posedge pclk);
    #1;
    check(apb_pready, "pready low after APB reset");
    apb_expect(A_LEVEL, 32'd0);
    apb_expect(A_BUCKETS_IN, 32'd3);
    apb_expect(A_BUCKETS_OUT, 32'd3);
    apb_expect(A_BIST_STATUS, 32'd0);
    v = 0;
  endtask

  task automatic wait_copy(int value, int limit_ps, string what);
    time t0 = $time;
    while (int'(dut.u_dispatch.level_q) != value && $time - t0 < limit_ps) begin
      @(posedge clk);
    end
    check(int'(dut.u_dispatch.level_q) == value,
          $sformatf("%s: core copy %0d, expected %0d after %0t ps", what,
                    dut.u_dispatch.level_q, value, $time - t0));
  endtask

  task automatic test_level();
    // idle write: 4 pclk plus 8 clk
    wait (!dut.u_apb.level_req && !dut.u_apb.level_ack_sync && !dut.u_apb.level_dirty_q);
    apb_write(A_LEVEL, 32'd9);
    wait_copy(9, 8 * pclk_half + 8 * 740, "idle write");

    // a second write while the first is in flight
    watch_copy = 1'b1;
    apb_write(A_LEVEL, 32'd3);
    apb_write(A_LEVEL, 32'd17);
    wait_copy(17, 24 * pclk_half + 16 * 740, "write in flight");
    repeat (100) @(posedge clk);
    watch_copy = 1'b0;
    apb_expect(A_LEVEL, 32'd17);

    // writes during traffic: every bucket keeps the level it started with
    for (int i = 0; i < 60; i++) begin
      send_bucket($urandom_range(300, 1));
    end
    while (src_data.size() > 0) begin
      repeat ($urandom_range(100, 1)) @(posedge clk);
      apb_write(A_LEVEL, 32'($urandom_range(20)));
    end
    apb_write(A_LEVEL, 32'd12);
    wait_drained();
    wait_copy(12, 8 * pclk_half + 8 * 740, "after traffic");

    // APB reset alone: register and copy go back to 0
    send_bucket(200);
    apb_reset();
    wait_copy(0, 8 * pclk_half + 8 * 740, "APB reset");
    apb_expect(A_LEVEL, 32'd0);
    wait_drained();

    // core reset alone: the copy comes back to the register value
    apb_write(A_LEVEL, 32'd14);
    wait_copy(14, 8 * pclk_half + 8 * 740, "before core reset");
    send_bucket(500);
    repeat (100) @(posedge clk);
    core_gap = 1'b1;
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    check(dut.u_dispatch.level_q == 5'd0, "copy kept during core reset");
    core_reset(80);
    wait_copy(14, 12 * pclk_half + 16 * 740, "core reset");
    apb_expect(A_LEVEL, 32'd14);
    send_bucket(30);
    wait_drained();
  endtask

  task automatic test_bist();
    logic [31:0] v;

    // plain run on an empty block, with status read at once
    apb_write(A_BIST_CTRL, 32'd1);
    apb_expect(A_BIST_STATUS, 32'h2);
    apb_expect(A_FAIL0, 32'd0);
    wait_bist_done();
    apb_expect(A_BIST_STATUS, 32'h1);
    check(bist_runs == 1 && bist_cycles <= 4000,
          $sformatf("run %0d took %0d cycles", bist_runs, bist_cycles));
    check(bist_ops == 2560, $sformatf("%0d March operations", bist_ops));
    $display("INFO BIST run: %0d cycles from request to end, %0d operations", bist_cycles, bist_ops);

    // faults in slice 2 bank A3 and slice 3 stack high half, and the east end
    stuck_2 = 10'h008;
    stuck_3 = 10'h200;
    stuck_last = 10'h100;
    apb_write(A_BIST_CTRL, 32'd1);
    apb_write(A_BIST_CTRL, 32'd1);
    apb_expect(A_BIST_STATUS, 32'h2);
    wait_bist_done();
    stuck_2 = '0;
    stuck_3 = '0;
    stuck_last = '0;
    check(bist_runs == 2, $sformatf("second START while busy started a run (%0d)", bist_runs));
    apb_expect(A_BIST_STATUS, 32'h5);
    apb_expect(A_FAIL0, 32'h0080_0000);
    apb_expect(A_FAIL1, 32'h0000_0080);
    apb_expect(A_FAIL2, (SLICES == 8) ? 32'h0000_4000 : 32'd0);

    // START right after a failing run: the first reads show busy, not the old result
    apb_write(A_BIST_CTRL, 32'd1);
    apb_expect(A_BIST_STATUS, 32'h2);
    apb_expect(A_FAIL0, 32'd0);
    apb_expect(A_FAIL1, 32'd0);
    apb_expect(A_BIST_STATUS, 32'h2);
    wait_bist_done();
    apb_expect(A_BIST_STATUS, 32'h1);
    apb_expect(A_FAIL0, 32'd0);
    apb_expect(A_FAIL1, 32'd0);
    apb_expect(A_FAIL2, 32'd0);

    // and twice more, back to back
    for (int i = 0; i < 2; i++) begin
      apb_write(A_BIST_CTRL, 32'd1);
      apb_read(A_BIST_STATUS, v);
      check(v[1:0] == 2'b10, $sformatf("status %h on the first read after START", v));
      wait_bist_done();
    end
    check(bist_runs == 5, $sformatf("%0d runs", bist_runs));

    // START in the first cycle after done, while the old end event is still
    // high on the APB side: it must start a fresh run, not finish at once
    stuck_3 = 10'h001;
    apb_write(A_BIST_CTRL, 32'd1);
    wait (dut.u_apb.done_q);
    stuck_3 = '0;
    apb_write(A_BIST_CTRL, 32'd1);
    apb_expect(A_BIST_STATUS, 32'h2);
    apb_expect(A_FAIL1, 32'd0);
    wait_bist_done();
    apb_expect(A_BIST_STATUS, 32'h1);
    apb_expect(A_FAIL1, 32'd0);
    check(bist_runs == 7, $sformatf("%0d runs after START at done", bist_runs));

    // a fault that only the last reads of the March see, at the east end:
    // the end event has to wait for them
    if (SLICES == 8) begin
      apb_write(A_BIST_CTRL, 32'd1);
      wait (dut.u_bist.state_q == 3 && dut.u_bist.element_q == 3'd5 && dut.u_bist.addr_q > 8'd200);
      stuck_last_word = 255;
      stuck_last = 10'h001;
      wait_bist_done();
      stuck_last = '0;
      stuck_last_word = 5;
      apb_expect(A_BIST_STATUS, 32'h5);
      apb_expect(A_FAIL2, 32'h0000_0040);
      check(bist_runs == 8, $sformatf("%0d runs after the late fault", bist_runs));
    end

    // traffic still flows afterwards
    send_bucket(100);
    send_bucket(3);
    wait_drained();
  endtask

  task automatic test_bist_traffic();
    logic [31:0] v;

    // START in the middle of a stream of buckets
    src_gap = 10;
    for (int i = 0; i < 30; i++) begin
      send_bucket($urandom_range(400, 1));
    end
    repeat (1500) @(posedge clk);
    apb_write(A_BIST_CTRL, 32'd1);
    fork
      begin
        wait (dut.u_bist.state_q == 2);
        @(negedge clk);
        check(exp_part.size() == 0 && exp_node.size() == 0 && bucket.size() == 0,
              $sformatf("March began with %0d particles and %0d nodes still due",
                        exp_part.size(), exp_node.size()));
        check(src_data.size() > 0, "stream ended before the March");
      end
      wait_bist_done(5000);
    join
    check(starts_in_bist == 0, $sformatf("%0d buckets started during BIST", starts_in_bist));
    apb_expect(A_BIST_STATUS, 32'h1);
    wait_drained();
    src_gap = 0;

    // core reset alone during the March: busy drops within 6 pclk
    apb_write(A_BIST_CTRL, 32'd1);
    wait (dut.u_bist.state_q == 3);
    fork
      core_reset(100);
      begin
        repeat (6) @(posedge pclk);
        #1;
        check(!dut.u_apb.busy_q && !dut.u_apb.done_q, "busy still set 6 pclk after core reset");
      end
    join
    apb_expect(A_BIST_STATUS, 32'd0);
    apb_expect(A_FAIL0, 32'd0);
    send_bucket(50);
    wait_drained();

    // APB reset alone during the March: in_ready back within 8 clk of the core seeing it
    for (int i = 0; i < 6; i++) begin
      send_bucket($urandom_range(200, 1));
    end
    wait_drained();
    apb_write(A_BIST_CTRL, 32'd1);
    wait (dut.u_bist.state_q == 3);
    send_bucket(40);
    send_bucket(7);
    fork
      apb_reset();
      begin
        int n = 0;
        wait (!dut.u_bist.req_sync);
        @(posedge clk);
        while (!in_ready && n < 20) begin
          @(posedge clk);
          n++;
        end
        check(n <= 8, $sformatf("in_ready back %0d cycles after the core saw the APB reset", n));
      end
    join
    apb_expect(A_BIST_STATUS, 32'd0);
    wait_drained();

    // both resets again while the request still waits for a full block
    sinks_stopped = 1'b1;
    send_bucket(20);
    wait (exp_part.size() == 20);
    apb_write(A_BIST_CTRL, 32'd1);
    repeat (200) @(posedge clk);
    check(dut.u_bist.state_q == 1 && !in_ready, "request not waiting with the sinks stopped");
    fork
      core_reset(100);
      begin
        repeat (6) @(posedge pclk);
        #1;
        check(!dut.u_apb.busy_q, "busy still set 6 pclk after core reset of a waiting request");
      end
    join
    sinks_stopped = 1'b0;
    apb_expect(A_BIST_STATUS, 32'd0);
    sinks_stopped = 1'b1;
    send_bucket(20);
    wait (exp_part.size() == 20);
    apb_write(A_BIST_CTRL, 32'd1);
    repeat (200) @(posedge clk);
    check(dut.u_bist.state_q == 1 && !in_ready, "second request not waiting");
    send_bucket(5);
    apb_reset();
    repeat (20) @(posedge clk);
    check(dut.u_bist.state_q == 0 && !dut.u_dispatch.bist_hold, "waiting request kept after APB reset");
    sinks_stopped = 1'b0;
    wait_drained();
    apb_expect(A_BIST_STATUS, 32'd0);

    apb_write(A_BIST_CTRL, 32'd1);
    wait_bist_done();
    apb_expect(A_BIST_STATUS, 32'h1);
    v = 0;
  endtask

  task automatic test_framing();
    int n;

    // 1,025 records: closed at 1,024 with ERROR, the last one is a bucket of its own
    send_bucket(1025);
    wait_drained();
    check(buckets_in == 2, $sformatf("%0d buckets from 1,025 records", buckets_in));
    repeat (6) @(posedge pclk);
    apb_expect(A_ERROR, 32'd1);
    apb_expect(A_BUCKETS_IN, 32'd2);
    apb_write(A_ERROR, 32'd1);
    apb_expect(A_ERROR, 32'd0);

    // exactly 1,024 with in_last is fine
    send_bucket(1024);
    wait_drained();
    repeat (6) @(posedge pclk);
    apb_expect(A_ERROR, 32'd0);

    // no in_last at all for 2,100 records, then one with it
    send_bucket(2100, 1'b0);
    send_bucket(1);
    wait_drained();
    check(buckets_in == 6, $sformatf("%0d buckets after the missing in_last", buckets_in));
    repeat (6) @(posedge pclk);
    apb_expect(A_ERROR, 32'd1);
    apb_write(A_ERROR, 32'd0);
    apb_expect(A_ERROR, 32'd1);
    apb_write(A_ERROR, 32'd1);
    apb_expect(A_ERROR, 32'd0);
    apb_expect(A_BUCKETS_IN, 32'd6);
    apb_expect(A_BUCKETS_OUT, 32'd6);

    // 40 one-record buckets with both sinks stopped
    sinks_stopped = 1'b1;
    for (int i = 0; i < 40; i++) begin
      send_bucket(1);
    end
    repeat (3000) @(posedge clk);
    n = buckets_in - 6;
    // A bucket counts against the limit of 16 until both streams have left
    // the south ports, so none beyond 16 may be taken.
    check(n <= 16 && !in_ready, $sformatf("%0d buckets taken with the sinks stopped", n));
    $display("INFO %0d one-record buckets taken with the sinks stopped", n);
    sinks_stopped = 1'b0;
    wait_drained();
    check(buckets_in == 46, $sformatf("%0d buckets in the end", buckets_in));
    repeat (6) @(posedge pclk);
    apb_expect(A_BUCKETS_IN, 32'd46);
    apb_expect(A_BUCKETS_OUT, 32'd46);
  endtask

  // Short buckets against full slices: when one slice frees up, the next
  // buckets must not all be sent to it before its ld_free has come back low.
  task automatic test_claim();
    sinks_stopped = 1'b1;
    for (int i = 0; i < 80; i++) begin
      send_bucket($urandom_range(3, 1));
    end
    repeat (40) begin
      repeat ($urandom_range(400, 100)) @(posedge clk);
      sinks_stopped = 1'b0;
      repeat ($urandom_range(12, 2)) @(posedge clk);
      sinks_stopped = 1'b1;
    end
    sinks_stopped = 1'b0;
    wait_drained();
    repeat (6) @(posedge pclk);
    apb_expect(A_BUCKETS_OUT, 32'(buckets_in));
    check_upstream_totals();
    $display("INFO claim: %0d buckets", buckets_in);
  endtask

  task automatic test_merge();
    int sizes [4] = '{1, 2, 1024, 0};
    src_gap = 20;
    part_stall = 30;
    node_stall = 30;
    for (int i = 0; i < 160; i++) begin
      sizes[3] = $urandom_range(300, 1);
      send_bucket(sizes[$urandom_range(3)]);
    end
    wait_drained(2000000);
    part_stall = 0;
    node_stall = 90;
    for (int i = 0; i < 40; i++) begin
      send_bucket($urandom_range(100, 1));
    end
    wait_drained(2000000);
    part_stall = 90;
    node_stall = 0;
    for (int i = 0; i < 40; i++) begin
      send_bucket($urandom_range(100, 1));
    end
    wait_drained(2000000);
    repeat (6) @(posedge pclk);
    apb_expect(A_BUCKETS_IN, 32'(buckets_in));
    apb_expect(A_BUCKETS_OUT, 32'(buckets_in));
    check_upstream_totals();
    $display("INFO merge: %0d buckets, %0d particles, %0d nodes", buckets_in, parts_out, nodes_out);
  endtask

  // Falling order on an empty block: the highest slice first, then one
  // lower each time and back to the highest after slice 0, and again from
  // the highest after a core reset.
  task automatic test_order();
    int want [$];
    for (int i = 0; i < 2 * SLICES + 3; i++) begin
      send_bucket($urandom_range(20, 1));
      wait_drained();
      repeat (20) @(posedge clk);
      want.push_back(SLICES - 1 - (i % SLICES));
    end
    check(slice_order == want, $sformatf("slices %p, expected %p", slice_order, want));
    check_upstream_totals();

    // The first bucket is offered as soon as the reset pipeline lets it in,
    // and then after every slice's ld_free has had time to come back.
    core_reset(50);
    send_bucket(5);
    send_bucket(1);
    wait_drained();
    check(slice_order.size() == 2 && slice_order[0] == SLICES - 1 && slice_order[1] == SLICES - 2,
          $sformatf("slices %p after a core reset, offered at once", slice_order));
    core_reset(50);
    repeat (40) @(posedge clk);
    send_bucket(5);
    send_bucket(1);
    wait_drained();
    check(slice_order.size() == 2 && slice_order[0] == SLICES - 1 && slice_order[1] == SLICES - 2,
          $sformatf("slices %p after a core reset, offered 40 cycles later", slice_order));

    // back to back with slices busy, every pick against the rule
    part_stall = 40;
    node_stall = 40;
    for (int i = 0; i < 120; i++) begin
      send_bucket(($urandom_range(3) == 0) ? $urandom_range(400, 100) : $urandom_range(8, 1));
    end
    wait_drained(2000000);
    part_stall = 0;
    node_stall = 0;
    repeat (20) @(posedge clk);
    check_upstream_totals();
  endtask

  task automatic test_throughput();
    int first;
    int count;
    int cycles;
    for (int i = 0; i < 30; i++) begin
      send_bucket(1024);
    end
    wait (accepted >= 3 * 1024);
    first = accepted;
    cycles = 0;
    while (accepted < first + 24 * 1024) begin
      @(posedge clk);
      cycles++;
    end
    count = accepted - first;
    check(count * 1000 >= 995 * cycles,
          $sformatf("%0d records in %0d cycles", count, cycles));
    $display("INFO throughput: %0d records in %0d cycles", count, cycles);
    wait_drained(2000000);
  endtask

  task automatic test_scan();
    logic [31:0] pattern;
    logic [31:0] built;
    built = (SLICES == 8) ? 32'hFFFF_FFFF : (32'd1 << (4 * SLICES)) - 32'd1;
    for (int i = 0; i < 4; i++) begin
      pattern = $urandom;
      scan_in = pattern;
      #1;
      check(scan_out == (pattern & built), $sformatf("scan_out %h for scan_in %h", scan_out, pattern));
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    repeat (4) @(posedge pclk);
    presetn = 1'b1;
    repeat (100) @(posedge clk);
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    core_gap = 1'b0;
    repeat (4) @(posedge pclk);

    case (test_name)
      "apb":          test_apb();
      "level":        test_level();
      "bist":         test_bist();
      "bist_traffic": test_bist_traffic();
      "framing":      test_framing();
      "merge":        test_merge();
      "order":        test_order();
      "claim":        test_claim();
      "throughput":   test_throughput();
      "scan":         test_scan();
      default:        check(1'b0, {"unknown test ", test_name});
    endcase

    repeat (2) @(posedge clk);
    $display("INFO dispatch: %0d picks, %0d past a busy slice, %0d wraps", picks, picks_skipped, picks_wrapped);
    foreach (slice_errors[s]) begin
      failed += slice_errors[s];
    end
    $display("tb_top %s SLICES=%0d: %0d passed, %0d failed", test_name, SLICES, passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_top %s failed", test_name);
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "tb_top: time limit");
  end

endmodule
