// Self-test of the reference model on hand-worked values
`timescale 1ns/1ps

module otb_model_selftest;
  import otb_model_pkg::*;

  int errors = 0;

  task automatic expect_bits(input string what, input logic [31:0] got, input logic [31:0] expected);
    if (got !== expected) begin
      errors++;
      $error("%s: got %h, expected %h", what, got, expected);
    end
  endtask

  function automatic record_t make_record(input int x, input int y, input int z, input int mass, input int id,
                                          input int tag);
    record_t record;
    record = '0;
    record[20:0] = 21'(x);
    record[41:21] = 21'(y);
    record[62:42] = 21'(z);
    record[78:63] = 16'(mass);
    record[110:79] = 32'(id);
    record[126:111] = 16'(tag);
    return record;
  endfunction

  // Hand-worked bucket at level 18: octal digits of levels 19 to 21 below the
  // cell origin (123456, 654320, 1048568), in arrival order
  localparam int HAND[12][5] = '{
    '{123463, 654327, 1048575, 17, 111},
    '{123456, 654320, 1048568, 2, 101},
    '{123459, 654323, 1048571, 999, 109},
    '{123456, 654320, 1048570, 7, 104},
    '{123456, 654320, 1048568, 1, 100},
    '{123460, 654320, 1048568, 50000, 110},
    '{123456, 654322, 1048570, 40000, 106},
    '{123456, 654320, 1048569, 65535, 102},
    '{123458, 654322, 1048571, 3, 108},
    '{123456, 654321, 1048568, 300, 103},
    '{123458, 654322, 1048570, 12345, 107},
    '{123456, 654320, 1048571, 0, 105}
  };

  // Nodes 000@20, 001@20, 003@20, 007@20, 00@19, 04@19, 07@19, 0@18
  localparam logic [511:0] HAND_NODES[8] = '{
    512'h0000000000000000000000000002001a064fffb67b7db200c3954f4700000000000000004396cd804395510600000000497fff90491fbf0047f1200047809700,
    512'h0000000000000000000000000001009a064fffb67b7db208000000000000000000000000000000000000000000000000497fffa0491fbf0047f1200040e00000,
    512'h000000000000000000000000000080da064fffb67b7db218000000000000000000000000000000000000000000000000497fffa0491fbf2047f12000471c4000,
    512'h000000000000000000000000000180fa064fffb67b7db238446700214467002144670e804467b1b744670e8044670e80497fffa1491fbf2147f1210a46508c00,
    512'h00000000000000000000000000050009864fffb67b7db200476fedb0468db2b647020bf846fb2c7047ec0263474aecd3497fff97491fbf0e47f1201e47e8cc00,
    512'h00000000000000000000000000008159864fffb67b7db300000000000000000000000000000000000000000000000000497fff80491fbf0047f1220047435000,
    512'h00000000000000000000000000008179864fffb67b7db3c0000000000000000000000000000000000000000000000000497ffff0491fbf7047f1238041880000,
    512'h00000000000000000000000000060009064fffb67b7db20047d3d3a2c82a1a02c7a8a17c47d1527c4812ea1c4906e38c497fff90491fbf0a47f120ac48253e40
  };
  localparam int HAND_ORDER[12] = '{101, 100, 102, 103, 104, 105, 106, 107, 108, 109, 110, 111};

  // Bounded accuracy on random buckets
  logic [63:0] rng_state = 64'h2545_f491_4f6c_dd1d;

  function automatic int next_random(input int range);
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return int'(rng_state[62:32] % 31'(range));
  endfunction

  task automatic check_bucket(input string what, input record_t records[$], input int level);
    record_t sorted[$];
    cell_t cells[$];
    string fault;
    sort_records(records, sorted);
    build_cells(sorted, level, cells);
    foreach (cells[i]) begin
      fault = check_accuracy(sorted, cells[i], node_record(cells[i]));
      if (fault != "") begin
        errors++;
        $error("%s, node %0d: %s", what, i, fault);
        return;
      end
    end
  endtask

  initial begin
    record_t records[$];
    record_t particles[$];
    node_t nodes[$];
    cell_t cells[$];

    // reciprocals
    expect_bits("1/1", fp_recip(1), 32'h3f800000);
    expect_bits("1/3", fp_recip(3), 32'h3eaaaaab);
    expect_bits("1/7", fp_recip(7), 32'h3e124925);
    expect_bits("1/65535", fp_recip(65535), 32'h37800080);
    expect_bits("1/1000003", fp_recip(1000003), 32'h358637a3);
    expect_bits("1/12345", fp_recip(12345), 32'h38a9e0f0);
    expect_bits("1/(2^24+1)", fp_recip(16777217), 32'h337fffff);
    expect_bits("1/(2^26-1)", fp_recip(67108863), 32'h32800000);
    expect_bits("1/0", fp_recip(0), 32'h00000000);

    // conversion ties and sign
    expect_bits("2^24+1", fp_from_int(16777217), 32'h4b800000);
    expect_bits("2^24+3", fp_from_int(16777219), 32'h4b800002);
    expect_bits("2^24+5", fp_from_int(16777221), 32'h4b800002);
    expect_bits("-(2^24+1)", fp_from_int(-16777217), 32'hcb800000);
    expect_bits("2^66-1", fp_from_int((sum_t'(1) <<< 66) - 1), 32'h60800000);
    expect_bits("-(2^46-1)", fp_from_int(-((sum_t'(1) <<< 46) - 1)), 32'hd6800000);
    expect_bits("2^53+2^29", fp_from_int((sum_t'(1) <<< 53) + (sum_t'(1) <<< 29)), 32'h5a000000);
    expect_bits("0", fp_from_int(0), 32'h00000000);

    // products and sums
    expect_bits("4097*4097", fp_mul(32'h45800800, 32'h45800800), 32'h4b801000);
    expect_bits("(1/3)*(1/3)", fp_mul(32'h3eaaaaab, 32'h3eaaaaab), 32'h3de38e3a);
    expect_bits("3*fp(1/3)", fp_mul(32'h40400000, 32'h3eaaaaab), 32'h3f800000);
    expect_bits("0*-3", fp_mul(32'h00000000, 32'hc0400000), 32'h00000000);
    expect_bits("1+2^-24", fp_add(32'h3f800000, 32'h33800000), 32'h3f800000);
    expect_bits("1+2^-23+2^-24", fp_add(32'h3f800001, 32'h33800000), 32'h3f800002);
    expect_bits("1-2^-25", fp_sub(32'h3f800000, 32'h33000000), 32'h3f800000);
    expect_bits("1-2^-24", fp_sub(32'h3f800000, 32'h33800000), 32'h3f7fffff);
    expect_bits("1600-800", fp_sub(32'h44c80000, 32'h44480000), 32'h44480000);
    expect_bits("5-5", fp_sub(32'h40a00000, 32'h40a00000), 32'h00000000);
    expect_bits("-5+5", fp_add(32'hc0a00000, 32'h40a00000), 32'h00000000);

    // the specification's example: level-3 leaf, Qxx = 800
    records.delete();
    records.push_back(make_record(100020, 5000, 7000, 1, 2, 0));
    records.push_back(make_record(99980, 5000, 7000, 1, 1, 0));
    model_bucket(records, 3, particles, nodes);
    if (nodes.size() != 1 || particles[0][110:79] != 1) begin
      errors++;
      $error("example: %0d nodes, first particle %0d", nodes.size(), particles[0][110:79]);
    end else begin
      expect_bits("example mass", nodes[0][31:0], 32'h40000000);
      expect_bits("example x", nodes[0][63:32], 32'h47c35000);
      expect_bits("example Qxx", nodes[0][159:128], 32'h44480000);
      expect_bits("example Qyy", nodes[0][191:160], 32'h00000000);
      expect_bits("example Qxy", nodes[0][255:224], 32'h00000000);
      if (nodes[0][388] !== 1'b1 || nodes[0][387:383] != 3 || nodes[0][409:399] != 2) begin
        errors++;
        $error("example: leaf %b level %0d count %0d", nodes[0][388], nodes[0][387:383], nodes[0][409:399]);
      end
    end

    // hand-worked bucket
    records.delete();
    foreach (HAND[i])
      records.push_back(make_record(HAND[i][0], HAND[i][1], HAND[i][2], HAND[i][3], HAND[i][4], 16'h5a00 + i));
    records[3][127] = 1'b1;
    model_bucket(records, 18, particles, nodes);
    foreach (HAND_ORDER[i])
      if (particles[i][110:79] != HAND_ORDER[i] || particles[i][127] !== 1'b0) begin
        errors++;
        $error("hand bucket: particle %0d has ID %0d, expected %0d", i, particles[i][110:79], HAND_ORDER[i]);
      end
    if (nodes.size() != 8) begin
      errors++;
      $error("hand bucket: %0d nodes, expected 8", nodes.size());
    end else
      foreach (HAND_NODES[i])
        if (nodes[i] !== HAND_NODES[i]) begin
          errors++;
          $error("hand bucket: node %0d\n  got      %h\n  expected %h", i, nodes[i], HAND_NODES[i]);
        end

    // ten equal keys: a level-21 leaf and its two parents
    records.delete();
    for (int i = 0; i < 10; i++)
      records.push_back(make_record(77777, 88888, 99999, 1000 + i, i, 0));
    model_bucket(records, 19, particles, nodes);
    if (nodes.size() != 3 || nodes[0][387:383] != 21 || nodes[0][388] !== 1'b1 || nodes[1][388] !== 1'b0
        || nodes[2][387:383] != 19 || nodes[0][409:399] != 10) begin
      errors++;
      $error("equal keys: %0d nodes", nodes.size());
    end else begin
      expect_bits("equal keys x", nodes[0][63:32], fp_from_int(77777));
      expect_bits("equal keys Qxx", nodes[2][159:128], 32'h00000000);
    end

    // every node of clustered and uniform buckets within the bounds
    for (int trial = 0; trial < 40; trial++) begin
      int level;
      int span;
      int cluster;
      int origin[3];
      level = next_random(21);
      span = (trial % 2 == 0) ? 21 - level : (21 - level) / 3;
      cluster = 1 + next_random(12);
      records.delete();
      for (int c = 0; c < cluster; c++) begin
        int members;
        int spread;
        members = 1 + next_random(90);
        spread = next_random(span + 1);
        for (int a = 0; a < 3; a++)
          origin[a] = next_random(1 << 21) & ~((1 << (21 - level)) - 1);
        for (int a = 0; a < 3; a++)
          origin[a] += next_random(1 << (21 - level)) & ~((1 << spread) - 1);
        for (int i = 0; i < members; i++)
          records.push_back(make_record(origin[0] + next_random(1 << spread), origin[1] + next_random(1 << spread),
                                        origin[2] + next_random(1 << spread),
                                        (trial % 5 == 0) ? 65535 : next_random(65536), i, 0));
      end
      check_bucket($sformatf("random bucket %0d, level %0d", trial, level), records, level);
    end

    // full-size corner cases for the field ranges
    records.delete();
    for (int i = 0; i < 1024; i++)
      records.push_back(make_record(0, 0, 0, 65535, i, 0));
    check_bucket("1024 x 65535 at the origin, level 0", records, 0);
    records.delete();
    for (int i = 0; i < 1024; i++)
      records.push_back((i % 2 == 0) ? make_record(0, 0, 0, 65535, i, 0)
                                     : make_record(2097151, 2097151, 2097151, 65535, i, 0));
    check_bucket("1024 x 65535 at two corners, level 0", records, 0);

    if (model_faults != 0) begin
      errors++;
      $error("model consistency faults: %0d", model_faults);
    end
    if (errors == 0)
      $display("SELFTEST PASS");
    else
      $display("SELFTEST FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
