// Unit testbench of the slice sort engine
module tb_sort;

  localparam int Buckets = 44;

  typedef logic [127:0] record_t;

  logic         clk;
  logic         rst_n;
  logic         ld_valid;
  logic         ld_last;
  logic [127:0] ld_data;
  logic [4:0]   ld_level;
  logic         ld_free;
  logic         idle;
  logic         bist_en;
  logic         bist_clear;
  logic [7:0]   bist_addr;
  logic         bist_we;
  logic         bist_re;
  logic         bist_data;
  logic [9:0]   bist_fail;
  logic [3:0]   scan_out;
  logic         up_part_ready;
  logic         dn_part_valid;
  logic [127:0] dn_part_data;
  logic         dn_part_last;
  logic         up_node_ready;
  logic         dn_node_valid;
  logic [658:0] dn_node_data;
  logic         dn_node_last;

  record_t      expected [Buckets][1024];
  int           expected_n [Buckets];
  int           expected_level [Buckets];
  int           expected_kind [Buckets];
  int           sent;
  int           checked;
  int           errors;
  longint       cycle;
  int           sorts;
  longint       take_cycle;
  longint       pass_start [12];
  int           sort_n;
  int           worst_over;
  longint       worst_full;

  otb_slice u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ld_valid      (ld_valid),
    .ld_last       (ld_last),
    .ld_data       (ld_data),
    .ld_level      (ld_level),
    .ld_free       (ld_free),
    .up_start      (1'b0),
    .up_part_valid (1'b0),
    .up_part_ready (up_part_ready),
    .up_part_data  ('0),
    .up_part_last  (1'b0),
    .dn_part_valid (dn_part_valid),
    .dn_part_ready (1'b1),
    .dn_part_data  (dn_part_data),
    .dn_part_last  (dn_part_last),
    .up_node_valid (1'b0),
    .up_node_ready (up_node_ready),
    .up_node_data  ('0),
    .up_node_last  (1'b0),
    .dn_node_valid (dn_node_valid),
    .dn_node_ready (1'b1),
    .dn_node_data  (dn_node_data),
    .dn_node_last  (dn_node_last),
    .idle          (idle),
    .bist_en       (bist_en),
    .bist_clear    (bist_clear),
    .bist_addr     (bist_addr),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_data     (bist_data),
    .bist_fail     (bist_fail),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (4'b0000),
    .scan_out      (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // bucket contents
  function automatic logic [62:0] random_key();
    return 63'({$urandom(), $urandom()});
  endfunction

  function automatic logic [62:0] key_of(input int kind, input int i, input int n, input logic [62:0] base);
    logic [62:0] k;
    k = random_key();
    case (kind)
      1: k = base;
      2: k = base + 63'($urandom_range(0, 2)) * 63'h0208_2082_0820_8208;
      3: k = {k[62:6], 6'(i % 2)};
      4: k = {k[62:6], 6'(i % 64)};
      5: k = 63'(i) * 63'h0000_0400_1000_4001;
      6: k = 63'(n - i) * 63'h0000_0400_1000_4001;
      7: k = {3'(k[2:0]), base[59:0]};
      default: ;
    endcase
    return k;
  endfunction

  // stable insertion sort by key
  task automatic make_expected(input int b, input int n);
    for (int i = 1; i < n; i++) begin
      record_t r;
      int      j;
      r = expected[b][i];
      j = i - 1;
      while (j >= 0 && expected[b][j][62:0] > r[62:0]) begin
        expected[b][j + 1] = expected[b][j];
        j--;
      end
      expected[b][j + 1] = r;
    end
  endtask

  // one bucket into the slice, as dispatch would send it
  task automatic send_bucket(input int n, input int kind, input int gaps);
    logic [62:0] base;
    int          b;
    b    = sent;
    base = random_key();
    while (!ld_free) begin
      @(negedge clk);
    end
    expected_n[b]     = n;
    expected_level[b] = $urandom_range(0, 20);
    expected_kind[b]  = kind;
    for (int i = 0; i < n; i++) begin
      record_t r;
      r[62:0]   = key_of(kind, i, n, base);
      r[72:63]  = 10'(i);
      r[127:73] = 55'({$urandom(), $urandom()});
      expected[b][i] = r;
      ld_valid = 1'b1;
      ld_last  = i == n - 1;
      ld_data  = r;
      ld_level = 5'(expected_level[b]);
      @(negedge clk);
      ld_valid = 1'b0;
      ld_last  = 1'b0;
      ld_data  = 'x;
      if (gaps != 0 && $urandom_range(0, 7) == 0) begin
        repeat ($urandom_range(1, 3)) @(negedge clk);
      end
    end
    make_expected(b, n);
    sent++;
    while (ld_free) begin
      @(negedge clk);
    end
  endtask

  // compare every bucket on the particle chain with the stable sort
  // Bit 127 is left out because it is reserved.
  record_t got [1024];
  int      got_n;

  always @(posedge clk) begin
    if (!rst_n) begin
      got_n = 0;
    end else if (dn_part_valid) begin
      if (got_n < 1024) begin
        got[got_n] = dn_part_data;
      end
      got_n++;
      if (dn_part_last) begin
        int bad;
        bad = 0;
        if (got_n != expected_n[checked]) begin
          $display("ERROR bucket %0d has %0d records, expected %0d", checked, got_n, expected_n[checked]);
          bad++;
        end
        for (int i = 0; i < expected_n[checked] && i < got_n; i++) begin
          if (got[i][126:0] !== expected[checked][i][126:0]) begin
            if (bad < 4) begin
              $display("ERROR bucket %0d record %0d: got %h expected %h", checked, i, got[i], expected[checked][i]);
            end
            bad++;
          end
        end
        errors += bad;
        checked++;
        got_n = 0;
      end
    end
  end

  // pass cycle counts against the budget
  // The budget holds for random keys. Patterns that aim long runs of records
  // at one bank are held to one record a cycle instead.
  always @(posedge clk) begin
    if (rst_n && u_dut.rst_n_q) begin
      if (u_dut.u_sort_ctrl.sort_take) begin
        take_cycle = cycle;
        sort_n     = int'(u_dut.bkt_count);
      end
      if (u_dut.u_sort_ctrl.pass_go) begin
        pass_start[u_dut.u_sort_ctrl.sort_take ? 1 : int'(u_dut.u_sort_ctrl.pass) + 1] = cycle;
      end
      if (u_dut.srt_done) begin
        string line;
        int    floor;
        int    over;
        bit    random_keys;
        random_keys = expected_kind[sorts] <= 2;
        floor = random_keys ? (sort_n + 1) / 2 : sort_n;
        line  = "";
        for (int p = 1; p <= 11; p++) begin
          longint length;
          length = (p == 11 ? cycle : pass_start[p + 1]) - pass_start[p];
          line   = {line, $sformatf(" %0d", length)};
          over   = int'(length) - floor;
          if (random_keys && over > worst_over) begin
            worst_over = over;
          end
          if (over > 24) begin
            $display("ERROR sort %0d pass %0d took %0d cycles for n=%0d", sorts, p, length, sort_n);
            errors++;
          end
        end
        if (sort_n == 1024 && random_keys && cycle - take_cycle > worst_full) begin
          worst_full = cycle - take_cycle;
        end
        if (cycle - take_cycle > 64'(11 * floor + 264)) begin
          $display("ERROR sort %0d took %0d cycles for n=%0d", sorts, cycle - take_cycle, sort_n);
          errors++;
        end
        if (int'(u_dut.srt_level) != expected_level[sorts]) begin
          $display("ERROR sort %0d level %0d expected %0d", sorts, u_dut.srt_level, expected_level[sorts]);
          errors++;
        end
        $display("sort %0d kind %0d n=%0d cycles=%0d passes:%s", sorts, expected_kind[sorts], sort_n, cycle - take_cycle, line);
        sorts++;
      end
    end
  end

  // The walk reads count and level where the sort keeps them, so both must
  // hold from the end of the sort until the walk lets B go.
  bit          b_walked = 1'b0;
  logic [10:0] held_count;
  logic [4:0]  held_level;
  int          held_checks = 0;

  always @(posedge clk) begin
    if (!rst_n || !u_dut.rst_n_q) begin
      b_walked = 1'b0;
    end else begin
      if (b_walked) begin
        held_checks++;
        if (u_dut.srt_count !== held_count || u_dut.srt_level !== held_level) begin
          $display("ERROR count %0d level %0d changed to %0d and %0d before B was let go",
                   held_count, held_level, u_dut.srt_count, u_dut.srt_level);
          errors++;
          b_walked = 1'b0;
        end
      end
      if (u_dut.wk_done) begin
        b_walked = 1'b0;
      end
      if (u_dut.srt_done) begin
        b_walked   = 1'b1;
        held_count = u_dut.srt_count;
        held_level = u_dut.srt_level;
      end
    end
  end

  // memory test through the slice ports
  task automatic march_op(input int addr, input bit write, input bit value);
    bist_addr = 8'(addr);
    bist_we   = write;
    bist_re   = !write;
    bist_data = value;
    @(negedge clk);
    bist_we = 1'b0;
    bist_re = 1'b0;
  endtask

  task automatic bist_check(input logic [9:0] want, input string what);
    repeat (10) @(negedge clk);
    if (bist_fail !== want) begin
      $display("ERROR bist %s: fail %b expected %b", what, bist_fail, want);
      errors++;
    end else begin
      $display("bist %s: fail %b", what, bist_fail);
    end
  endtask

  // A run starts with a clear, as the controller's does, since the flags
  // take no reset.
  task automatic run_bist();
    bist_en = 1'b1;
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    @(negedge clk);
    for (int a = 0; a < 256; a++) march_op(a, 1'b1, 1'b0);
    for (int a = 0; a < 256; a++) march_op(a, 1'b0, 1'b0);
    for (int a = 0; a < 256; a++) march_op(a, 1'b1, 1'b1);
    for (int a = 0; a < 256; a++) march_op(a, 1'b0, 1'b1);
    bist_check(10'b0, "clean");
    u_dut.g_bank[2].u_collar_a.g_bank.u_mem.u_macro.mem[17][5] = 1'b0;
    u_dut.g_bank[1].u_collar_b.g_bank.u_mem.u_macro.mem[200][127] = 1'b0;
    for (int a = 0; a < 256; a++) march_op(a, 1'b0, 1'b1);
    bist_check(10'b00_0010_0100, "two faults");
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    bist_check(10'b00_0010_0100, "kept through a reset");
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    bist_check(10'b0, "cleared");
    bist_en = 1'b0;
    @(negedge clk);
  endtask

  // stimulus
  int sizes [$];
  int kinds [$];

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    cycle       = 0;
    sent        = 0;
    checked     = 0;
    errors      = 0;
    sorts       = 0;
    got_n       = 0;
    worst_over  = 0;
    worst_full  = 0;
    rst_n       = 1'b0;
    ld_valid    = 1'b0;
    ld_last     = 1'b0;
    ld_data     = '0;
    ld_level    = '0;
    bist_en     = 1'b0;
    bist_clear  = 1'b0;
    bist_addr   = '0;
    bist_we     = 1'b0;
    bist_re     = 1'b0;
    bist_data   = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // directed sizes and patterns
    sizes = '{1, 2, 9, 1024, 1024, 1024, 1024, 1024, 1024, 1024, 1024, 3, 1023, 17, 1024};
    kinds = '{0, 0, 0,    0,    1,    2,    3,    4,    5,    6,    7, 1,    0,  2,    0};
    for (int k = 0; k < sizes.size(); k++) begin
      send_bucket(sizes[k], kinds[k], k % 2);
    end

    // random sizes
    for (int k = 0; k < 24; k++) begin
      send_bucket($urandom_range(1, 1024), $urandom_range(0, 2) == 0 ? 2 : 0, k % 3);
    end

    while (checked < sent) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    if (!idle) begin
      $display("ERROR slice not idle after the last bucket");
      errors++;
    end

    // reset in the middle of a sort, then one more bucket
    // The aborted bucket is never walked, so the next one takes its index.
    send_bucket(1024, 0, 0);
    sent--;
    repeat (3000) @(negedge clk);
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    send_bucket(600, 0, 1);
    while (checked < sent) begin
      @(negedge clk);
    end

    repeat (20) @(negedge clk);
    run_bist();

    $display("count and level held over %0d cycles of walks", held_checks);
    $display("buckets %0d checked %0d sorts %0d, worst pass overhead %0d cycles, worst full random bucket %0d cycles", sent, checked, sorts, worst_over, worst_full);
    if (errors == 0) begin
      $display("TEST PASSED");
    end else begin
      $display("TEST FAILED with %0d errors", errors);
      $fatal(1, "tb_sort failed");
    end
    $finish;
  end

  initial begin
    #4000000;
    $display("ERROR timeout: sent %0d checked %0d", sent, checked);
    $display("TEST FAILED");
    $fatal(1, "tb_sort failed");
  end

endmodule
