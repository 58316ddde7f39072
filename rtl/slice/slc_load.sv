// Bucket load into buffer A at one record a cycle, in arrival order, with the
// digit-0 histogram counted on the way. A belongs to one bucket from its first
// record until the sort has read it for the last time in pass 11.
module slc_load (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ld_valid,
  input  logic         ld_last,
  input  logic [127:0] ld_data,
  input  logic [4:0]   ld_level,
  input  logic         sort_take,
  input  logic         a_release,
  output logic         wr_en,
  output logic [9:0]   wr_idx,
  output logic [127:0] wr_data,
  output logic         cnt_en,
  output logic [5:0]   cnt_digit,
  output logic         bkt_arrive,
  output logic         ld_free,
  output logic         bkt_ready,
  output logic [10:0]  bkt_count,
  output logic [4:0]   bkt_level,
  output logic         load_idle
);

  typedef enum logic [1:0] {
    Free,
    Load,
    Wait,
    Sort
  } state_t;

  state_t state;
  state_t state_next;
  logic   take;
  logic   closing;
  logic   at_end;

  assign take    = ld_valid && (state == Free || state == Load);
  assign closing = take && (ld_last || at_end);

  always_comb begin
    state_next = state;
    case (state)
      Free: begin
        if (take) begin
          state_next = closing ? Wait : Load;
        end
      end
      Load: begin
        if (closing) begin
          state_next = Wait;
        end
      end
      Wait: begin
        if (sort_take) begin
          state_next = Sort;
        end
      end
      default: begin
        if (a_release) begin
          state_next = Free;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= Free;
      ld_free    <= 1'b0;
      bkt_ready  <= 1'b0;
      bkt_arrive <= 1'b0;
    end else begin
      state      <= state_next;
      ld_free    <= (state == Free && !ld_valid) || (state == Sort && a_release);
      bkt_ready  <= state_next == Wait;
      bkt_arrive <= take && state == Free;
    end
  end

  // record index and bucket facts
  always_ff @(posedge clk) begin
    if (!rst_n || closing) begin
      wr_idx <= '0;
      at_end <= 1'b0;
    end else if (take) begin
      wr_idx <= wr_idx + 10'd1;
      at_end <= wr_idx == 10'd1022;
    end
  end

  always_ff @(posedge clk) begin
    if (take && state == Free) begin
      bkt_level <= ld_level;
    end
    if (closing) begin
      bkt_count <= {1'b0, wr_idx} + 11'd1;
    end
  end

  // write into A and count digit 0
  assign wr_en     = take;
  assign wr_data   = ld_data;
  // A record is only offered while the load takes it, so the count needs
  // no state.
  assign cnt_en    = ld_valid;
  assign cnt_digit = ld_data[5:0];
  assign load_idle = state == Free;

  // Assertions wait for the first reset, because a slice's reset can come
  // from flops that start at random in a netlist simulation of the top.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_end_exact:      assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) at_end == (wr_idx == 10'd1023));
  a_ready_exact:    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) bkt_ready == (state == Wait));
  a_free_exact:     assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) $past(rst_n) |-> ld_free == (state == Free));
  a_load_when_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) ld_valid |-> state == Free || state == Load);

endmodule
