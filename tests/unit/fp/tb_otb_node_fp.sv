// Unit testbench for otb_node_fp with its own bit-exact reference
module tb_otb_node_fp;

  import fp_reference::*;

  localparam int RANDOM_NODES   = 24000;
  localparam int PARTICLE_NODES = 1500;
  localparam int STREAM_NODES   = 6000;
  localparam int MAX_LATENCY    = 16;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [658:0] in_data = '0;
  logic         in_last = 1'b0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [511:0] out_data;
  logic         out_last;

  always #1 clk = ~clk;

  otb_node_fp dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_last   (in_last),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_last  (out_last)
  );

  //--------------------------------------------------------------------------
  // Reference node
  //--------------------------------------------------------------------------
  localparam int PAIR_A [6] = '{0, 1, 2, 0, 0, 1};
  localparam int PAIR_B [6] = '{0, 1, 2, 1, 2, 2};

  typedef struct {
    wide_t mass;
    wide_t point  [3];
    wide_t offset [3];
    wide_t first  [3];
    wide_t moment [3];
    wide_t spread [6];
  } sums_t;

  function automatic sums_t exact_sums(input logic [658:0] data);
    sums_t s;
    int    level;
    wide_t half;
    wide_t origin;
    level  = int'(data[636:632]);
    s.mass = wide_t'(data[25:0]);
    for (int a = 0; a < 3; a++) begin
      s.point[a] = '0;
      for (int i = 0; i < 21; i++) begin
        s.point[a][i] = data[569 + 3*i + 2 - a];
      end
      if (level >= 21) begin
        s.offset[a] = '0;
      end else begin
        half        = wide_t'(1) <<< (20 - level);
        origin      = s.point[a] & ~((half <<< 1) - 1);
        s.offset[a] = s.point[a] - (origin + half);
      end
      s.first[a]  = wide_t'(signed'(data[26 + 47*a +: 47]));
      s.moment[a] = s.first[a] - s.mass * s.offset[a];
    end
    for (int c = 0; c < 6; c++) begin
      s.spread[c] = wide_t'(signed'(data[167 + 67*c +: 67]))
                  - s.offset[PAIR_A[c]] * s.moment[PAIR_B[c]]
                  - s.offset[PAIR_B[c]] * s.first[PAIR_A[c]];
    end
    return s;
  endfunction

  function automatic logic [511:0] reference_node(input logic [658:0] data);
    sums_t        s;
    logic [511:0] node;
    logic [31:0]  inverse;
    logic [31:0]  moment_fp [3];
    logic [31:0]  mean_fp   [3];
    int           level;
    s       = exact_sums(data);
    level   = int'(data[636:632]);
    node    = '0;
    inverse = fp_inverse(data[25:0]);
    node[31:0] = fp_of_int(s.mass);
    for (int a = 0; a < 3; a++) begin
      moment_fp[a] = fp_of_int(s.moment[a]);
      mean_fp[a]   = fp_times(moment_fp[a], inverse);
      node[32 + 32*a +: 32] = fp_plus(fp_of_int(s.point[a]), mean_fp[a]);
    end
    for (int c = 0; c < 6; c++) begin
      logic [31:0] product;
      product = fp_times(moment_fp[PAIR_A[c]], mean_fp[PAIR_B[c]]);
      node[128 + 32*c +: 32] = fp_plus(fp_of_int(s.spread[c]), {~product[31], product[30:0]});
    end
    for (int i = 0; i < 63; i++) begin
      node[320 + i] = data[569 + i] & (i >= 3 * (21 - level));
    end
    node[409:383] = data[658:632];
    return node;
  endfunction

  //--------------------------------------------------------------------------
  // Error bound against the exact rational values
  //--------------------------------------------------------------------------
  // Q must lie within 2^-21 (|T| + |r_a r_b| / M) of T - r_a r_b / M, and the
  // centre of mass within 2^-22 (|centre| + |r| / M) of x0 + r / M. Both sides
  // are scaled by M 2^160 so that the test is exact.
  function automatic huge_t scaled(input logic [31:0] value, input int extra);
    huge_t size;
    size = huge_t'(significand(value)) <<< (int'(value[30:23]) - 150 + 160 + extra);
    return value[31] ? -size : size;
  endfunction

  function automatic huge_t absolute(input huge_t value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int bound_failures(input logic [658:0] data, input logic [511:0] node, input int bias);
    sums_t s;
    huge_t mass;
    huge_t error;
    huge_t limit;
    huge_t pair_term;
    huge_t spread;
    int    failures;
    s        = exact_sums(data);
    mass     = huge_t'(s.mass);
    failures = 0;
    if (s.mass == 0) begin
      return 0;
    end
    for (int c = 0; c < 6; c++) begin
      pair_term  = huge_t'(s.moment[PAIR_A[c]]) * huge_t'(s.moment[PAIR_B[c]]);
      spread = huge_t'(s.spread[c]);
      error  = scaled(node[128 + 32*c +: 32], bias) * mass - ((spread * mass - pair_term) <<< 160);
      limit  = (absolute(spread) * mass + absolute(pair_term)) <<< (160 - 21);
      if (absolute(error) > limit) begin
        failures++;
      end
    end
    for (int a = 0; a < 3; a++) begin
      error = scaled(node[32 + 32*a +: 32], 0) * mass - ((huge_t'(s.point[a]) * mass + huge_t'(s.moment[a])) <<< 160);
      limit = absolute(scaled(node[32 + 32*a +: 32], -22)) * mass + (absolute(huge_t'(s.moment[a])) <<< (160 - 22));
      if (absolute(error) > limit) begin
        failures++;
      end
    end
    return failures;
  endfunction

  //--------------------------------------------------------------------------
  // Records
  //--------------------------------------------------------------------------
  function automatic logic [127:0] random_bits(input int width);
    logic [127:0] value;
    value = {$urandom, $urandom, $urandom, $urandom};
    if (width <= 0) begin
      return '0;
    end
    if (width < 128) begin
      value = value & ((128'd1 << width) - 128'd1);
    end
    return value;
  endfunction

  // signed value with |value| below 2^width, log-uniform in size, or at the limit
  function automatic wide_t random_signed(input int width, input int extreme);
    wide_t value;
    if (extreme != 0) begin
      value = (wide_t'(1) <<< width) - 1;
    end else begin
      value = wide_t'(random_bits($urandom_range(width, 0)));
    end
    return ($urandom_range(1, 0) == 1) ? -value : value;
  endfunction

  function automatic int random_level();
    int pick;
    pick = $urandom_range(9, 0);
    case (pick)
      0: return 0;
      1: return 4;
      2: return 5;
      3: return 20;
      4: return 21;
      default: return $urandom_range(21, 0);
    endcase
  endfunction

  function automatic logic [25:0] random_mass();
    int pick;
    pick = $urandom_range(11, 0);
    case (pick)
      0: return 26'd0;
      1: return 26'd1;
      2: return 26'h3ffffff;
      3: return 26'h3ffffff - 26'($urandom_range(4095, 0));
      4: return 26'd1 << $urandom_range(25, 0);
      5: return (26'd1 << $urandom_range(25, 1)) + 26'd1;
      6: return (26'd1 << $urandom_range(25, 1)) - 26'd1;
      default: return 26'(random_bits($urandom_range(26, 1)));
    endcase
  endfunction

  function automatic logic [658:0] pack_record(input logic [25:0] mass, input wide_t first [3], input wide_t second [6], input logic [62:0] key, input int level);
    logic [658:0] data;
    data = '0;
    data[25:0] = mass;
    for (int a = 0; a < 3; a++) begin
      data[26 + 47*a +: 47] = first[a][46:0];
    end
    for (int c = 0; c < 6; c++) begin
      data[167 + 67*c +: 67] = second[c][66:0];
    end
    data[631:569] = key;
    data[636:632] = 5'(level);
    data[637]     = 1'($urandom);
    data[647:638] = 10'($urandom);
    data[658:648] = 11'($urandom_range(1024, 1));
    return data;
  endfunction

  // sums within the field ranges for the level, not tied to particles
  function automatic logic [658:0] random_record(input int extreme);
    int    level;
    logic [62:0] key;
    wide_t first  [3];
    wide_t second [6];
    logic [25:0] mass;
    level = random_level();
    mass  = random_mass();
    if (extreme != 0) begin
      level = 0;
      mass  = 26'h3ffffff;
    end
    for (int a = 0; a < 3; a++) begin
      first[a] = random_signed(46 - level, extreme);
    end
    for (int c = 0; c < 6; c++) begin
      second[c] = random_signed(66 - 2 * level, extreme);
    end
    if (mass == 26'd0 && $urandom_range(1, 0) == 1) begin
      first  = '{default: '0};
      second = '{default: '0};
    end
    key = 63'(random_bits(63));
    if (extreme != 0 && $urandom_range(1, 0) == 1) begin
      key = {63{1'($urandom)}};
    end
    return pack_record(mass, first, second, key, level);
  endfunction

  function automatic logic [62:0] interleave(input wide_t x, input wide_t y, input wide_t z);
    logic [62:0] key;
    for (int i = 0; i < 21; i++) begin
      key[3*i+2] = x[i];
      key[3*i+1] = y[i];
      key[3*i]   = z[i];
    end
    return key;
  endfunction

  // exact sums of a set of particles in one cell, the first one giving the key
  function automatic logic [658:0] particle_record(input int level, input int count, input int heavy);
    wide_t origin [3];
    wide_t centre [3];
    wide_t x      [3];
    wide_t x0     [3];
    wide_t first  [3];
    wide_t second [6];
    wide_t mass;
    wide_t m;
    wide_t span;
    span = wide_t'(1) <<< (21 - level);
    mass = '0;
    for (int a = 0; a < 3; a++) begin
      origin[a] = wide_t'(random_bits(21)) & ~(span - 1);
      centre[a] = (level == 21) ? origin[a] : origin[a] + (span >>> 1);
      first[a]  = '0;
    end
    second = '{default: '0};
    for (int n = 0; n < count; n++) begin
      m = (heavy != 0) ? wide_t'(65535) : wide_t'($urandom_range(65535, 1));
      for (int a = 0; a < 3; a++) begin
        x[a] = origin[a] + wide_t'(random_bits(21 - level));
        if (n == 0) begin
          x0[a] = x[a];
        end
      end
      mass = mass + m;
      for (int a = 0; a < 3; a++) begin
        first[a] = first[a] + m * (x[a] - centre[a]);
      end
      for (int c = 0; c < 6; c++) begin
        second[c] = second[c] + m * (x[PAIR_A[c]] - centre[PAIR_A[c]]) * (x[PAIR_B[c]] - centre[PAIR_B[c]]);
      end
    end
    return pack_record(26'(mass), first, second, interleave(x0[0], x0[1], x0[2]), level);
  endfunction

  // the worked example: a level-3 leaf of two unit masses at x = 99,980 and 100,020
  function automatic logic [658:0] example_record();
    wide_t first  [3];
    wide_t second [6];
    wide_t dx     [2];
    first  = '{default: '0};
    second = '{default: '0};
    dx[0]  = 99980 - 131072;
    dx[1]  = 100020 - 131072;
    first[0]  = dx[0] + dx[1];
    first[1]  = 2 * (5000 - 131072);
    first[2]  = 2 * (7000 - 131072);
    second[0] = dx[0] * dx[0] + dx[1] * dx[1];
    second[1] = 2 * (5000 - 131072) * (5000 - 131072);
    second[2] = 2 * (7000 - 131072) * (7000 - 131072);
    second[3] = (dx[0] + dx[1]) * (5000 - 131072);
    second[4] = (dx[0] + dx[1]) * (7000 - 131072);
    second[5] = 2 * (5000 - 131072) * (7000 - 131072);
    return pack_record(26'd2, first, second, interleave(99980, 5000, 7000), 3);
  endfunction

  //--------------------------------------------------------------------------
  // Source, sink and scoreboard
  //--------------------------------------------------------------------------
  logic [658:0] offered [$];
  logic         offered_last [$];
  logic         offered_check [$];
  logic [658:0] expected_data [$];
  logic [511:0] expected_node [$];
  logic         expected_last [$];
  logic         expected_check [$];

  int   in_rate  = 100;
  int   out_rate = 100;
  int   errors   = 0;
  int   bound_errors = 0;
  int   bound_checked = 0;
  int   received = 0;
  int   accepted = 0;
  int   stalls_seen = 0;
  int   corrupt_at = -1;
  int   bound_bias = 0;
  int   cycle = 0;
  int   first_in_cycle = -1;
  int   first_out_cycle = -1;
  int   in_gaps = 0;
  logic streaming = 1'b0;

  logic [511:0] held_data;
  logic         held_last;
  logic         held = 1'b0;

  task automatic offer(input logic [658:0] data, input logic check);
    offered.push_back(data);
    offered_last.push_back($urandom_range(3, 0) == 0);
    offered_check.push_back(check);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // reset behaviour
    if (!rst_n && in_ready) begin
      $display("ERROR in_ready high during reset at cycle %0d", cycle);
      errors++;
    end

    // input handshake
    if (in_valid && in_ready) begin
      logic [511:0] node;
      node = reference_node(in_data);
      if (accepted == corrupt_at) begin
        int flip;
        flip       = $urandom_range(409, 0);
        node[flip] = ~node[flip];
      end
      expected_data.push_back(in_data);
      expected_node.push_back(node);
      expected_last.push_back(in_last);
      expected_check.push_back(offered_check[0]);
      void'(offered.pop_front());
      void'(offered_last.pop_front());
      void'(offered_check.pop_front());
      if (accepted == 0) begin
        first_in_cycle = cycle;
      end
      accepted++;
    end
    if (streaming && rst_n && !in_ready) begin
      in_gaps++;
    end

    // a stalled output must stay unchanged
    if (held && rst_n) begin
      if (!out_valid || out_data != held_data || out_last != held_last) begin
        $display("ERROR output changed while stalled at cycle %0d", cycle);
        errors++;
      end
    end
    held      <= out_valid && !out_ready && rst_n;
    held_data <= out_data;
    held_last <= out_last;
    if (out_valid && !out_ready) begin
      stalls_seen++;
    end

    // output handshake
    if (out_valid && out_ready) begin
      if (expected_node.size() == 0) begin
        $display("ERROR unexpected output at cycle %0d", cycle);
        errors++;
      end else begin
        logic [658:0] data;
        logic [511:0] node;
        logic         last;
        logic         check;
        data  = expected_data.pop_front();
        node  = expected_node.pop_front();
        last  = expected_last.pop_front();
        check = expected_check.pop_front();
        if (received == 0) begin
          first_out_cycle = cycle;
        end
        if (out_data != node || out_last != last) begin
          if (errors < 10) begin
            $display("ERROR node %0d at cycle %0d: level %0d mass %0d", received, cycle, data[636:632], data[25:0]);
            for (int f = 0; f < 10; f++) begin
              if (out_data[32*f +: 32] != node[32*f +: 32]) begin
                $display("  word %0d: got %08h expected %08h", f, out_data[32*f +: 32], node[32*f +: 32]);
              end
            end
            if (out_data[511:320] != node[511:320] || out_last != last) begin
              $display("  fields: got %h/%0d expected %h/%0d", out_data[511:320], out_last, node[511:320], last);
            end
          end
          errors++;
        end
        if (check) begin
          bound_checked++;
          if (bound_failures(data, out_data, bound_bias) != 0) begin
            if (bound_errors < 10) begin
              $display("ERROR node %0d outside the error bound: level %0d mass %0d", received, data[636:632], data[25:0]);
            end
            bound_errors++;
          end
        end
      end
      received++;
    end
  end

  // drive on the falling edge
  always @(negedge clk) begin
    if (rst_n && offered.size() > 0 && $urandom_range(99, 0) < in_rate) begin
      in_valid <= 1'b1;
      in_data  <= offered[0];
      in_last  <= offered_last[0];
    end else begin
      in_valid <= 1'b0;
      in_data  <= 659'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                        $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                        $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
      in_last  <= 1'($urandom);
    end
    out_ready <= ($urandom_range(99, 0) < out_rate);
  end

  task automatic drain();
    int idle;
    idle = 0;
    while ((offered.size() > 0 || expected_node.size() > 0) && idle < 200000) begin
      @(posedge clk);
      idle++;
    end
    if (idle >= 200000) begin
      $display("ERROR drain timed out with %0d offered and %0d expected", offered.size(), expected_node.size());
      errors++;
    end
  endtask

  //--------------------------------------------------------------------------
  // Sequence
  //--------------------------------------------------------------------------
  initial begin
    int stream_start;
    int stream_cycles;
    int received_before;
    int seed;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("corrupt=%d", corrupt_at)) begin
      corrupt_at = -1;
    end
    if (!$value$plusargs("bias=%d", bound_bias)) begin
      bound_bias = 0;
    end

    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // directed cases
    in_rate  = 100;
    out_rate = 100;
    offer(example_record(), 1'b1);
    for (int n = 0; n < 64; n++) begin
      offer(random_record(1), 1'b1);
    end
    for (int level = 0; level <= 21; level++) begin
      offer(particle_record(level, 2, 0), 1'b1);
      offer(particle_record(level, 1, 0), 1'b1);
    end
    offer(particle_record(0, 1024, 1), 1'b1);
    offer(particle_record(5, 1024, 0), 1'b1);
    offer(particle_record(21, 1024, 1), 1'b1);
    drain();
    if (expected_node.size() == 0 && errors == 0) begin
      $display("directed cases passed (%0d nodes)", received);
    end

    // random records with random stalls on both sides
    in_rate  = 70;
    out_rate = 70;
    for (int n = 0; n < RANDOM_NODES; n++) begin
      if (n % 4000 == 2000) begin
        out_rate = 5;
      end else if (n % 4000 == 0) begin
        out_rate = 70;
      end
      offer(random_record(0), 1'b1);
      while (offered.size() > 64) begin
        @(posedge clk);
      end
    end
    drain();
    $display("random records done: %0d nodes, %0d stall cycles seen", received, stalls_seen);

    // rational check on particle sets
    in_rate  = 90;
    out_rate = 80;
    for (int n = 0; n < PARTICLE_NODES; n++) begin
      offer(particle_record(random_level(), $urandom_range(12, 1), 0), 1'b1);
      while (offered.size() > 64) begin
        @(posedge clk);
      end
    end
    drain();

    // full rate
    in_rate  = 100;
    out_rate = 100;
    for (int n = 0; n < STREAM_NODES; n++) begin
      offer(random_record(0), 1'b0);
    end
    @(posedge clk);
    received_before       = received;
    stream_start = cycle;
    streaming    = 1'b1;
    drain();
    streaming     = 1'b0;
    stream_cycles = cycle - stream_start;
    $display("full rate: %0d nodes in %0d cycles, %0d cycles with in_ready low", received - received_before, stream_cycles, in_gaps);
    if (in_gaps != 0 || stream_cycles > STREAM_NODES + MAX_LATENCY + 4) begin
      $display("ERROR full-rate stream did not run at one node a cycle");
      errors++;
    end

    // reset in mid-stream: nothing may come out afterwards
    in_rate  = 100;
    out_rate = 0;
    for (int n = 0; n < 40; n++) begin
      offer(random_record(0), 1'b0);
    end
    repeat (30) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    offered.delete();
    offered_last.delete();
    offered_check.delete();
    expected_data.delete();
    expected_node.delete();
    expected_last.delete();
    expected_check.delete();
    @(negedge clk);
    rst_n    = 1'b1;
    out_rate = 100;
    repeat (40) @(posedge clk);
    if (out_valid) begin
      $display("ERROR output valid after reset");
      errors++;
    end
    offer(example_record(), 1'b1);
    drain();

    $display("latency %0d cycles; %0d nodes compared, %0d checked against the bound", first_out_cycle - first_in_cycle, received, bound_checked);
    if (errors != 0 || bound_errors != 0) begin
      $fatal(1, "FAIL: %0d mismatches, %0d outside the bound", errors, bound_errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
