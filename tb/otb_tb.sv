// Self-checking top-level testbench
`timescale 1ns/1ps

module otb_tb;
  import otb_model_pkg::*;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_LEVEL = 12'h004;
  localparam logic [11:0] REG_BIST_CTRL = 12'h008;
  localparam logic [11:0] REG_BIST_STATUS = 12'h00C;
  localparam logic [11:0] REG_FAIL0 = 12'h010;
  localparam logic [11:0] REG_FAIL1 = 12'h014;
  localparam logic [11:0] REG_FAIL2 = 12'h018;
  localparam logic [11:0] REG_ERROR = 12'h01C;
  localparam logic [11:0] REG_BUCKETS_IN = 12'h020;
  localparam logic [11:0] REG_BUCKETS_OUT = 12'h024;
  localparam realtime APB_DRIVE_DELAY = 1ns;
  localparam logic [31:0] ID_VALUE = 32'h4F54_4201;

  // Allowances read from the specification's "a few cycles"
  localparam real PCLK_NS = 10.0;
  localparam int CORE_RESET_GRACE = 14;
  localparam int CORE_RESET_RISE = 14;
  localparam int PREADY_LOW_AFTER = 8;
  localparam int PREADY_HIGH_AFTER = 8;
  localparam int WATCHDOG_CYCLES = 30000;

  // Run options
  string test_name = "workload";
  int seed = 1;
  int max_errors = 1;
  longint max_cycles = 400000;
  real period_ns = 0.7407;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // North port
  logic in_valid = 1'b0;
  logic in_ready;
  logic [127:0] in_data = '0;
  logic in_last = 1'b0;

  // South ports
  logic out_node_valid;
  logic out_node_ready = 1'b0;
  logic [511:0] out_node_data;
  logic out_node_last;
  logic out_part_valid;
  logic out_part_ready = 1'b0;
  logic [127:0] out_part_data;
  logic out_part_last;

  // APB
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // Test ports, functional use
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  // The top's constraints cut the scan paths outside shift, which holds only
  // while scan_en and test_mode stay low.
  a_functional_mode: assert property (@(posedge clk) !scan_en && !test_mode);

  // With OTB_SLICES defined, the bench and the block take that many slices.
  // Without it the block keeps its default parameters, as sign-off requires.
`ifdef OTB_SLICES
  otb_top #(.SLICES(`OTB_SLICES)) dut (
`else
  otb_top dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_last(in_last),
    .out_node_valid(out_node_valid),
    .out_node_ready(out_node_ready),
    .out_node_data(out_node_data),
    .out_node_last(out_node_last),
    .out_part_valid(out_part_valid),
    .out_part_ready(out_part_ready),
    .out_part_data(out_part_data),
    .out_part_last(out_part_last),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Random numbers (own generator, so a seed repeats on every simulator)

  // The sinks draw from a stream of their own, so that their draws, made in
  // the same time steps as the test's, cannot change the stimulus.
  logic [63:0] rng_state = 64'h9e37_79b9_7f4a_7c15;
  logic [63:0] sink_rng_state = 64'h5851_f42d_4c95_7f2d;

  function automatic logic [63:0] step_random(inout logic [63:0] state);
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return state * 64'h2545_f491_4f6c_dd1d;
  endfunction

  function automatic logic [63:0] rand64();
    return step_random(rng_state);
  endfunction

  function automatic int sink_rand_below(input int range);
    logic [63:0] value;
    value = step_random(sink_rng_state) % 64'(range);
    return int'(value);
  endfunction

  function automatic int rand_below(input int range);
    logic [63:0] value;
    if (range <= 1)
      return 0;
    value = rand64() % 64'(range);
    return int'(value);
  endfunction

  function automatic int rand_between(input int low, input int high);
    return low + rand_below(high - low + 1);
  endfunction

  function automatic bit chance(input int percent);
    return rand_below(100) < percent;
  endfunction

  // Errors

  int errors = 0;
  longint cycle = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL");
      $error("%s", message);
      $finish;
    end
  endfunction

  // Clocks

  initial begin
    real edge_time;
    void'($value$plusargs("period_ns=%f", period_ns));
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + period_ns / 2.0;
      #(edge_time - $realtime);
      clk = ~clk;
    end
  end

  // APB clock with an odd phase against clk
  initial begin
    #3.217;
    forever begin
      pclk = 1'b1;
      #(PCLK_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_NS / 2.0);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Expected buckets

  class node_list_c;
    int level;
    node_t nodes[$];
  endclass

  class bucket_c;
    int number;
    int label;
    longint first_accept;
    longint last_accept;
    longint part_first_out = -1;
    longint part_done = -1;
    longint node_done = -1;
    int slice = -1;
    bit check_bounds;
    record_t records[$];
    record_t particles[$];
    node_list_c lists[$];
    bit viable[$];
    int part_index = 0;
    int node_index = 0;
  endclass

  typedef struct {
    int number;
    int label;
    int size;
    longint first_accept;
    longint last_accept;
    longint part_first_out;
    longint part_done;
    longint done;
  } finished_t;

  bucket_c open_bucket = null;
  bucket_c part_queue[$];
  bucket_c node_queue[$];
  finished_t finished[$];

  int buckets_closed = 0;
  int ambiguous_buckets = 0;
  int buckets_in_count = 0;
  int buckets_out_count = 0;

  // Counter history, for reads that may return a value up to 4 pclk old
  realtime in_count_time[$];
  int in_count_value[$];
  realtime out_count_time[$];
  int out_count_value[$];

  function automatic void note_counts();
    in_count_time.push_back($realtime);
    in_count_value.push_back(buckets_in_count);
    out_count_time.push_back($realtime);
    out_count_value.push_back(buckets_out_count);
  endfunction
  longint records_accepted = 0;
  longint nodes_checked = 0;
  longint particles_checked = 0;
  int bucket_label = 0;
  bit bounds_check = 1'b0;
  bit overflow_seen = 1'b0;

  // Dispatch model. A bucket goes to the highest-numbered idle slice below the
  // one used last, or to the highest-numbered idle slice when none below is
  // idle, and the first bucket after a core reset to slice 7. The bench names
  // the slice only when the next slice down (slice 7 after slice 0) is empty,
  // that is, every bucket given to it has left both ports. From the first
  // bucket it cannot place, it names none until the next core reset.
`ifdef OTB_SLICES
  localparam int SLICES = `OTB_SLICES;
`else
  localparam int SLICES = 8;
`endif

  // Rate limits (interface specification, Ordering and flow control): 995
  // records per 1,000 cycles for eight slices, in proportion to SLICES with
  // fewer. rate_short compares exactly; rate_limit_text prints the limit.
  localparam int RATE_PPKC_8 = 995;

  function automatic bit rate_short(input longint records, input longint cycles);
    return records * 1000 * 8 < longint'(RATE_PPKC_8) * SLICES * cycles;
  endfunction

  function automatic string rate_limit_text();
    return $sformatf("%0d.%0d", RATE_PPKC_8 * SLICES / 8, RATE_PPKC_8 * SLICES * 10 / 8 % 10);
  endfunction

  bucket_c slice_holder[SLICES];
  int last_slice = 0;
  bit slices_known = 1'b1;

  function automatic int slice_below(input int slice);
    return (slice + SLICES - 1) % SLICES;
  endfunction

  function automatic void reset_dispatch();
    foreach (slice_holder[s])
      slice_holder[s] = null;
    last_slice = 0;
    slices_known = 1;
  endfunction

  function automatic void dispatch(input bucket_c bucket);
    int next;
    bucket_c holder;
    next = slice_below(last_slice);
    holder = slice_holder[next];
    if (slices_known && (holder == null || (holder.part_done >= 0 && holder.node_done >= 0))) begin
      bucket.slice = next;
      slice_holder[next] = bucket;
      last_slice = next;
    end else
      slices_known = 0;
  endfunction

  localparam int LABEL_WORKLOAD = 1;
  localparam int LABEL_CONFLICT = 2;
  localparam int LABEL_EXAMPLE = 3;
  localparam int LABEL_RATE = 4;

  // Level in force for a bucket start: the settled value plus any value whose
  // transfer window covers the start

  typedef struct {
    realtime begin_time;
    realtime end_time;
    int value;
  } level_event_t;

  level_event_t level_events[$];
  int level_register = 0;
  realtime level_transfer_end = 0.0;

  localparam realtime OPEN_END = 1.0e15;

  function automatic int add_level_event(input realtime begin_time, input realtime end_time, input int value);
    level_event_t entry;
    entry.begin_time = begin_time;
    entry.end_time = end_time;
    entry.value = value;
    level_events.push_back(entry);
    if (end_time > level_transfer_end && end_time < OPEN_END)
      level_transfer_end = end_time;
    return level_events.size() - 1;
  endfunction

  // A reset opens its window when it falls and closes it after it rises
  function automatic void close_level_event(input int index, input realtime end_time, input int value);
    level_events[index].end_time = end_time;
    level_events[index].value = value;
    if (end_time > level_transfer_end)
      level_transfer_end = end_time;
  endfunction

  function automatic void level_candidates(input realtime at, output int levels[$]);
    int settled;
    realtime settled_end;
    settled = 0;
    settled_end = -1.0;
    foreach (level_events[i])
      if (level_events[i].end_time < at && level_events[i].end_time >= settled_end) begin
        settled = level_events[i].value;
        settled_end = level_events[i].end_time;
      end
    levels.delete();
    levels.push_back(settled);
    foreach (level_events[i])
      if (level_events[i].begin_time <= at && at <= level_events[i].end_time) begin
        bit known;
        known = 0;
        foreach (levels[j])
          if (levels[j] == level_events[i].value)
            known = 1;
        if (!known)
          levels.push_back(level_events[i].value);
      end
  endfunction

  // North port source

  typedef struct packed {
    logic [127:0] data;
    logic last;
    logic first;
    logic bounds;
    logic [7:0] label;
    logic [31:0] gap;
  } item_t;

  item_t source[$];
  bit source_hold = 1'b0;
  bit reset_pending = 1'b0;
  bit startup = 1'b1;
  bit core_in_reset = 1'b1;
  longint progress_in = 0;
  longint last_accept_cycle = 0;
  longint progress_part = 0;
  longint progress_node = 0;
  bit watch_pause = 1'b0;

  function automatic void close_bucket();
    bucket_c bucket;
    bucket = open_bucket;
    open_bucket = null;
    bucket.last_accept = cycle;
    model_bucket(bucket.records, bucket.lists[0].level, bucket.particles, bucket.lists[0].nodes);
    for (int i = 1; i < bucket.lists.size(); i++) begin
      record_t unused[$];
      model_bucket(bucket.records, bucket.lists[i].level, unused, bucket.lists[i].nodes);
    end
    foreach (bucket.lists[i])
      bucket.viable.push_back(1'b1);
    if (bucket.lists.size() > 1)
      ambiguous_buckets++;

    if (bucket.check_bounds) begin
      record_t sorted[$];
      cell_t cells[$];
      string fault;
      sort_records(bucket.records, sorted);
      foreach (bucket.lists[i]) begin
        build_cells(sorted, bucket.lists[i].level, cells);
        foreach (cells[j]) begin
          fault = check_accuracy(sorted, cells[j], bucket.lists[i].nodes[j]);
          if (fault != "")
            fail($sformatf("bucket %0d, node %0d: model outside the specified accuracy: %s", bucket.number, j,
                           fault));
        end
      end
    end

    if (bucket.label == LABEL_EXAMPLE && (bucket.lists[0].nodes.size() != 1
                                          || bucket.lists[0].nodes[0][159:128] != 32'h4448_0000))
      fail("model: the specification's example does not give Qxx = 800");

    buckets_closed++;
    buckets_in_count++;
    in_count_time.push_back($realtime);
    in_count_value.push_back(buckets_in_count);
    part_queue.push_back(bucket);
    node_queue.push_back(bucket);
  endfunction

  function automatic void accept_record(input item_t item);
    record_t data;
    bit last;
    data = item.data;
    last = item.last;
    if (open_bucket == null) begin
      int levels[$];
      open_bucket = new;
      open_bucket.number = buckets_closed;
      open_bucket.label = int'(item.label);
      open_bucket.first_accept = cycle;
      open_bucket.check_bounds = item.bounds;
      dispatch(open_bucket);
      level_candidates($realtime, levels);
      foreach (levels[i]) begin
        node_list_c list;
        list = new;
        list.level = levels[i];
        open_bucket.lists.push_back(list);
      end
    end
    open_bucket.records.push_back(data);
    records_accepted++;
    if (!last && open_bucket.records.size() == BUCKET_MAX)
      overflow_seen = 1;
    if (last || open_bucket.records.size() == BUCKET_MAX)
      close_bucket();
  endfunction

  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      if (core_in_reset)
        fail("a record was accepted during a core reset");
      if (source.size() == 0 || source[0].data != in_data || source[0].last != in_last)
        fail("testbench source out of step with the offered record");
      else
        accept_record(source.pop_front());
      progress_in = cycle;
      last_accept_cycle = cycle;
    end
    if (open_bucket != null && !in_ready && !reset_pending && !core_in_reset && rst_n)
      fail($sformatf("in_ready low within bucket %0d after %0d of its records", open_bucket.number,
                     open_bucket.records.size()));

    if (source_hold || source.size() == 0)
      in_valid <= 1'b0;
    else if (source[0].gap != 0) begin
      source[0].gap = source[0].gap - 1;
      in_valid <= 1'b0;
    end else begin
      in_valid <= 1'b1;
      in_data <= source[0].data;
      in_last <= source[0].last;
    end
  end

  // South port sinks

  typedef enum int {SINK_READY, SINK_STALL, SINK_RANDOM} sink_mode_t;

  sink_mode_t part_mode = SINK_READY;
  sink_mode_t node_mode = SINK_READY;
  int part_ready_pct = 100;
  int node_ready_pct = 100;
  int long_stall_permille = 0;
  int part_stall_left = 0;
  int node_stall_left = 0;

  function automatic bit next_ready(input sink_mode_t mode, input int percent, inout int stall_left);
    if (mode == SINK_READY)
      return 1'b1;
    if (mode == SINK_STALL)
      return 1'b0;
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if (sink_rand_below(1000) < long_stall_permille) begin
      stall_left = 100 + sink_rand_below(1901);
      return 1'b0;
    end
    return sink_rand_below(100) < percent;
  endfunction

  localparam int NODE_FIELDS = 16;
  localparam string NODE_NAME[NODE_FIELDS] = '{"mass", "centre x", "centre y", "centre z", "Qxx", "Qyy", "Qzz",
                                               "Qxy", "Qxz", "Qyz", "cell key", "level", "leaf", "first index",
                                               "count", "bits 511:410"};
  localparam int NODE_LOW[NODE_FIELDS] = '{0, 32, 64, 96, 128, 160, 192, 224, 256, 288, 320, 383, 388, 389, 399,
                                           410};
  localparam int NODE_WIDTH[NODE_FIELDS] = '{32, 32, 32, 32, 32, 32, 32, 32, 32, 32, 63, 5, 1, 10, 11, 102};
  localparam int PART_FIELDS = 7;
  localparam string PART_NAME[PART_FIELDS] = '{"x", "y", "z", "mass", "ID", "tag", "bit 127"};
  localparam int PART_LOW[PART_FIELDS] = '{0, 21, 42, 63, 79, 111, 127};
  localparam int PART_WIDTH[PART_FIELDS] = '{21, 21, 21, 16, 32, 16, 1};

  function automatic logic [127:0] field(input logic [511:0] data, input int low, input int width);
    logic [511:0] mask;
    mask = (512'd1 << width) - 512'd1;
    return 128'((data >> low) & mask);
  endfunction

  function automatic string field_diff(input logic [511:0] got, input logic [511:0] expected, input bit is_node);
    string text;
    int count;
    text = "";
    count = is_node ? NODE_FIELDS : PART_FIELDS;
    for (int i = 0; i < count; i++) begin
      int low;
      int width;
      low = is_node ? NODE_LOW[i] : PART_LOW[i];
      width = is_node ? NODE_WIDTH[i] : PART_WIDTH[i];
      if (field(got, low, width) != field(expected, low, width))
        text = {text, $sformatf("\n    %s: expected %0h, got %0h", is_node ? NODE_NAME[i] : PART_NAME[i],
                                field(expected, low, width), field(got, low, width))};
    end
    return text;
  endfunction

  function automatic void bucket_done(input bucket_c bucket);
    finished_t entry;
    if (bucket.part_done < 0 || bucket.node_done < 0)
      return;
    entry.number = bucket.number;
    entry.label = bucket.label;
    entry.size = bucket.records.size();
    entry.first_accept = bucket.first_accept;
    entry.last_accept = bucket.last_accept;
    entry.part_first_out = bucket.part_first_out;
    entry.part_done = bucket.part_done;
    entry.done = (bucket.part_done > bucket.node_done) ? bucket.part_done : bucket.node_done;
    finished.push_back(entry);
    buckets_out_count++;
    out_count_time.push_back($realtime);
    out_count_value.push_back(buckets_out_count);
  endfunction

  // Handover between buckets. A check counts only when the next bucket
  // already waits in its slice: both slices known, at most 64 records, its
  // last record accepted 2,000 cycles or more before the last record of the
  // bucket ahead left the port, and on the node port a first node that is a
  // leaf of its first particle alone. The wrap from slice 0 to slice 7 is
  // the one handover that goes downstream on the chain, so it has its own
  // bound.
  localparam int HANDOVER_IDLE_MAX = 1;
  localparam int HANDOVER_WRAP_IDLE_MAX = 3;
  localparam int HANDOVER_RECORDS_MAX = 64;
  localparam int HANDOVER_SORTED_AFTER = 2000;

  bit handover_check = 1'b0;
  bucket_c last_part_bucket = null;
  bucket_c last_node_bucket = null;
  int handover_count[2][SLICES];
  int handover_worst[2][SLICES];

  function automatic int handover_limit(input int from_slice);
    return (from_slice == 0) ? HANDOVER_WRAP_IDLE_MAX : HANDOVER_IDLE_MAX;
  endfunction

  function automatic bit first_node_alone(input bucket_c bucket);
    node_t first;
    if (bucket.lists.size() != 1 || bucket.lists[0].nodes.size() == 0)
      return 0;
    first = bucket.lists[0].nodes[0];
    return first[388] && first[409:399] == 11'd1 && first[398:389] == 10'd0;
  endfunction

  function automatic void note_handover(input bit node_port, input bucket_c next);
    bucket_c previous;
    longint previous_end;
    int idle;
    string name;
    previous = node_port ? last_node_bucket : last_part_bucket;
    if (!handover_check || previous == null || previous.number + 1 != next.number)
      return;
    if (previous.slice < 0 || next.slice < 0 || part_mode != SINK_READY || node_mode != SINK_READY)
      return;
    previous_end = node_port ? previous.node_done : previous.part_done;
    if (next.records.size() > HANDOVER_RECORDS_MAX
        || next.last_accept + longint'(HANDOVER_SORTED_AFTER) > previous_end)
      return;
    if (node_port && !first_node_alone(next))
      return;

    idle = int'(cycle - previous_end - 1);
    if (node_port)
      name = "node";
    else
      name = "particle";
    $display("handover on the %s port, bucket %0d in slice %0d to bucket %0d in slice %0d: %0d idle cycles",
             name, previous.number, previous.slice, next.number, next.slice, idle);
    handover_count[node_port][previous.slice]++;
    if (idle > handover_worst[node_port][previous.slice])
      handover_worst[node_port][previous.slice] = idle;
  endfunction

  // Records of a failing bucket, so the case can be repeated on the model alone
  function automatic void show_bucket(input bucket_c bucket);
    if (bucket.records.size() > 16 && !$test$plusargs("show_buckets"))
      return;
    $display("bucket %0d in arrival order (x, y, z, mass):", bucket.number);
    foreach (bucket.records[i])
      $display("    %0d %0d %0d %0d", bucket.records[i][20:0], bucket.records[i][41:21], bucket.records[i][62:42],
               bucket.records[i][78:63]);
  endfunction

  function automatic void particle_out(input logic [127:0] data, input bit last);
    bucket_c bucket;
    record_t expected;
    bit expected_last;
    if (part_queue.size() == 0) begin
      fail($sformatf("particle record %h (last %b) with no bucket outstanding", data, last));
      return;
    end
    bucket = part_queue[0];
    expected = bucket.particles[bucket.part_index];
    expected_last = (bucket.part_index == bucket.particles.size() - 1);
    if (bucket.part_first_out < 0) begin
      bucket.part_first_out = cycle;
      note_handover(0, bucket);
    end
    if (data != expected || last != expected_last) begin
      show_bucket(bucket);
      fail($sformatf("particle port, bucket %0d (%0d records), record %0d: last expected %b, got %b%s",
                     bucket.number, bucket.records.size(), bucket.part_index, expected_last, last,
                     field_diff(512'(data), 512'(expected), 0)));
    end
    particles_checked++;
    bucket.part_index++;
    if (last || expected_last) begin
      bucket.part_done = cycle;
      last_part_bucket = bucket;
      void'(part_queue.pop_front());
      bucket_done(bucket);
    end
  endfunction

  function automatic void node_out(input logic [511:0] data, input bit last);
    bucket_c bucket;
    int index;
    int alive;
    int dropped;
    bit any_last;
    if (node_queue.size() == 0) begin
      fail($sformatf("node record with no bucket outstanding (last %b)%s", last, field_diff(data, '0, 1)));
      return;
    end
    bucket = node_queue[0];
    index = bucket.node_index;
    if (index == 0)
      note_handover(1, bucket);
    alive = 0;
    dropped = -1;
    any_last = 0;
    foreach (bucket.lists[i]) begin
      if (!bucket.viable[i])
        continue;
      if (index >= bucket.lists[i].nodes.size() || data != bucket.lists[i].nodes[index]
          || last != (index == bucket.lists[i].nodes.size() - 1)) begin
        bucket.viable[i] = 0;
        if (dropped < 0)
          dropped = i;
      end else begin
        alive++;
        if (last)
          any_last = 1;
      end
    end
    if (alive == 0) begin
      node_list_c list;
      list = bucket.lists[(dropped < 0) ? 0 : dropped];
      show_bucket(bucket);
      if (index >= list.nodes.size())
        fail($sformatf("node port, bucket %0d at level %0d: record %0d beyond the expected %0d nodes",
                       bucket.number, list.level, index, list.nodes.size()));
      else
        fail($sformatf("node port, bucket %0d (%0d records, level %0d of %0d candidates), node %0d of %0d (%0s at level %0d, particles %0d to %0d): last expected %b, got %b%s",
                       bucket.number, bucket.records.size(), list.level, bucket.lists.size(), index,
                       list.nodes.size(), list.nodes[index][388] ? "leaf" : "internal", list.nodes[index][387:383],
                       list.nodes[index][398:389], list.nodes[index][398:389] + list.nodes[index][409:399] - 1,
                       index == list.nodes.size() - 1, last, field_diff(data, list.nodes[index], 1)));
    end
    nodes_checked++;
    bucket.node_index++;
    if (last || any_last) begin
      bucket.node_done = cycle;
      last_node_bucket = bucket;
      void'(node_queue.pop_front());
      bucket_done(bucket);
    end
  endfunction

  bit part_held = 1'b0;
  logic [127:0] part_held_data;
  logic part_held_last;
  bit node_held = 1'b0;
  logic [511:0] node_held_data;
  logic node_held_last;
  longint last_reset_low = -1000;

  // Outputs mean nothing until the first reset has acted, because a netlist
  // starts from arbitrary flop values
  always @(posedge clk) begin
    bit exempt;
    if (!rst_n)
      last_reset_low = cycle;
    exempt = startup || reset_pending || core_in_reset || !rst_n || (cycle - last_reset_low < 16);

    if (part_held && !exempt && (!out_part_valid || out_part_data != part_held_data
                                 || out_part_last != part_held_last))
      fail("particle record withdrawn or changed while the sink was stalled");
    if (out_part_valid && out_part_ready && !startup) begin
      particle_out(out_part_data, out_part_last);
      progress_part = cycle;
    end
    part_held = out_part_valid && !out_part_ready;
    part_held_data = out_part_data;
    part_held_last = out_part_last;

    if (node_held && !exempt && (!out_node_valid || out_node_data != node_held_data
                                 || out_node_last != node_held_last))
      fail("node record withdrawn or changed while the sink was stalled");
    if (out_node_valid && out_node_ready && !startup) begin
      node_out(out_node_data, out_node_last);
      progress_node = cycle;
    end
    node_held = out_node_valid && !out_node_ready;
    node_held_data = out_node_data;
    node_held_last = out_node_last;

    if (core_in_reset && !startup && rst_n == 1'b0 && (out_part_valid || out_node_valid))
      fail("a south port is valid during a core reset");

    if (startup) begin
      out_part_ready <= 1'b0;
      out_node_ready <= 1'b0;
    end else begin
      out_part_ready <= next_ready(part_mode, part_ready_pct, part_stall_left);
      out_node_ready <= next_ready(node_mode, node_ready_pct, node_stall_left);
    end
  end

  // Watchdog

  always @(posedge clk) begin
    longint progress;
    progress = progress_in;
    if (progress_part > progress)
      progress = progress_part;
    if (progress_node > progress)
      progress = progress_node;
    if (!watch_pause && !core_in_reset && cycle - progress > longint'(WATCHDOG_CYCLES)
        && (part_queue.size() != 0 || node_queue.size() != 0 || (source.size() != 0 && !source_hold))) begin
      max_errors = errors + 1;
      fail($sformatf("watchdog: no transfer for %0d cycles; %0d buckets owe particles (next record %0d), %0d owe nodes (next node %0d), %0d records queued",
                     WATCHDOG_CYCLES, part_queue.size(), (part_queue.size() != 0) ? part_queue[0].part_index : 0,
                     node_queue.size(), (node_queue.size() != 0) ? node_queue[0].node_index : 0, source.size()));
    end
    if (cycle > max_cycles) begin
      max_errors = errors + 1;
      fail($sformatf("run exceeded %0d cycles", max_cycles));
    end
  end

  // APB master and its checks

  int presetn_low_edges = 0;
  int presetn_high_edges = 0;
  realtime apb_done_time;

  always @(posedge pclk) begin
    if (!presetn) begin
      presetn_low_edges++;
      presetn_high_edges = 0;
    end else begin
      presetn_high_edges++;
      presetn_low_edges = 0;
    end
    if (presetn_low_edges > PREADY_LOW_AFTER && apb_pready)
      fail("apb_pready high during an APB reset");
    if (presetn_high_edges > PREADY_HIGH_AFTER && !apb_pready)
      fail("apb_pready low outside an APB reset");
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, input bit back_to_back);
    if (!back_to_back)
      @(posedge pclk);
    // The APB domain clock passes a clock mux in the DUT, so its edge comes
    // after pclk's: inputs change a little after the edge, as a real master's do.
    #(APB_DRIVE_DELAY);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    if (write)
      apb_pwdata <= data;
    else
      apb_pwdata <= 32'(rand64());
    @(posedge pclk);
    #(APB_DRIVE_DELAY);
    apb_penable <= 1'b1;
    @(posedge pclk);
    while (!apb_pready)
      @(posedge pclk);
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_done_time = $realtime;
    #(APB_DRIVE_DELAY);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error,
                          input bit back_to_back = 0);
    apb_access(0, address, '0, data, error, back_to_back);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error,
                           input bit back_to_back = 0);
    logic [31:0] unused;
    apb_access(1, address, data, unused, error, back_to_back);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input bit expected_error,
                             input string what);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (data !== expected || error !== expected_error)
      fail($sformatf("%s: read of 0x%03h gave %h with pslverr %b, expected %h with pslverr %b", what, address,
                     data, error, expected, expected_error));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input bit expected_error,
                              input string what);
    bit error;
    apb_write(address, data, error);
    if (error !== expected_error)
      fail($sformatf("%s: write of %h to 0x%03h gave pslverr %b, expected %b", what, data, address, error,
                     expected_error));
  endtask

  // Writes BUCKET_LEVEL and records the window in which the copy changes. The
  // window opens before the setup phase, because a bucket can start while the
  // access is still under way.
  task automatic write_level(input int value);
    bit error;
    int index;
    realtime previous_end;
    previous_end = level_transfer_end;
    index = add_level_event($realtime, OPEN_END, value);
    apb_write(REG_LEVEL, 32'(value), error);
    if (error !== (value > 20))
      fail($sformatf("write of %0d to BUCKET_LEVEL gave pslverr %b", value, error));
    if (value <= 20) begin
      realtime start;
      start = (apb_done_time > previous_end) ? apb_done_time : previous_end;
      close_level_event(index, start + 4 * PCLK_NS + 8 * period_ns, value);
      level_register = value;
    end else
      close_level_event(index, $realtime, level_register);
  endtask

  task automatic wait_level_settled();
    while ($realtime <= level_transfer_end)
      @(posedge clk);
    @(posedge clk);
  endtask

  task automatic set_level(input int value);
    write_level(value);
    wait_level_settled();
  endtask

  // Stimulus

  int next_id = 0;

  function automatic record_t make_record(input int x, input int y, input int z, input int mass);
    record_t record;
    record = '0;
    record[20:0] = 21'(x);
    record[41:21] = 21'(y);
    record[62:42] = 21'(z);
    record[78:63] = 16'(mass);
    // An odd multiplier keeps the IDs distinct and reaches every bit of the field.
    record[110:79] = 32'(next_id) * 32'h9E37_79B1;
    record[126:111] = 16'(rand64());
    record[127] = 1'(rand64());
    next_id++;
    return record;
  endfunction

  function automatic int cell_origin(input int level);
    return rand_below(1 << 21) & ~((1 << (21 - level)) - 1);
  endfunction

  function automatic int random_mass();
    case (rand_below(8))
      0: return 0;
      1: return 65535;
      default: return rand_below(65536);
    endcase
  endfunction

  // Uniform positions in one random cell at the given level
  function automatic void uniform_bucket(input int count, input int level, output record_t records[$]);
    int origin[3];
    for (int a = 0; a < 3; a++)
      origin[a] = cell_origin(level);
    records.delete();
    for (int i = 0; i < count; i++) begin
      int p[3];
      for (int a = 0; a < 3; a++)
        p[a] = origin[a] + rand_below(1 << (21 - level));
      records.push_back(make_record(p[0], p[1], p[2], random_mass()));
    end
  endfunction

  // Tight clusters placed anywhere in one cell, often near its faces
  function automatic void clustered_bucket(input int count, input int level, input int clusters, input int spread,
                                           output record_t records[$]);
    int origin[3];
    int centres[$];
    int size;
    size = 1 << (21 - level);
    for (int a = 0; a < 3; a++)
      origin[a] = cell_origin(level);
    for (int c = 0; c < clusters * 3; c++)
      if (chance(50))
        centres.push_back(rand_below(size));
      else if (chance(50))
        centres.push_back(rand_below(spread + 1));
      else
        centres.push_back(size - 1 - rand_below(spread + 1));
    records.delete();
    for (int i = 0; i < count; i++) begin
      int c;
      int p[3];
      c = rand_below(clusters);
      for (int a = 0; a < 3; a++) begin
        p[a] = centres[3*c + a] + rand_between(-spread, spread);
        if (p[a] < 0)
          p[a] = 0;
        if (p[a] >= size)
          p[a] = size - 1;
      end
      records.push_back(make_record(origin[0] + p[0], origin[1] + p[1], origin[2] + p[2], random_mass()));
    end
  endfunction

  // Queues a bucket at the north port; the last record carries in_last
  // unless told otherwise. gap_percent is the chance of an idle gap before a
  // record.
  task automatic send(input record_t records[$], input bit with_last = 1, input int gap_percent = 0,
                      input int gap_max = 0);
    foreach (records[i]) begin
      item_t item;
      item.data = records[i];
      item.last = with_last && (i == records.size() - 1);
      item.first = (i == 0);
      item.bounds = bounds_check;
      item.label = 8'(bucket_label);
      item.gap = 32'd0;
      if (gap_percent > 0 && chance(gap_percent))
        item.gap = 32'(rand_between(1, gap_max));
      source.push_back(item);
    end
  endtask

  task automatic send_uniform(input int count, input int level, input int gap_percent = 0, input int gap_max = 0);
    record_t records[$];
    uniform_bucket(count, level, records);
    send(records, 1, gap_percent, gap_max);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_source_empty();
    while (source.size() != 0)
      @(posedge clk);
  endtask

  task automatic wait_drained();
    while (source.size() != 0 || open_bucket != null || part_queue.size() != 0 || node_queue.size() != 0)
      @(posedge clk);
  endtask

  // Resets

  realtime core_reset_fall;
  longint core_rise_cycle;

  function automatic int core_reset_cycles();
    int count;
    count = 64;
    while (count * period_ns < 6 * PCLK_NS)
      count++;
    return count;
  endfunction

  // Drops what the block loses in a core reset: every outstanding bucket, the
  // open one, and the rest of the bucket being offered.
  function automatic void flush_core();
    part_queue.delete();
    node_queue.delete();
    open_bucket = null;
    while (source.size() != 0 && !source[0].first)
      void'(source.pop_front());
    buckets_in_count = 0;
    buckets_out_count = 0;
    note_counts();
    reset_dispatch();
    last_part_bucket = null;
    last_node_bucket = null;
  endfunction

  int core_event_zero;
  int core_event_value;
  int apb_event;

  task automatic assert_core_reset(input bit random_phase = 1);
    if (random_phase)
      #(rand_below(1000) * period_ns / 1000.0);
    rst_n = 1'b0;
    core_reset_fall = $realtime;
    core_event_zero = add_level_event($realtime, OPEN_END, 0);
    core_event_value = add_level_event($realtime, OPEN_END, level_register);
    reset_pending = 1;
    source_hold = 1;
    wait_cycles(CORE_RESET_GRACE);
    flush_core();
    if (source.size() == 0)
      send_uniform(rand_between(1, 64), level_register);
    reset_pending = 0;
    core_in_reset = 1;
    source_hold = 0;
  endtask

  task automatic release_core_reset();
    #(rand_below(1000) * period_ns / 1000.0);
    rst_n = 1'b1;
    core_rise_cycle = cycle;
    core_in_reset = 0;
    close_level_event(core_event_zero, $realtime + 24 * period_ns + 8 * PCLK_NS, 0);
    close_level_event(core_event_value, $realtime + 24 * period_ns + 8 * PCLK_NS, level_register);
  endtask

  // After a core reset the record offered from the first cycle must go in
  // once the synchronizer and the reset pipeline have passed: 2 + 8 cycles and
  // a few more
  task automatic expect_prompt_accept(input string what);
    longint accepted_before;
    longint latency;
    accepted_before = records_accepted;
    while (cycle - core_rise_cycle <= 400 && records_accepted == accepted_before)
      @(posedge clk);
    latency = last_accept_cycle + 1 - core_rise_cycle;
    if (records_accepted == accepted_before)
      fail($sformatf("%s: no record accepted in the 400 cycles after the core reset", what));
    else begin
      $display("%s: first record accepted on rising edge %0d after the core reset", what, latency);
      if (latency > longint'(CORE_RESET_RISE))
        fail($sformatf("%s: first record accepted %0d cycles after the core reset ended (limit %0d)", what,
                       latency, CORE_RESET_RISE));
    end
  endtask

  task automatic core_reset_pulse(input string what, input bit random_phase = 1);
    assert_core_reset(random_phase);
    while ($realtime < core_reset_fall + core_reset_cycles() * period_ns)
      @(posedge clk);
    release_core_reset();
    expect_prompt_accept(what);
  endtask

  realtime apb_reset_fall;

  task automatic assert_apb_reset(input bit random_phase = 1);
    if (random_phase)
      #(rand_below(1000) * PCLK_NS / 1000.0);
    presetn = 1'b0;
    apb_reset_fall = $realtime;
    apb_event = add_level_event($realtime, OPEN_END, 0);
    level_register = 0;
    overflow_seen = 0;
  endtask

  task automatic release_apb_reset();
    #(rand_below(1000) * PCLK_NS / 1000.0);
    presetn = 1'b1;
    close_level_event(apb_event, $realtime + 12 * PCLK_NS + 16 * period_ns, 0);
  endtask

  // An APB reset of minimum length. An access started next is set up in the
  // first pclk cycle after presetn rises.
  task automatic apb_reset_alone();
    assert_apb_reset();
    while ($realtime < apb_reset_fall + 16 * PCLK_NS)
      @(posedge pclk);
    release_apb_reset();
  endtask

  // An APB reset of minimum length, then an access in its first cycle
  task automatic apb_reset_pulse();
    logic [31:0] data;
    bit error;
    apb_reset_alone();
    apb_read(REG_ID, data, error);
    if (data !== ID_VALUE || error !== 1'b0)
      fail($sformatf("first access after an APB reset read ID %h, pslverr %b", data, error));
  endtask

  // End of run: every bucket out, nothing extra, counters and registers as
  // expected
  task automatic finish_run();
    logic [31:0] data;
    bit error;
    wait_drained();
    wait_cycles(400);
    expect_read(REG_ID, ID_VALUE, 0, "ID at the end of the run");
    expect_read(REG_LEVEL, 32'(level_register), 0, "BUCKET_LEVEL at the end of the run");
    expect_read(REG_ERROR, 32'(overflow_seen), 0, "ERROR at the end of the run");
    apb_read(REG_BUCKETS_IN, data, error);
    if (data[15:0] != 16'(buckets_in_count) || error)
      fail($sformatf("BUCKETS_IN reads %0d, expected %0d", data[15:0], buckets_in_count));
    apb_read(REG_BUCKETS_OUT, data, error);
    if (data[15:0] != 16'(buckets_out_count) || error)
      fail($sformatf("BUCKETS_OUT reads %0d, expected %0d", data[15:0], buckets_out_count));
    if (model_faults != 0)
      fail($sformatf("%0d consistency faults inside the reference model", model_faults));
    $display("run %s, seed %0d: %0d buckets (%0d with two or more levels allowed), %0d records in, %0d particles and %0d nodes checked, %0d cycles",
             test_name, seed, buckets_closed, ambiguous_buckets, records_accepted, particles_checked, nodes_checked,
             cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  // Counter reads during traffic: the value must be one the counter held
  // between 6 pclk and 16 clk before the read completed and its completion
  bit polling = 1'b0;
  bit poller_running = 1'b0;

  function automatic int count_at(input bit outgoing, input realtime at);
    int value;
    value = 0;
    if (outgoing) begin
      foreach (out_count_time[i])
        if (out_count_time[i] <= at)
          value = out_count_value[i];
    end else begin
      foreach (in_count_time[i])
        if (in_count_time[i] <= at)
          value = in_count_value[i];
    end
    return value;
  endfunction

  task automatic poll_counters();
    poller_running = 1;
    while (polling) begin
      for (int outgoing = 0; outgoing < 2; outgoing++) begin
        logic [31:0] data;
        bit error;
        int low;
        int high;
        apb_read(outgoing ? REG_BUCKETS_OUT : REG_BUCKETS_IN, data, error);
        low = count_at(outgoing, apb_done_time - 6 * PCLK_NS - 16 * period_ns);
        high = count_at(outgoing, apb_done_time);
        if (error || data[31:16] != 0 || int'(data[15:0]) < low || int'(data[15:0]) > high) begin
          string name;
          if (outgoing)
            name = "BUCKETS_OUT";
          else
            name = "BUCKETS_IN";
          fail($sformatf("%s reads %0d during traffic, expected %0d to %0d", name, data, low, high));
        end
      end
      repeat (rand_below(6))
        @(posedge pclk);
    end
    poller_running = 0;
  endtask

  task automatic start_polling();
    polling = 1;
    fork
      poll_counters();
    join_none
  endtask

  task automatic stop_polling();
    polling = 0;
    while (poller_running)
      @(posedge pclk);
  endtask

  // Measurements

  function automatic longint max_bucket_cycles(input int label);
    longint most;
    most = 0;
    foreach (finished[i])
      if (finished[i].label == label && finished[i].done - finished[i].last_accept > most)
        most = finished[i].done - finished[i].last_accept;
    return most;
  endfunction

  // Tests

  task automatic test_workload();
    longint first_in;
    longint last_in;
    longint first_out;
    longint last_out;
    longint records;
    longint bucket_cycles;
    longint sustained;
    longint out_rate;
    int level;
    level = 3;
    void'($value$plusargs("level=%d", level));
    set_level(level);
    bucket_label = LABEL_WORKLOAD;
    for (int b = 0; b < 24; b++)
      send_uniform(BUCKET_MAX, level);
    start_polling();
    wait_drained();
    stop_polling();

    first_in = -1;
    first_out = -1;
    last_in = 0;
    last_out = 0;
    records = 0;
    foreach (finished[i]) begin
      if (first_in < 0 || finished[i].first_accept < first_in)
        first_in = finished[i].first_accept;
      if (first_out < 0 || finished[i].part_first_out < first_out)
        first_out = finished[i].part_first_out;
      if (finished[i].last_accept > last_in)
        last_in = finished[i].last_accept;
      if (finished[i].part_done > last_out)
        last_out = finished[i].part_done;
      records += longint'(finished[i].size);
    end
    if (finished.size() != 24)
      fail($sformatf("%0d buckets finished, expected 24", finished.size()));
    bucket_cycles = max_bucket_cycles(LABEL_WORKLOAD);
    sustained = records * 1000 / (last_in - first_in + 1);
    out_rate = records * 1000 / (last_out - first_out + 1);
    // where the particle port idles: within buckets and between them
    begin
      longint idle_in_bucket;
      longint idle_between;
      idle_in_bucket = 0;
      idle_between = 0;
      foreach (finished[i]) begin
        idle_in_bucket += finished[i].part_done - finished[i].part_first_out + 1 - longint'(finished[i].size);
        if (i > 0)
          idle_between += finished[i].part_first_out - finished[i-1].part_done - 1;
      end
      $display("particle port idle: %0d cycles within buckets, %0d between them", idle_in_bucket, idle_between);
    end
    // Every bucket moves dispatch down by at least one slice, counting on from
    // slice 0 to slice 7, so the window's handovers pass from slice 0 to
    // slice 7 at least once in every eight.
    $display("out_ppkc window: %0d handovers, at least %0d of them across the wrap from slice 0 to slice 7",
             finished.size() - 1, (finished.size() - 1) / SLICES);
    $display("FIGURE bucket_cycles %0d", bucket_cycles);
    $display("FIGURE sustained_ppkc %0d", sustained);
    $display("FIGURE out_ppkc %0d", out_rate);
    if (bucket_cycles > 8192)
      fail($sformatf("a bucket took %0d cycles from its last record in to its last record out (limit 8192)",
                     bucket_cycles));
    if (rate_short(records, last_in - first_in + 1))
      fail($sformatf("sustained input rate %0d records per 1000 cycles (limit %s)", sustained, rate_limit_text()));
    if (rate_short(records, last_out - first_out + 1))
      fail($sformatf("particle output rate %0d records per 1000 cycles (limit %s)", out_rate, rate_limit_text()));
  endtask

  // Every lane pair of the first sort pass aims at one bank: 64 digits in 32
  // pairs, each digit with a count that is a multiple of 4, and the two digits
  // of a pair always arriving together, so their start pointers and running
  // counts agree modulo 4. Variant 1 sends the pairs by occurrence, so long
  // runs of pairs also share one bank.
  function automatic void conflict_bucket(input int variant, input int level, output record_t records[$]);
    int digit_order[64];
    int counts[32];
    int pairs[$];
    int origin[3];
    for (int d = 0; d < 64; d++)
      digit_order[d] = d;
    for (int d = 63; d > 0; d--) begin
      int other;
      int swap;
      other = rand_below(d + 1);
      swap = digit_order[d];
      digit_order[d] = digit_order[other];
      digit_order[other] = swap;
    end
    for (int p = 0; p < 32; p++)
      counts[p] = 4;
    for (int extra = 0; extra < 96; extra++) begin
      int pick;
      pick = rand_below(32);
      counts[pick] += 4;
    end
    if (variant == 0) begin
      for (int p = 0; p < 32; p++)
        for (int k = 0; k < counts[p]; k++)
          pairs.push_back(p);
      for (int i = pairs.size() - 1; i > 0; i--) begin
        int other;
        int swap;
        other = rand_below(i + 1);
        swap = pairs[i];
        pairs[i] = pairs[other];
        pairs[other] = swap;
      end
    end else begin
      for (int k = 0; k < 512; k++)
        for (int p = 0; p < 32; p++)
          if (counts[p] > k)
            pairs.push_back(p);
    end

    for (int a = 0; a < 3; a++)
      origin[a] = cell_origin(level);
    records.delete();
    foreach (pairs[j])
      for (int lane = 0; lane < 2; lane++) begin
        int digit;
        int p[3];
        digit = digit_order[2 * pairs[j] + lane];
        for (int a = 0; a < 3; a++)
          p[a] = origin[a] + (rand_below(1 << (21 - level)) & ~3);
        p[0] |= ((digit >> 5) & 1) << 1 | ((digit >> 2) & 1);
        p[1] |= ((digit >> 4) & 1) << 1 | ((digit >> 1) & 1);
        p[2] |= ((digit >> 3) & 1) << 1 | (digit & 1);
        records.push_back(make_record(p[0], p[1], p[2], random_mass()));
      end
  endfunction

  // Counts lane pairs of the first pass that share a destination bank
  function automatic int same_bank_pairs(input record_t records[$]);
    int histogram[64];
    int pointer[64];
    int bank[];
    int total;
    int same;
    bank = new[records.size()];
    foreach (histogram[d])
      histogram[d] = 0;
    foreach (records[i])
      histogram[record_key(records[i])[5:0]]++;
    total = 0;
    foreach (pointer[d]) begin
      pointer[d] = total;
      total += histogram[d];
    end
    foreach (records[i]) begin
      int digit;
      digit = int'(record_key(records[i])[5:0]);
      bank[i] = pointer[digit] % 4;
      pointer[digit]++;
    end
    same = 0;
    for (int j = 0; 2 * j + 1 < records.size(); j++)
      if (bank[2*j] == bank[2*j+1])
        same++;
    return same;
  endfunction

  task automatic test_bank_conflict();
    longint worst;
    set_level(6);
    bucket_label = LABEL_CONFLICT;
    for (int b = 0; b < 4; b++) begin
      record_t records[$];
      conflict_bucket(b % 2, 6, records);
      if (same_bank_pairs(records) != BUCKET_MAX / 2)
        fail($sformatf("crafted bucket %0d has only %0d of 512 pairs in one bank", b, same_bank_pairs(records)));
      send(records);
    end
    wait_drained();
    worst = max_bucket_cycles(LABEL_CONFLICT);
    $display("FIGURE conflict_bucket_cycles %0d", worst);
    if (worst > 8192)
      fail($sformatf("a bank-conflict bucket took %0d cycles from its last record in to its last record out (limit 8192)",
                     worst));
  endtask

  // A stretch counts from the first record held on the stalled port, so that
  // no part of it is spent before the block has anything to send there
  task automatic stall_stretch(input bit particle_port, input int length);
    longint begin_cycle;
    longint other_before;
    while ((particle_port ? part_queue.size() : node_queue.size()) != 0
           && !(particle_port ? (out_part_valid && !out_part_ready) : (out_node_valid && !out_node_ready)))
      @(posedge clk);
    begin_cycle = cycle;
    wait_cycles(length);
    other_before = particle_port ? progress_node : progress_part;
    $display("%s port stalled for %0d cycles, the other port idle for the last %0d",
             particle_port ? "particle" : "node", cycle - begin_cycle,
             cycle - ((other_before > begin_cycle) ? other_before : begin_cycle));
  endtask

  task automatic test_node_stall();
    set_level(5);
    node_mode = SINK_STALL;
    watch_pause = 1;
    send_uniform(BUCKET_MAX, 5);
    send_uniform(300, 5);
    send_uniform(40, 5);
    send_uniform(700, 5);
    for (int stretch = 0; stretch < 4; stretch++) begin
      stall_stretch(0, rand_between(300, 600));
      node_mode = SINK_READY;
      wait_cycles(rand_between(20, 600));
      node_mode = SINK_STALL;
    end
    node_mode = SINK_READY;
    watch_pause = 0;
    wait_drained();

    // the other way round
    part_mode = SINK_STALL;
    watch_pause = 1;
    send_uniform(BUCKET_MAX, 5);
    send_uniform(200, 5);
    for (int stretch = 0; stretch < 2; stretch++) begin
      stall_stretch(1, rand_between(300, 600));
      part_mode = SINK_READY;
      wait_cycles(rand_between(20, 300));
      part_mode = SINK_STALL;
    end
    part_mode = SINK_READY;
    watch_pause = 0;
  endtask

  task automatic test_resets();
    logic [31:0] data;
    bit error;

    // core reset alone in mid-traffic
    set_level(4);
    for (int b = 0; b < 5; b++)
      send_uniform(rand_between(50, 300), 4);
    wait_cycles(rand_between(400, 900));
    fork
      core_reset_pulse("core reset alone");
      begin
        @(posedge rst_n);
        apb_read(REG_LEVEL, data, error, 1);
        if (data !== 32'd4 || error)
          fail($sformatf("first access after a core reset read BUCKET_LEVEL %h, pslverr %b", data, error));
      end
    join
    for (int b = 0; b < 3; b++)
      send_uniform(rand_between(50, 300), 4);
    wait_cycles(rand_between(400, 900));

    // APB reset alone in mid-traffic
    apb_reset_pulse();
    expect_read(REG_LEVEL, 0, 0, "BUCKET_LEVEL after an APB reset");
    for (int b = 0; b < 3; b++)
      send_uniform(rand_between(50, 300), 4);
    wait_cycles(rand_between(300, 700));

    // both at minimum length from a random start
    #(rand_below(10000) * 0.001);
    fork
      core_reset_pulse("both resets", 0);
      begin
        assert_apb_reset(0);
        while ($realtime < apb_reset_fall + 16 * PCLK_NS)
          @(posedge pclk);
        release_apb_reset();
      end
    join
    expect_read(REG_ID, ID_VALUE, 0, "ID after both resets");
    expect_read(REG_LEVEL, 0, 0, "BUCKET_LEVEL after both resets");
    expect_read(REG_BIST_STATUS, 0, 0, "BIST_STATUS after both resets");
    expect_read(REG_FAIL0, 0, 0, "BIST_FAIL0 after both resets");
    expect_read(REG_FAIL1, 0, 0, "BIST_FAIL1 after both resets");
    expect_read(REG_FAIL2, 0, 0, "BIST_FAIL2 after both resets");
    expect_read(REG_ERROR, 0, 0, "ERROR after both resets");
    wait_drained();
    expect_read(REG_BUCKETS_IN, 32'(buckets_in_count), 0, "BUCKETS_IN after both resets");
    expect_read(REG_BUCKETS_OUT, 32'(buckets_out_count), 0, "BUCKETS_OUT after both resets");

    // full traffic from the clean start
    set_level(6);
    send_uniform(BUCKET_MAX, 6);
    send_uniform(rand_between(1, 1024), 6);
  endtask

  // BIST

  task automatic bist_status(output logic [31:0] status, input bit back_to_back = 0);
    bit error;
    apb_read(REG_BIST_STATUS, status, error, back_to_back);
    if (error)
      fail("BIST_STATUS read gave pslverr");
  endtask

  // START; returns the write's completion time
  task automatic bist_start(input string what, output realtime start);
    bit error;
    apb_write(REG_BIST_CTRL, 32'd1, error);
    start = apb_done_time;
    if (error)
      fail($sformatf("%s: START gave pslverr", what));
  endtask

  task automatic expect_flags_zero(input string what);
    expect_read(REG_FAIL0, 0, 0, what);
    expect_read(REG_FAIL1, 0, 0, what);
    expect_read(REG_FAIL2, 0, 0, what);
  endtask

  // START, then status reads back to back; returns the write's completion
  // time and the cycles until done was read
  task automatic bist_run(input string what, output realtime start, output longint cycles,
                          input bit second_start = 0);
    logic [31:0] status;
    bit error;
    longint start_cycle;
    bist_start(what, start);
    start_cycle = cycle;
    for (int i = 0; i < 3; i++) begin
      bist_status(status, 1);
      if (status[1:0] !== 2'b10)
        fail($sformatf("%s: BIST_STATUS read %0d after START is %b, expected busy 1 and done 0", what, i,
                       status[2:0]));
    end
    expect_read(REG_FAIL0, 0, 0, {what, ": fail flags while busy"});
    expect_read(REG_FAIL2, 0, 0, {what, ": fail flags while busy"});
    if (second_start) begin
      apb_write(REG_BIST_CTRL, 32'd1, error);
      if (error)
        fail($sformatf("%s: START while busy gave pslverr", what));
    end
    status = 32'h2;
    while (status[0] !== 1'b1) begin
      bist_status(status, 1);
      if (status[0] !== 1'b1 && status[1] !== 1'b1)
        fail($sformatf("%s: BIST_STATUS %b, neither busy nor done", what, status[2:0]));
      if (cycle - start_cycle > 20000) begin
        fail($sformatf("%s: BIST not done after 20000 cycles", what));
        break;
      end
    end
    cycles = cycle - start_cycle;
    if (status[2:0] !== 3'b001)
      fail($sformatf("%s: BIST_STATUS at the end is %b, expected done only", what, status[2:0]));
    expect_flags_zero({what, ": fail flags"});
  endtask

  // No bucket may start from the request's arrival until the March elements
  // could have ended after the block emptied
  task automatic check_bist_gap(input string what, input realtime start, input realtime done);
    realtime empty_time;
    realtime window_start;
    empty_time = start;
    window_start = start + 3 * PCLK_NS;
    foreach (finished[i])
      if (finished[i].done * period_ns > empty_time && finished[i].first_accept * period_ns < window_start)
        empty_time = finished[i].done * period_ns;
    foreach (finished[i]) begin
      realtime began;
      began = finished[i].first_accept * period_ns;
      if (began > window_start && began < empty_time + 2600 * period_ns)
        fail($sformatf("%s: bucket %0d started %0.1f ns after START, inside the BIST run", what, finished[i].number,
                       began - start));
    end
    if (done < start)
      fail("BIST done before START");
  endtask

  // A run on an idle block with a bucket offered while it runs
  task automatic bist_idle_run(input string what);
    realtime start;
    longint cycles;
    longint allowance;
    allowance = longint'(6 * PCLK_NS / period_ns) + 8;
    fork
      bist_run(what, start, cycles);
      begin
        source_hold = 1;
        #(4 * PCLK_NS + 20);
        send_uniform(rand_between(200, 400), 2);
        source_hold = 0;
      end
    join
    $display("FIGURE bist_cycles %0d", cycles);
    if (cycles > 4000 + allowance)
      fail($sformatf("%s took %0d cycles from START to done (limit 4000 plus %0d)", what, cycles, allowance));
    wait_drained();
    check_bist_gap(what, start, $realtime);
  endtask

  task automatic test_bist();
    realtime start;
    longint cycles;
    logic [31:0] status;
    bit error;
    set_level(2);
    bist_idle_run("BIST on an idle block, run 1");

    // START in mid-traffic, and a second START while busy
    for (int b = 0; b < 3; b++)
      send_uniform(rand_between(200, 400), 2);
    wait_cycles(rand_between(200, 400));
    bist_run("BIST in mid-traffic", start, cycles, 1);
    // the request is gone after done, so the next bucket goes in at once
    wait_drained();
    check_bist_gap("BIST in mid-traffic", start, $realtime);
    send_uniform(50, 2);
    wait_cycles(100);
    if (source.size() != 0)
      fail("input still held after the BIST run ended");

    // core reset alone during a run
    wait_drained();
    apb_write(REG_BIST_CTRL, 32'd1, error);
    wait_cycles(300);
    send_uniform(200, 2);
    fork
      core_reset_pulse("core reset during BIST");
      begin
        #(2 * PCLK_NS);
        while ($realtime < core_reset_fall + 12 * PCLK_NS) begin
          bist_status(status, 1);
          if (apb_done_time > core_reset_fall + 8 * PCLK_NS && status[2:0] !== 3'b000)
            fail($sformatf("BIST_STATUS %b %0.1f ns after a core reset fell in a run", status[2:0],
                           apb_done_time - core_reset_fall));
        end
      end
    join
    expect_flags_zero("fail flags after a core reset in a run");
    wait_drained();
    expect_read(REG_BIST_STATUS, 0, 0, "BIST_STATUS long after a core reset in a run");

    // APB reset alone during a run
    apb_write(REG_BIST_CTRL, 32'd1, error);
    wait_cycles(300);
    source_hold = 1;
    send_uniform(200, 2);
    wait_cycles(2);
    assert_apb_reset();
    source_hold = 0;
    begin
      longint accepted_before;
      accepted_before = records_accepted;
      while (records_accepted == accepted_before && $realtime < apb_reset_fall + 4 * PCLK_NS + 20 * period_ns)
        @(posedge clk);
      if (records_accepted == accepted_before)
        fail("in_ready did not rise after an APB reset abandoned a BIST run");
    end
    while ($realtime < apb_reset_fall + 16 * PCLK_NS)
      @(posedge pclk);
    release_apb_reset();
    expect_read(REG_BIST_STATUS, 0, 0, "BIST_STATUS after an APB reset in a run");
    expect_flags_zero("fail flags after an APB reset in a run");
    wait_drained();

    // the second idle run also shows that a full run works after the abandoned ones
    set_level(2);
    bist_idle_run("BIST on an idle block, run 2");
    send_uniform(rand_between(100, 300), 2);
  endtask

  // Writes land while short buckets start every few cycles, and the values
  // differ in high and low bits, so a level captured halfway through a change
  // matches neither candidate
  task automatic test_level();
    int values[8] = '{3, 12, 17, 14, 5, 10, 20, 0};
    logic [31:0] data;
    bit error;
    set_level(3);
    for (int i = 0; i < 16; i++) begin
      for (int b = 0; b < 14; b++)
        send_uniform(rand_between(1, 6), 2);
      wait_cycles(rand_between(0, 30));
      write_level(values[i % 8]);
      wait_source_empty();
    end

    // a write while the previous one is still in transfer
    for (int b = 0; b < 14; b++)
      send_uniform(rand_between(1, 6), 2);
    write_level(9);
    write_level(6);
    wait_source_empty();
    apb_read(REG_LEVEL, data, error);
    if (data !== 32'd6)
      fail($sformatf("BUCKET_LEVEL reads %0d after writes of 9 and 6", data));

    // APB reset alone in mid-traffic returns the copy to 0
    for (int b = 0; b < 20; b++)
      send_uniform(rand_between(16, 96), 2);
    wait_cycles(rand_between(100, 300));
    apb_reset_pulse();
    expect_read(REG_LEVEL, 0, 0, "BUCKET_LEVEL after an APB reset");
    for (int b = 0; b < 10; b++)
      send_uniform(rand_between(16, 96), 2);
    wait_source_empty();
    write_level(11);
    for (int b = 0; b < 6; b++)
      send_uniform(rand_between(16, 96), 2);
  endtask

  task automatic test_framing();
    record_t records[$];
    logic [31:0] data;
    bit error;
    int accepted;
    longint held_from;
    set_level(4);

    // 1,025 records: a full bucket closed without in_last, then one record
    uniform_bucket(BUCKET_MAX + 1, 4, records);
    send(records);

    // a bucket without in_last, held open while the two buckets above drain
    uniform_bucket(700, 4, records);
    send(records, 0);
    wait_source_empty();
    held_from = cycle;
    watch_pause = 1;
    while (part_queue.size() != 0 || node_queue.size() != 0)
      @(posedge clk);
    if (!overflow_seen)
      fail("testbench did not see the overflow");
    expect_read(REG_ERROR, 1, 0, "ERROR after a 1,025-record bucket");
    expect_write(REG_ERROR, 0, 0, "ERROR write of 0");
    expect_read(REG_ERROR, 1, 0, "ERROR after writing 0");
    expect_write(REG_ERROR, 1, 0, "ERROR write of 1");
    overflow_seen = 0;
    expect_read(REG_ERROR, 0, 0, "ERROR after writing 1");
    while (cycle - held_from < 3000)
      @(posedge clk);
    watch_pause = 0;
    if (open_bucket == null || open_bucket.records.size() != 700)
      fail("open bucket not held while its source paused");
    uniform_bucket(400, 4, records);
    send(records);
    wait_drained();
    expect_read(REG_ERROR, 1, 0, "ERROR after a missing in_last");
    expect_write(REG_ERROR, 1, 0, "ERROR write of 1");
    overflow_seen = 0;

    // 40 one-record buckets against stalled sinks
    part_mode = SINK_STALL;
    node_mode = SINK_STALL;
    watch_pause = 1;
    // The block fills its buffers and then takes no more: the count must
    // stay the same over 1,000 cycles within 8,192 cycles of the first
    // send. With fewer slices the buffers fill later, since each slice
    // holds several buckets in turn.
    for (int b = 0; b < 40; b++)
      send_uniform(1, 4);
    begin
      longint stall_from;
      int earlier;
      stall_from = cycle;
      wait_cycles(500);
      do begin
        earlier = 40 - source.size();
        wait_cycles(1000);
        accepted = 40 - source.size();
      end while (accepted != earlier && cycle - stall_from < 8192);
      $display("one-record buckets accepted against stalled sinks: %0d, unchanged from cycle %0d after the first send",
               accepted, cycle - stall_from - 1000);
      if (accepted == 0 || accepted == 40 || accepted != earlier)
        fail($sformatf("%0d one-record buckets accepted with both sinks stalled, %0d a thousand cycles before (cycle %0d after the first send)",
                       accepted, earlier, cycle - stall_from));
    end
    part_mode = SINK_READY;
    node_mode = SINK_READY;
    watch_pause = 0;
    wait_drained();
    apb_read(REG_ERROR, data, error);
    if (data !== 0)
      fail($sformatf("ERROR reads %h without an overflow", data));
  endtask

  task automatic test_edges();
    record_t records[$];
    logic [31:0] data;
    bit error;

    // register map
    expect_read(REG_ID, ID_VALUE, 0, "ID");
    expect_read(REG_ID | 12'h003, ID_VALUE, 0, "ID with paddr[1:0] set");
    expect_read(REG_LEVEL, 0, 0, "BUCKET_LEVEL at reset");
    expect_read(REG_BIST_CTRL, 0, 0, "BIST_CTRL");
    expect_read(REG_BIST_STATUS, 0, 0, "BIST_STATUS at reset");
    expect_flags_zero("fail flags at reset");
    expect_read(REG_ERROR, 0, 0, "ERROR at reset");
    expect_read(REG_BUCKETS_IN, 0, 0, "BUCKETS_IN at reset");
    expect_read(REG_BUCKETS_OUT, 0, 0, "BUCKETS_OUT at reset");
    expect_read(12'h028, 0, 1, "unmapped read");
    expect_read(12'h100, 0, 1, "unmapped read");
    expect_read(12'hFFC, 0, 1, "unmapped read");
    expect_write(12'h028, 32'hFFFF_FFFF, 1, "unmapped write");
    expect_write(12'h800, 32'h1, 1, "unmapped write");
    expect_write(REG_ID, 32'h0, 1, "write to ID");
    expect_write(REG_BIST_STATUS, 32'h7, 1, "write to BIST_STATUS");
    expect_write(REG_FAIL0, 32'hFFFF_FFFF, 1, "write to BIST_FAIL0");
    expect_write(REG_FAIL1, 32'hFFFF_FFFF, 1, "write to BIST_FAIL1");
    expect_write(REG_FAIL2, 32'hFFFF_FFFF, 1, "write to BIST_FAIL2");
    expect_write(REG_BUCKETS_IN, 32'h1234, 1, "write to BUCKETS_IN");
    expect_write(REG_BUCKETS_OUT, 32'h1234, 1, "write to BUCKETS_OUT");
    expect_write(REG_BIST_CTRL, 32'h0, 0, "BIST_CTRL write of 0");
    expect_read(REG_ID, ID_VALUE, 0, "ID after a write");
    expect_read(REG_BIST_STATUS, 0, 0, "BIST_STATUS after writes");
    expect_flags_zero("fail flags after writes");
    expect_read(REG_BUCKETS_IN, 0, 0, "BUCKETS_IN after a write");
    write_level(21);
    write_level(31);
    expect_read(REG_LEVEL, 0, 0, "BUCKET_LEVEL after refused writes");
    write_level(20);
    expect_read(REG_LEVEL, 20, 0, "BUCKET_LEVEL after a write of 20");
    write_level(5);
    expect_read(REG_LEVEL, 5, 0, "BUCKET_LEVEL after a write of 5");
    write_level(0);

    // small buckets
    set_level(7);
    send_uniform(1, 7);
    send_uniform(2, 7);
    send_uniform(8, 7);
    send_uniform(9, 7);
    send_uniform(17, 7);

    // equal keys: a level-21 leaf with the whole bucket, in arrival order
    records.delete();
    for (int i = 0; i < BUCKET_MAX; i++)
      records.push_back(make_record(1234567, 7654, 2097151, random_mass()));
    send(records);
    wait_source_empty();

    // level 0 over the whole domain, with masses 65,535
    set_level(0);
    records.delete();
    for (int i = 0; i < BUCKET_MAX; i++) begin
      int p[3];
      for (int a = 0; a < 3; a++)
        p[a] = rand_below(1 << 21);
      records.push_back(make_record(p[0], p[1], p[2], 65535));
    end
    send(records);

    // level 0, every particle at one corner or the other, masses 65,535:
    // the largest sums the node fields hold
    bounds_check = 1;
    records.delete();
    for (int i = 0; i < BUCKET_MAX; i++)
      if (chance(50))
        records.push_back(make_record(0, 0, 0, 65535));
      else
        records.push_back(make_record(2097151, 2097151, 2097151, 65535));
    send(records);
    records.delete();
    for (int i = 0; i < BUCKET_MAX; i++)
      records.push_back(make_record(0, 0, 0, 65535));
    send(records);
    bounds_check = 0;
    wait_source_empty();

    // level 20: single lattice points with many particles, and a bucket
    // spread over several level-20 cells
    set_level(20);
    send_uniform(200, 20);
    send_uniform(300, 17);

    // the specification's example at level 3, then tight clusters far from
    // the cell centre, checked against exact moments
    wait_source_empty();
    set_level(3);
    bounds_check = 1;
    bucket_label = LABEL_EXAMPLE;
    records.delete();
    records.push_back(make_record(99980, 300000, 500000, 1));
    records.push_back(make_record(100020, 300000, 500000, 1));
    send(records);
    bucket_label = 0;
    for (int b = 0; b < 2; b++) begin
      int count;
      int clusters;
      count = rand_between(200, 1024);
      clusters = rand_between(1, 4);
      clustered_bucket(count, 3, clusters, rand_between(1, 40), records);
      send(records);
    end

    // masses all 0, and mixed 0 and 65,535
    records.delete();
    uniform_bucket(300, 3, records);
    foreach (records[i])
      records[i][78:63] = 16'd0;
    send(records);
    records.delete();
    uniform_bucket(300, 3, records);
    foreach (records[i])
      records[i][78:63] = chance(50) ? 16'd0 : 16'd65535;
    send(records);
    wait_drained();
    bounds_check = 0;

    expect_read(REG_BUCKETS_IN, 32'(buckets_in_count), 0, "BUCKETS_IN after the edge buckets");
    expect_read(REG_BUCKETS_OUT, 32'(buckets_out_count), 0, "BUCKETS_OUT after the edge buckets");
  endtask

  task automatic test_random_ready();
    int levels[3] = '{2, 9, 16};
    part_mode = SINK_RANDOM;
    node_mode = SINK_RANDOM;
    long_stall_permille = 1;
    foreach (levels[phase]) begin
      part_ready_pct = rand_between(30, 95);
      node_ready_pct = rand_between(30, 95);
      wait_source_empty();
      stop_polling();
      set_level(levels[phase]);
      start_polling();
      for (int b = 0; b < 4; b++) begin
        int count;
        int gap_percent;
        if (chance(30))
          count = rand_between(700, 1024);
        else
          count = rand_between(1, 200);
        gap_percent = rand_between(5, 40);
        send_uniform(count, (b == 3) ? levels[phase] - 2 : levels[phase], gap_percent, rand_between(1, 12));
      end
    end
    wait_drained();
    stop_polling();
    part_mode = SINK_READY;
    node_mode = SINK_READY;
  endtask

  // A short bucket whose first particle sits alone in the lowest child of the
  // bucket cell, so the first node is the leaf of that particle
  function automatic void lone_first_bucket(input int count, input int level, output record_t records[$]);
    int origin[3];
    int half;
    half = 1 << (20 - level);
    for (int a = 0; a < 3; a++)
      origin[a] = cell_origin(level);
    records.delete();
    for (int i = 0; i < count; i++) begin
      int child;
      int p[3];
      child = (i == 0) ? 0 : rand_between(1, 7);
      for (int a = 0; a < 3; a++)
        p[a] = origin[a] + ((child >> (2 - a)) & 1) * half + rand_below(half);
      records.push_back(make_record(p[0], p[1], p[2], random_mass()));
    end
  endfunction

  // A full bucket holds the ports while seven short buckets sort behind it,
  // so each short bucket waits in its slice when its turn comes. Short
  // buckets first move the full one onto the chosen slice.
  task automatic handover_round(input int level, input int full_slice);
    record_t records[$];
    int fillers;
    wait_drained();
    fillers = (last_slice - full_slice - 1 + 2 * SLICES) % SLICES;
    for (int b = 0; b < fillers; b++)
      send_uniform(rand_between(1, 16), level);
    wait_drained();

    send_uniform(BUCKET_MAX, level);
    for (int b = 0; b < SLICES - 1; b++) begin
      lone_first_bucket(rand_between(24, HANDOVER_RECORDS_MAX), level, records);
      send(records);
    end
    wait_drained();
  endtask

  // A round checks every pair but the one into its full bucket's slice, so
  // full buckets on slices 7, 1 and 0 give every pair, the wrap from slice 0
  // to slice 7 included, at least two checked handovers on each port.
  task automatic test_handover();
    int full_slices[3] = '{7, 1, 0};
    int worst[2];
    bit particle_only;
    int level;
    // +handover_ports=particle holds only the particle port to its bounds and
    // only reports the node port's idle cycles.
    particle_only = $test$plusargs("handover_ports=particle");
    level = 5;
    set_level(level);
    handover_check = 1;
    foreach (full_slices[i])
      handover_round(level, full_slices[i]);
    handover_check = 0;

    worst = '{0, 0};
    for (int s = SLICES - 1; s >= 0; s--) begin
      $display("slice %0d to slice %0d: particle port %0d handovers, at most %0d idle cycles; node port %0d handovers, at most %0d idle cycles",
               s, slice_below(s), handover_count[0][s], handover_worst[0][s], handover_count[1][s],
               handover_worst[1][s]);
      for (int port = 0; port < 2; port++)
        if (handover_worst[port][s] > worst[port])
          worst[port] = handover_worst[port][s];
    end
    $display("FIGURE handover_part_idle %0d", worst[0]);
    $display("FIGURE handover_node_idle %0d", worst[1]);
    for (int s = SLICES - 1; s >= 0; s--)
      for (int port = 0; port < 2; port++) begin
        string name;
        if (port == 1)
          name = "node";
        else
          name = "particle";
        if (handover_count[port][s] == 0)
          fail($sformatf("no checked handover from slice %0d to slice %0d on the %s port", s, slice_below(s),
                         name));
        else if (handover_worst[port][s] > handover_limit(s) && (port == 0 || !particle_only))
          fail($sformatf("handover from slice %0d to slice %0d left the %s port idle for %0d cycles (limit %0d)",
                         s, slice_below(s), name, handover_worst[port][s], handover_limit(s)));
      end
  endtask

  // Particle rate over every window of RATE_WINDOW consecutive full buckets,
  // from the first particle of the window's first bucket to the last particle
  // of its last bucket. The limit is compared exactly, and the figure is
  // printed in tenths rounded down, so a figure at the limit always passes.
  localparam int RATE_WINDOW = 24;

  // records per 1,000 cycles in tenths, rounded down
  function automatic string ppkc_text(input longint records, input longint cycles);
    return $sformatf("%0d.%0d", records * 1000 / cycles, records * 10000 / cycles % 10);
  endfunction

  task automatic test_rate();
    int level;
    int buckets;
    finished_t by_number[$];
    longint worst_records;
    longint worst_cycles;
    int worst_first;
    level = 14;
    buckets = 30;
    void'($value$plusargs("level=%d", level));
    void'($value$plusargs("buckets=%d", buckets));
    if (buckets < RATE_WINDOW) begin
      fail($sformatf("+buckets=%0d is shorter than the %0d-bucket window", buckets, RATE_WINDOW));
      return;
    end
    set_level(level);
    bucket_label = LABEL_RATE;
    for (int b = 0; b < buckets; b++)
      send_uniform(BUCKET_MAX, level);
    start_polling();
    wait_drained();
    stop_polling();

    if (finished.size() != buckets) begin
      fail($sformatf("%0d buckets finished, expected %0d", finished.size(), buckets));
      return;
    end
    for (int b = 0; b < buckets; b++)
      foreach (finished[i])
        if (finished[i].number == b)
          by_number.push_back(finished[i]);
    if (by_number.size() != buckets) begin
      fail("finished buckets are not numbered 0 upwards");
      return;
    end

    worst_first = -1;
    worst_records = 0;
    worst_cycles = 1;
    for (int first = 0; first + RATE_WINDOW <= buckets; first++) begin
      longint records;
      longint cycles;
      records = 0;
      for (int b = first; b < first + RATE_WINDOW; b++)
        records += longint'(by_number[b].size);
      cycles = by_number[first + RATE_WINDOW - 1].part_done - by_number[first].part_first_out + 1;
      $display("rate window of buckets %0d to %0d: %0d particles in %0d cycles, %s per 1000", first,
               first + RATE_WINDOW - 1, records, cycles, ppkc_text(records, cycles));
      if (worst_first < 0 || records * worst_cycles < worst_records * cycles) begin
        worst_first = first;
        worst_records = records;
        worst_cycles = cycles;
      end
    end
    $display("FIGURE rate_worst_ppkc %s", ppkc_text(worst_records, worst_cycles));
    if (rate_short(worst_records, worst_cycles))
      fail($sformatf("particle rate %s per 1000 cycles over buckets %0d to %0d at level %0d (limit %s)",
                     ppkc_text(worst_records, worst_cycles), worst_first, worst_first + RATE_WINDOW - 1, level,
                     rate_limit_text()));
  endtask

  // BIST steps
  localparam int BIST_POLL_CYCLES = 20000;

  task automatic bist_poll_idle(input string what, output logic [31:0] status);
    longint begin_cycle;
    begin_cycle = cycle;
    status = 32'h2;
    while (status[1] !== 1'b0) begin
      bist_status(status, 1);
      if (cycle - begin_cycle > longint'(BIST_POLL_CYCLES)) begin
        fail($sformatf("%s: BIST_STATUS still %b after %0d cycles", what, status[2:0], BIST_POLL_CYCLES));
        break;
      end
    end
  endtask

  task automatic bist_flags(output logic [95:0] flags);
    logic [31:0] data[3];
    bit error[3];
    apb_read(REG_FAIL0, data[0], error[0]);
    apb_read(REG_FAIL1, data[1], error[1], 1);
    apb_read(REG_FAIL2, data[2], error[2], 1);
    flags = {data[2], data[1], data[0]};
    if (error[0] || error[1] || error[2])
      fail("BIST_FAIL read gave pslverr");
  endtask

  function automatic string flag_text(input logic [95:0] flags);
    return $sformatf("BIST_FAIL0 %h, BIST_FAIL1 %h, BIST_FAIL2 %h", flags[31:0], flags[63:32], flags[95:64]);
  endfunction

  // APB views of the core after an APB reset alone, with the core out of
  // reset and holding the counts of earlier buckets
  task automatic test_apb_reset();
    realtime start;
    logic [31:0] status;
    logic [95:0] flags;
    logic [31:0] data;
    bit error;
    set_level(5);
    for (int b = 0; b < 9; b++)
      send_uniform(rand_between(100, 400), 5);
    wait_drained();
    wait_cycles(200);

    // START as the first transfer
    apb_reset_alone();
    bist_start("START after an APB reset", start);
    bist_status(status, 1);
    if (status !== 32'h2)
      fail($sformatf("START as the first transfer after an APB reset: BIST_STATUS reads %h next, expected 0x2 (busy)",
                     status));
    bist_poll_idle("START after an APB reset", status);
    bist_flags(flags);
    $display("START on the first cycle after an APB reset: BIST_STATUS %h after %0d cycles, %s", status,
             longint'(($realtime - start) / period_ns), flag_text(flags));
    if (status !== 32'h1 || flags !== '0)
      fail($sformatf("START as the first transfer after an APB reset: BIST_STATUS %h and %s at the end, expected 0x1 and no flags",
                     status, flag_text(flags)));

    // counters as the first transfer, each in turn
    for (int out_first = 0; out_first < 2; out_first++) begin
      apb_reset_alone();
      for (int i = 0; i < 2; i++) begin
        bit outgoing;
        int expected;
        string name;
        string order;
        outgoing = (i == 0) ? (out_first == 1) : (out_first == 0);
        expected = outgoing ? buckets_out_count : buckets_in_count;
        if (outgoing)
          name = "BUCKETS_OUT";
        else
          name = "BUCKETS_IN";
        if (i == 0)
          order = "first";
        else
          order = "second";
        apb_read(outgoing ? REG_BUCKETS_OUT : REG_BUCKETS_IN, data, error, i == 1);
        if (data !== 32'(expected) || error !== 1'b0)
          fail($sformatf("%s read as the %s transfer after an APB reset gave %0d with pslverr %b, expected %0d",
                         name, order, data, error, expected));
      end
    end

    // traffic goes on and the counts follow
    set_level(5);
    for (int b = 0; b < 3; b++)
      send_uniform(rand_between(100, 400), 5);
  endtask

  // One faulty macro and a core reset near the end of a BIST run. The reset
  // either ends the run (BIST_STATUS 0x0, no flags) or comes after it (0x5
  // with the faulty macro's flag alone). Any other reading fails.
  task automatic test_bist_reset_end();
    int fail_macro;
    int sweep_from;
    int sweep_to;
    int sweep_step;
    int resets;
    logic [95:0] expected;
    logic [95:0] flags;
    logic [31:0] status;
    realtime start;
    int ended;
    int finished_runs;
    int first_finished;
    int last_ended;
    fail_macro = -1;
    sweep_from = 2580;
    sweep_to = 2670;
    sweep_step = 1;
    void'($value$plusargs("bist_fail_macro=%d", fail_macro));
    void'($value$plusargs("reset_from=%d", sweep_from));
    void'($value$plusargs("reset_to=%d", sweep_to));
    void'($value$plusargs("reset_step=%d", sweep_step));
    if (fail_macro < 0 || fail_macro >= 10 * SLICES || sweep_step < 1) begin
      fail("bist_reset_end needs +bist_fail_macro=N naming the macro that +sram_stuck makes faulty");
      return;
    end
    expected = 96'd1 << fail_macro;
    // each reset of the sweep takes about 3,500 cycles
    resets = (sweep_to - sweep_from) / sweep_step + 1;
    if (!$test$plusargs("max_cycles="))
      max_cycles = 20000 + 6000 * longint'(resets);

    // a whole run finds the faulty macro
    bist_start("BIST without a reset", start);
    bist_poll_idle("BIST without a reset", status);
    bist_flags(flags);
    $display("BIST without a reset: BIST_STATUS %h, %s, done %0d cycles after START", status, flag_text(flags),
             longint'(($realtime - start) / period_ns));
    if (status !== 32'h5 || flags !== expected)
      fail($sformatf("BIST without a reset: BIST_STATUS %h and %s, expected 0x5 and macro %0d alone", status,
                     flag_text(flags), fail_macro));

    // a core reset after the run keeps its result
    fork
      core_reset_pulse("core reset after a finished run", 0);
      begin
        #(2 * PCLK_NS);
        bist_status(status);
        bist_flags(flags);
        if (status !== 32'h5 || flags !== expected)
          fail($sformatf("during a core reset after a finished run: BIST_STATUS %h and %s, expected 0x5 and macro %0d alone",
                         status, flag_text(flags), fail_macro));
      end
    join
    bist_status(status);
    bist_flags(flags);
    if (status !== 32'h5 || flags !== expected)
      fail($sformatf("after a core reset after a finished run: BIST_STATUS %h and %s, expected 0x5 and macro %0d alone",
                     status, flag_text(flags), fail_macro));

    // the sweep
    ended = 0;
    finished_runs = 0;
    first_finished = -1;
    last_ended = -1;
    for (int delay = sweep_from; delay <= sweep_to; delay += sweep_step) begin
      string what;
      what = $sformatf("core reset %0d cycles after START", delay);
      wait_drained();
      wait_cycles(200);
      bist_start(what, start);
      #(start + delay * period_ns - $realtime);
      core_reset_pulse(what, 0);
      bist_poll_idle(what, status);
      bist_flags(flags);
      $display("%s: BIST_STATUS %h, %s", what, status, flag_text(flags));
      if (status === 32'h5 && flags === expected) begin
        finished_runs++;
        if (first_finished < 0)
          first_finished = delay;
      end else if (status === 32'h0 && flags === '0) begin
        ended++;
        last_ended = delay;
      end else
        fail($sformatf("%s: BIST_STATUS %h and %s, expected 0x0 with no flags or 0x5 with macro %0d alone", what,
                       status, flag_text(flags), fail_macro));
    end
    $display("core reset sweep from %0d to %0d cycles after START: %0d runs ended (last at %0d), %0d finished (first at %0d)",
             sweep_from, sweep_to, ended, last_ended, finished_runs, first_finished);
    if (ended == 0 || finished_runs == 0)
      fail("the sweep does not reach across the end of the BIST run");
  endtask

  // Run

  initial begin
    logic [31:0] data;
    bit error;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    rng_state = rng_state ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    sink_rng_state = sink_rng_state ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    for (int i = 0; i < 8; i++)
      void'(rand64());
    scan_in = 32'(rand64());

    // both resets from time 0, at their minimum lengths
    core_reset_fall = 0.0;
    core_event_zero = add_level_event(0.0, OPEN_END, 0);
    core_event_value = add_level_event(0.0, OPEN_END, 0);
    apb_reset_fall = 0.0;
    apb_event = add_level_event(0.0, OPEN_END, 0);
    fork
      begin
        wait_cycles(CORE_RESET_GRACE);
        startup = 0;
        while ($realtime < core_reset_cycles() * period_ns)
          @(posedge clk);
        release_core_reset();
      end
      begin
        while ($realtime < 16 * PCLK_NS)
          @(posedge pclk);
        release_apb_reset();
      end
    join
    note_counts();
    apb_read(REG_ID, data, error);
    if (data !== ID_VALUE || error)
      fail($sformatf("ID reads %h after reset", data));

    case (test_name)
      "workload": test_workload();
      "bank_conflict": test_bank_conflict();
      "node_stall": test_node_stall();
      "resets": test_resets();
      "bist": test_bist();
      "level": test_level();
      "framing": test_framing();
      "edges": test_edges();
      "random_ready": test_random_ready();
      "handover": test_handover();
      "rate": test_rate();
      "apb_reset": test_apb_reset();
      "bist_reset_end": test_bist_reset_end();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
