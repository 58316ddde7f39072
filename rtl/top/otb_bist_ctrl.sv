// Memory BIST sequencer at the west end. A request from the APB side holds
// dispatch at the next bucket boundary, and once the whole block has been
// quiet for a while we run March C- over every macro at one operation a
// cycle through the broadcast stages. After the last read has had time to
// reach every fail flag, the end event goes back to the APB side, which
// copies the flags and then drops its request.
module otb_bist_ctrl #(
  parameter int SLICES = 8
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       bist_req,
  output logic       bist_end,

  output logic       hold,
  input  logic       quiet,

  output logic       bist_en,
  output logic       bist_clear,
  output logic [7:0] bist_addr,
  output logic       bist_we,
  output logic       bist_re,
  output logic       bist_data
);

  // The quiet chain mixes samples up to a chain length apart, so we want it
  // high for longer than that before trusting it.
  localparam int QUIET_CYCLES = 2 * SLICES + 4;
  localparam int FLUSH_CYCLES = SLICES + 16;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    CLEAR,
    MARCH,
    FLUSH,
    DONE
  } state_t;

  state_t     state_q;
  logic       req_sync;
  logic [5:0] wait_q;
  logic       wait_run;
  logic [2:0] element_q;
  logic [2:0] element_next;
  logic       phase_q;
  logic [7:0] addr_q;
  logic       down_q;
  logic       pair_q;
  logic       turn_q;
  logic       step_addr;
  logic       element_end;
  logic       addr_turn;
  logic       addr_move;
  logic [7:0] addr_next;

  cell_sync u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_req),
    .q     (req_sync)
  );

  // March C- elements
  // 0 up (w0), 1 up (r0 w1), 2 up (r1 w0), 3 down (r0 w1), 4 down (r1 w0),
  // 5 up (r0). The direction, the read-write pairing and the turn at the
  // element's end are kept in flops beside the element number.
  assign element_next = element_q + 3'd1;
  assign step_addr    = ~pair_q | phase_q;
  assign element_end  = step_addr & (addr_q == (down_q ? 8'd0 : 8'd255));

  always_ff @(posedge clk) begin
    if (!rst_n || state_q == CLEAR) begin
      down_q <= 1'b0;
      pair_q <= 1'b0;
      turn_q <= 1'b0;
    end else if (state_q == MARCH && element_end) begin
      down_q <= (element_next == 3'd3) | (element_next == 3'd4);
      pair_q <= (element_next != 3'd0) & (element_next != 3'd5);
      turn_q <= (element_next == 3'd2) | (element_next == 3'd4) | (element_next == 3'd5);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q   <= IDLE;
      element_q <= 3'd0;
      phase_q   <= 1'b0;
      bist_end  <= 1'b0;
    end else if (!req_sync && state_q != IDLE) begin
      state_q  <= IDLE;
      bist_end <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (req_sync) begin
            state_q <= WAIT;
          end
        end

        WAIT: begin
          if (wait_q == 6'(QUIET_CYCLES)) begin
            state_q <= CLEAR;
          end
        end

        CLEAR: begin
          state_q   <= MARCH;
          element_q <= 3'd0;
          phase_q   <= 1'b0;
        end

        MARCH: begin
          phase_q <= pair_q & ~phase_q;
          if (element_end && element_q == 3'd5) begin
            state_q <= FLUSH;
          end else if (element_end) begin
            element_q <= element_next;
          end
        end

        FLUSH: begin
          if (wait_q == 6'(FLUSH_CYCLES)) begin
            state_q  <= DONE;
            bist_end <= 1'b1;
          end
        end

        default: begin
          bist_end <= 1'b1;
        end
      endcase
    end
  end

  // March address
  // Elements 2 to 3 and 4 to 5 turn round on the same address, and the
  // last element ends where it stands.
  assign addr_turn = element_end & turn_q;
  assign addr_move = (state_q == MARCH) & step_addr & ~addr_turn;
  assign addr_next = down_q ? addr_q - 8'd1 : addr_q + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || state_q == CLEAR) begin
      addr_q <= 8'd0;
    end else if (addr_move) begin
      addr_q <= addr_next;
    end
  end

  // quiet and flush counter
  assign wait_run = ((state_q == WAIT) & quiet) | (state_q == FLUSH);

  always_ff @(posedge clk) begin
    if (!rst_n || !wait_run) begin
      wait_q <= 6'd0;
    end else begin
      wait_q <= wait_q + 6'd1;
    end
  end

  // broadcast, registered by the first stage
  assign hold       = (state_q != IDLE) & (state_q != DONE);
  assign bist_en    = (state_q == CLEAR) | (state_q == MARCH);
  assign bist_clear = (state_q == CLEAR);
  assign bist_addr  = addr_q;
  assign bist_we    = (state_q == MARCH) & (pair_q ? phase_q : (element_q == 3'd0));
  assign bist_re    = (state_q == MARCH) & (pair_q ? ~phase_q : (element_q == 3'd5));

  always_comb begin
    case (element_q)
      3'd1, 3'd3: bist_data = phase_q;
      3'd2, 3'd4: bist_data = ~phase_q;
      default:    bist_data = 1'b0;
    endcase
  end

endmodule
