// Final merge at the south centre. The order FIFO holds the half of every
// dispatched bucket, and the particle and node streams each follow it with a
// read position of their own, so neither stream waits for the other. An
// entry is freed once both streams have passed its bucket. Particles leave
// through a skid buffer with x, y and z restored, and node sums go to the FP
// unit, whose output stage drives the node port.
module otb_merge (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         order_push,
  input  logic         order_half,
  output logic         order_pop,

  input  logic         west_part_valid,
  output logic         west_part_ready,
  input  logic [126:0] west_part_data,
  input  logic         west_part_last,
  input  logic         east_part_valid,
  output logic         east_part_ready,
  input  logic [126:0] east_part_data,
  input  logic         east_part_last,

  input  logic         west_node_valid,
  output logic         west_node_ready,
  input  logic [658:0] west_node_data,
  input  logic         west_node_last,
  input  logic         east_node_valid,
  output logic         east_node_ready,
  input  logic [658:0] east_node_data,
  input  logic         east_node_last,

  output logic         fp_valid,
  input  logic         fp_ready,
  output logic [658:0] fp_data,
  output logic         fp_last,

  output logic         out_part_valid,
  input  logic         out_part_ready,
  output logic [127:0] out_part_data,
  output logic         out_part_last,
  input  logic         out_node_valid,
  input  logic         out_node_ready,
  input  logic         out_node_last,

  output logic [15:0]  buckets_out,
  output logic [15:0]  buckets_out_gray
);

  logic [15:0]  half_q;
  logic [4:0]   write_q;
  logic [4:0]   free_q;
  logic [4:0]   part_q;
  logic [4:0]   node_q;
  logic [4:0]   part_next;
  logic [4:0]   node_next;
  logic         part_step;
  logic         node_step;
  logic         part_valid_q;
  logic         part_half_q;
  logic         node_valid_q;
  logic         node_half_q;
  logic         free_step;

  logic         part_in_valid;
  logic [126:0] part_in_data;
  logic         part_in_last;
  logic         part_take;
  logic         part_ready;
  logic         node_take;

  logic         head_valid_q;
  logic         head_last_q;
  logic [126:0] head_data_q;
  logic         skid_valid_q;
  logic         skid_last_q;
  logic [126:0] skid_data_q;

  logic         part_done_q;
  logic         node_done_q;
  logic [7:0]   lead_q;
  logic         bucket_done;
  logic [15:0]  buckets_out_d;

  // order FIFO
  always_ff @(posedge clk) begin
    if (order_push) begin
      half_q[write_q[3:0]] <= order_half;
    end
  end

  assign free_step = (free_q != part_q) & (free_q != node_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q   <= 5'd0;
      free_q    <= 5'd0;
      order_pop <= 1'b0;
    end else begin
      write_q   <= write_q + 5'(order_push);
      free_q    <= free_q + 5'(free_step);
      order_pop <= free_step;
    end
  end

  // read positions
  // Both the current and the next entry are looked up from flops, and the
  // last record only selects between them, so a handover costs no cycle. An
  // entry pushed in this cycle shows one cycle later.
  assign part_step = part_take & part_in_last;
  assign node_step = node_take & fp_last;
  assign part_next = part_q + 5'd1;
  assign node_next = node_q + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_q       <= 5'd0;
      node_q       <= 5'd0;
      part_valid_q <= 1'b0;
      node_valid_q <= 1'b0;
    end else begin
      part_q       <= part_step ? part_next : part_q;
      node_q       <= node_step ? node_next : node_q;
      part_valid_q <= part_step ? (part_next != write_q) : (part_q != write_q);
      node_valid_q <= node_step ? (node_next != write_q) : (node_q != write_q);
    end
  end

  always_ff @(posedge clk) begin
    part_half_q <= part_step ? half_q[part_next[3:0]] : half_q[part_q[3:0]];
    node_half_q <= node_step ? half_q[node_next[3:0]] : half_q[node_q[3:0]];
  end

  // particle select
  assign part_in_valid   = part_valid_q & (part_half_q ? east_part_valid : west_part_valid);
  assign part_in_data    = part_half_q ? east_part_data : west_part_data;
  assign part_in_last    = part_half_q ? east_part_last : west_part_last;
  assign part_take       = part_in_valid & part_ready;
  assign west_part_ready = part_valid_q & ~part_half_q & part_ready;
  assign east_part_ready = part_valid_q & part_half_q & part_ready;

  // node select
  assign fp_valid        = node_valid_q & (node_half_q ? east_node_valid : west_node_valid);
  assign fp_data         = node_half_q ? east_node_data : west_node_data;
  assign fp_last         = node_half_q ? east_node_last : west_node_last;
  assign node_take       = fp_valid & fp_ready;
  assign west_node_ready = node_valid_q & ~node_half_q & fp_ready;
  assign east_node_ready = node_valid_q & node_half_q & fp_ready;

  // particle skid buffer
  assign part_ready = ~skid_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (skid_valid_q) begin
      if (out_part_ready) begin
        skid_valid_q <= 1'b0;
      end
    end else if (!head_valid_q || out_part_ready) begin
      head_valid_q <= part_take;
    end else if (part_take) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_last_q <= 1'b0;
    end else if (skid_valid_q) begin
      if (out_part_ready) begin
        head_last_q <= skid_last_q;
        head_data_q <= skid_data_q;
      end
    end else if (!head_valid_q || out_part_ready) begin
      if (part_take) begin
        head_last_q <= part_in_last;
        head_data_q <= part_in_data;
      end
    end else if (part_take) begin
      skid_last_q <= part_in_last;
      skid_data_q <= part_in_data;
    end
  end

  // particle port, key back to x, y and z
  always_comb begin
    out_part_data = {1'b0, head_data_q[126:63], 63'd0};
    for (int i = 0; i < 21; i++) begin
      out_part_data[i]    = head_data_q[3*i+2];
      out_part_data[21+i] = head_data_q[3*i+1];
      out_part_data[42+i] = head_data_q[3*i];
    end
  end

  assign out_part_valid = head_valid_q;
  assign out_part_last  = head_last_q;

  // BUCKETS_OUT
  // lead_q is the particle stream's lead in finished buckets over the node
  // stream, so a bucket counts when the trailing stream finishes it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_done_q <= 1'b0;
      node_done_q <= 1'b0;
    end else begin
      part_done_q <= out_part_valid & out_part_ready & out_part_last;
      node_done_q <= out_node_valid & out_node_ready & out_node_last;
    end
  end

  always_comb begin
    if (lead_q == 8'd0) begin
      bucket_done = part_done_q & node_done_q;
    end else if (lead_q[7]) begin
      bucket_done = part_done_q;
    end else begin
      bucket_done = node_done_q;
    end
  end

  assign buckets_out_d = buckets_out + 16'(bucket_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_q           <= 8'd0;
      buckets_out      <= 16'd0;
      buckets_out_gray <= 16'd0;
    end else begin
      lead_q           <= lead_q + 8'(part_done_q) - 8'(node_done_q);
      buckets_out      <= buckets_out_d;
      buckets_out_gray <= buckets_out_d ^ (buckets_out_d >> 1);
    end
  end

endmodule
