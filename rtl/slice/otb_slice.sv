// One slice of the block: sort buffers A and B with their collars, the load,
// the pass pipeline (read, pointer, scatter) under the pass sequencer, and the
// walk, moments and chain stage in slc_emit. Every slice input except the
// test controls is registered here, and the bank collars take their requests
// from the load, the passes or the walk through enable-qualified selects.
module otb_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ld_valid,
  input  logic         ld_last,
  input  logic [127:0] ld_data,
  input  logic [4:0]   ld_level,
  output logic         ld_free,
  input  logic         up_start,
  input  logic         up_part_valid,
  output logic         up_part_ready,
  input  logic [127:0] up_part_data,
  input  logic         up_part_last,
  output logic         dn_part_valid,
  input  logic         dn_part_ready,
  output logic [127:0] dn_part_data,
  output logic         dn_part_last,
  input  logic         up_node_valid,
  output logic         up_node_ready,
  input  logic [658:0] up_node_data,
  input  logic         up_node_last,
  output logic         dn_node_valid,
  input  logic         dn_node_ready,
  output logic [658:0] dn_node_data,
  output logic         dn_node_last,
  output logic         idle,
  input  logic         bist_en,
  input  logic         bist_clear,
  input  logic [7:0]   bist_addr,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic         bist_data,
  output logic [9:0]   bist_fail,
  input  logic         test_mode,
  // The scan inputs are connected when the chains are stitched.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  logic         rst_n_q;
  logic         ld_valid_q;
  logic         ld_last_q;
  logic [127:0] ld_data_q;
  logic [4:0]   ld_level_q;
  logic         up_start_q;
  logic         bist_en_q;
  logic         bist_clear_q;
  logic [7:0]   bist_addr_q;
  logic         bist_we_q;
  logic         bist_re_q;
  logic         bist_data_q;
  logic [1:0]   bist_data_bank_q;

  logic         load_we;
  logic [9:0]   load_idx;
  logic [127:0] load_data;
  logic         load_cnt;
  logic [5:0]   load_digit;
  logic         bkt_arrive;
  logic         bkt_ready;
  logic [10:0]  bkt_count;
  logic [4:0]   bkt_level;
  logic         load_idle;

  logic         sort_take;
  logic         a_release;
  logic         srt_done;
  logic [10:0]  srt_count;
  logic [4:0]   srt_level;
  logic         rd_start;
  logic [10:0]  rd_count;
  logic         rd_active;
  logic         rd_idle;
  logic [3:0]   pass;
  logic         next_en;
  logic         src_b;
  logic         dst_b;
  logic         pass_go;
  logic         sort_idle;

  logic [3:0]   rd_ce;
  logic [7:0]   rd_word;
  logic         push;
  logic [127:0] cap_data0;
  logic [127:0] cap_data1;
  logic         cap_v1;
  logic         adv;
  logic         block_next;
  logic         head_valid_next;
  logic [1:0]   fifo_valid;
  logic         head_v1;
  logic [127:0] head_data0;
  logic [127:0] head_data1;
  logic [5:0]   push_digit0;
  logic [5:0]   push_digit1;
  logic [5:0]   push_next0;
  logic [5:0]   push_next1;
  logic [3:0]   four;
  logic [7:0]   word0 [2];
  logic [7:0]   word1 [2];
  logic [3:0]   hot0;
  logic [3:0]   hot1;
  logic [3:0]   write_hot0;
  logic [3:0]   write_hot1;
  logic [3:0]   queue_hot0;
  logic         one_bank;
  logic [3:0]   wr_ce;
  logic [7:0]   wr_word [4];
  logic [127:0] wr_data [4];
  logic         wr_idle;
  logic         clash;

  logic         wk_rd_en;
  logic [9:0]   wk_rd_idx;
  logic [127:0] wk_rd_data;
  logic [1:0]   wk_bank [3];
  logic         wk_tr_en;
  logic [9:0]   wk_tr_idx;
  logic [78:0]  wk_tr_data;
  logic [1:0]   wk_tr_bank [3];
  logic         wk_done;
  logic         emit_idle;
  logic [1:0]   emit_fail;

  logic [3:0]   a_ce;
  logic [3:0]   a_we;
  logic [7:0]   a_addr [4];
  logic [127:0] a_wdata [4];
  logic [127:0] a_rdata [4];
  logic [3:0]   a_fail;
  logic [3:0]   b_ce;
  logic [3:0]   b_we;
  logic [7:0]   b_addr [4];
  logic [127:0] b_wdata [4];
  logic [127:0] b_rdata [4];
  logic [3:0]   b_fail;

  // input registers
  // The reset input is registered like every other input and has no reset
  // of its own.
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      ld_valid_q   <= 1'b0;
      up_start_q   <= 1'b0;
      bist_en_q    <= 1'b0;
      bist_clear_q <= 1'b0;
      bist_we_q    <= 1'b0;
      bist_re_q    <= 1'b0;
    end else begin
      ld_valid_q   <= ld_valid;
      up_start_q   <= up_start;
      bist_en_q    <= bist_en;
      bist_clear_q <= bist_clear;
      bist_we_q    <= bist_we;
      bist_re_q    <= bist_re;
    end
  end

  always_ff @(posedge clk) begin
    ld_last_q   <= ld_last;
    ld_data_q   <= ld_data;
    ld_level_q  <= ld_level;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  // The March data drives 512 macro input flops in each bank channel, so
  // each channel has its own copy.
  always_ff @(posedge clk) begin
    bist_data_bank_q <= {2{bist_data}};
  end

  // load
  slc_load u_load (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .ld_valid   (ld_valid_q),
    .ld_last    (ld_last_q),
    .ld_data    (ld_data_q),
    .ld_level   (ld_level_q),
    .sort_take  (sort_take),
    .a_release  (a_release),
    .wr_en      (load_we),
    .wr_idx     (load_idx),
    .wr_data    (load_data),
    .cnt_en     (load_cnt),
    .cnt_digit  (load_digit),
    .bkt_arrive (bkt_arrive),
    .ld_free    (ld_free),
    .bkt_ready  (bkt_ready),
    .bkt_count  (bkt_count),
    .bkt_level  (bkt_level),
    .load_idle  (load_idle)
  );

  // pass sequence
  slc_sort_ctrl u_sort_ctrl (
    .clk       (clk),
    .rst_n     (rst_n_q),
    .bkt_ready (bkt_ready),
    .bkt_count (bkt_count),
    .bkt_level (bkt_level),
    .sort_take (sort_take),
    .a_release (a_release),
    .wk_done   (wk_done),
    .srt_done  (srt_done),
    .srt_count (srt_count),
    .srt_level (srt_level),
    .rd_start  (rd_start),
    .rd_count  (rd_count),
    .rd_active (rd_active),
    .rd_idle   (rd_idle),
    .wr_idle   (wr_idle),
    .pass      (pass),
    .next_en   (next_en),
    .src_b     (src_b),
    .dst_b     (dst_b),
    .pass_go   (pass_go),
    .idle      (sort_idle)
  );

  // pass pipeline
  slc_read u_read (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .start           (rd_start),
    .count           (rd_count),
    .pass            (pass),
    .active          (rd_active),
    .idle            (rd_idle),
    .rd_ce           (rd_ce),
    .rd_word         (rd_word),
    .src_b           (src_b),
    .a_rdata         (a_rdata),
    .b_rdata         (b_rdata),
    .push            (push),
    .cap_data0       (cap_data0),
    .cap_data1       (cap_data1),
    .cap_v1          (cap_v1),
    .push_digit0     (push_digit0),
    .push_digit1     (push_digit1),
    .push_next0      (push_next0),
    .push_next1      (push_next1),
    .pop             (adv),
    .block_next      (block_next),
    .fifo_valid      (fifo_valid),
    .head_valid_next (head_valid_next),
    .head_v1         (head_v1),
    .head_data0      (head_data0),
    .head_data1      (head_data1)
  );

  slc_ptr u_ptr (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .next_en         (next_en),
    .pass_go         (pass_go),
    .fifo_valid      (fifo_valid),
    .push            (push),
    .push_digit0     (push_digit0),
    .push_digit1     (push_digit1),
    .push_next0      (push_next0),
    .push_next1      (push_next1),
    .push_v1         (cap_v1),
    .pop             (adv),
    .head_valid_next (head_valid_next),
    .block_next      (block_next),
    .head_v1         (head_v1),
    .four            (four),
    .word0           (word0),
    .word1           (word1),
    .hot0            (hot0),
    .hot1            (hot1),
    .write_hot0      (write_hot0),
    .write_hot1      (write_hot1),
    .queue_hot0      (queue_hot0),
    .one_bank        (one_bank),
    .ld_cnt          (load_cnt),
    .ld_digit        (load_digit)
  );

  slc_scatter u_scatter (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .head_valid      (fifo_valid[0]),
    .head_valid_next (head_valid_next),
    .head_v1         (head_v1),
    .head_data0      (head_data0),
    .head_data1      (head_data1),
    .adv             (adv),
    .block_next      (block_next),
    .four            (four),
    .word0           (word0),
    .word1           (word1),
    .hot0            (hot0),
    .hot1            (hot1),
    .write_hot0      (write_hot0),
    .write_hot1      (write_hot1),
    .queue_hot0      (queue_hot0),
    .one_bank        (one_bank),
    .wr_ce           (wr_ce),
    .wr_word         (wr_word),
    .wr_data         (wr_data),
    .idle            (wr_idle),
    .clash           (clash)
  );

  // bank requests
  // Load, pass and walk requests never overlap on one buffer, so each select
  // is an AND-OR of its qualified sources.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic load_hit;
      logic walk_hit;
      logic trail_hit;
      logic a_read;
      logic a_write;
      logic b_read;
      logic b_write;
      load_hit = load_we && load_idx[1:0] == 2'(b);
      walk_hit = wk_rd_en && wk_rd_idx[1:0] == 2'(b);
      trail_hit = wk_tr_en && wk_tr_idx[1:0] == 2'(b);
      a_read   = rd_ce[b] && !src_b;
      a_write  = wr_ce[b] && !dst_b;
      b_read   = rd_ce[b] && src_b;
      b_write  = wr_ce[b] && dst_b;

      a_ce[b]    = load_hit || a_read || a_write;
      a_we[b]    = load_hit || a_write;
      a_addr[b]  = ({8{load_hit}} & load_idx[9:2]) | ({8{a_read}} & rd_word) | ({8{a_write}} & wr_word[b]);
      a_wdata[b] = load_hit ? load_data : wr_data[b];

      b_ce[b]    = walk_hit || trail_hit || b_read || b_write;
      b_we[b]    = b_write;
      b_addr[b]  = ({8{walk_hit}} & wk_rd_idx[9:2]) | ({8{trail_hit}} & wk_tr_idx[9:2]) | ({8{b_read}} & rd_word)
                 | ({8{b_write}} & wr_word[b]);
      b_wdata[b] = wr_data[b];
    end
  end

  // bank collars
  for (genvar b = 0; b < 4; b++) begin : g_bank
    slc_collar #(.W(128), .AW(8)) u_collar_a (
      .clk        (clk),
      .rst_n      (rst_n_q),
      .test_mode  (test_mode),
      .f_ce       (a_ce[b]),
      .f_we       (a_we[b]),
      .f_addr     (a_addr[b]),
      .f_wdata    (a_wdata[b]),
      .rdata      (a_rdata[b]),
      .bist_en    (bist_en_q),
      .bist_clear (bist_clear_q),
      .bist_addr  (bist_addr_q),
      .bist_we    (bist_we_q),
      .bist_re    (bist_re_q),
      .bist_data  (bist_data_bank_q[b / 2]),
      .fail       (a_fail[b])
    );

    slc_collar #(.W(128), .AW(8)) u_collar_b (
      .clk        (clk),
      .rst_n      (rst_n_q),
      .test_mode  (test_mode),
      .f_ce       (b_ce[b]),
      .f_we       (b_we[b]),
      .f_addr     (b_addr[b]),
      .f_wdata    (b_wdata[b]),
      .rdata      (b_rdata[b]),
      .bist_en    (bist_en_q),
      .bist_clear (bist_clear_q),
      .bist_addr  (bist_addr_q),
      .bist_we    (bist_we_q),
      .bist_re    (bist_re_q),
      .bist_data  (bist_data_bank_q[b / 2]),
      .fail       (b_fail[b])
    );
  end

  // walk read data, three cycles after the request
  always_ff @(posedge clk) begin
    wk_bank[0]    <= wk_rd_idx[1:0];
    wk_bank[1]    <= wk_bank[0];
    wk_bank[2]    <= wk_bank[1];
    wk_tr_bank[0] <= wk_tr_idx[1:0];
    wk_tr_bank[1] <= wk_tr_bank[0];
    wk_tr_bank[2] <= wk_tr_bank[1];
  end

  assign wk_rd_data = b_rdata[wk_bank[2]];
  assign wk_tr_data = b_rdata[wk_tr_bank[2]][78:0];

  // walk, moments and chain
  slc_emit u_emit (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .test_mode     (test_mode),
    .srt_done      (srt_done),
    .srt_count     (srt_count),
    .srt_level     (srt_level),
    .wk_rd_en      (wk_rd_en),
    .wk_rd_idx     (wk_rd_idx),
    .wk_rd_data    (wk_rd_data),
    .wk_tr_en      (wk_tr_en),
    .wk_tr_idx     (wk_tr_idx),
    .wk_tr_data    (wk_tr_data),
    .wk_done       (wk_done),
    .bkt_arrive    (bkt_arrive),
    .up_start      (up_start_q),
    .up_part_valid (up_part_valid),
    .up_part_ready (up_part_ready),
    .up_part_data  (up_part_data),
    .up_part_last  (up_part_last),
    .dn_part_valid (dn_part_valid),
    .dn_part_ready (dn_part_ready),
    .dn_part_data  (dn_part_data),
    .dn_part_last  (dn_part_last),
    .up_node_valid (up_node_valid),
    .up_node_ready (up_node_ready),
    .up_node_data  (up_node_data),
    .up_node_last  (up_node_last),
    .dn_node_valid (dn_node_valid),
    .dn_node_ready (dn_node_ready),
    .dn_node_data  (dn_node_data),
    .dn_node_last  (dn_node_last),
    .bist_en       (bist_en_q),
    .bist_clear    (bist_clear_q),
    .bist_addr     (bist_addr_q),
    .bist_we       (bist_we_q),
    .bist_re       (bist_re_q),
    .bist_data     (bist_data_q),
    .bist_fail     (emit_fail),
    .emit_idle     (emit_idle)
  );

  // status outputs
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      idle <= 1'b0;
    end else begin
      idle <= load_idle && sort_idle && emit_idle;
    end
  end

  always_ff @(posedge clk) begin
    bist_fail <= {emit_fail, b_fail, a_fail};
  end

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // Assertions wait for a first reset held for 16 cycles. In a netlist
  // simulation of the top, the nine flops from the top's reset port to
  // rst_n_q start at random, and a lone low bit from them resets this slice
  // while the ten cycles of pass history behind a_pass_bound still hold
  // random state. The shortest reset allowed at the port lasts 64 cycles.
  logic       reset_seen = 1'b0;
  logic [4:0] reset_held = '0;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      if (reset_held != 5'd16) begin
        reset_held <= reset_held + 5'd1;
      end else begin
        reset_seen <= 1'b1;
      end
    end else begin
      reset_held <= '0;
    end
  end

  // pass latency
  // Without two records aimed at one bank in the last ten cycles, a record
  // captured from the source reaches the destination collar two cycles
  // later, which is five cycles from macro read to macro write.
  property p_pass_bound(logic captured, logic [127:0] record);
    @(posedge clk) disable iff (!rst_n_q || !reset_seen)
    $past(captured, 2) && !clash && !$past(clash, 1) && !$past(clash, 2) && !$past(clash, 3) && !$past(clash, 4) && !$past(clash, 5) && !$past(clash, 6) && !$past(clash, 7) && !$past(clash, 8) && !$past(clash, 9) && !$past(clash, 10)
    |-> (wr_ce[0] && wr_data[0] == $past(record, 2)) || (wr_ce[1] && wr_data[1] == $past(record, 2)) || (wr_ce[2] && wr_data[2] == $past(record, 2)) || (wr_ce[3] && wr_data[3] == $past(record, 2));
  endproperty

  a_pass_bound0: assert property (p_pass_bound(push, cap_data0));
  a_pass_bound1: assert property (p_pass_bound(push && cap_v1, cap_data1));

endmodule
