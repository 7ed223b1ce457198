// ----------------------------------------------------------------------
// traceback.sv
// Full-burst traceback and soft-bit assembly
// ----------------------------------------------------------------------

module traceback
  import sova_pkg::*;
#(
  localparam int STATE_BITS = 3
)
(
  input  logic                                                   clk,
  input  logic                                                   rst_n,
  input  logic                                                   scan_en,

  // tail of the finished forward pass
  input  logic                                                   decision_valid,
  input  logic                                                   decision_last,
  input  logic [2:0]                                             best_state,
  input  logic [(RELIABILITY_DEPTH-STATE_BITS)*RELIABILITY_BITS-1:0] tail_reliability,
  output logic [2:0]                                             tail_state,
  output logic                                                   tail_waiting,

  // control
  input  logic                                                   trace_start,
  input  logic                                                   trace_bank,
  input  logic                                                   trace_slot,
  input  logic [SYMBOL_COUNT_BITS-1:0]                           trace_symbols,
  output logic                                                   trace_busy,
  output logic                                                   trace_done,
  output logic                                                   trace_reading,
  output logic [7:0]                                             trace_row,

  // survivor reads
  output logic                                                   survivor_read_enable,
  output logic                                                   survivor_read_bank,
  output logic [7:0]                                             survivor_read_row,
  input  logic [31:0]                                            survivor_read_data,

  // soft-bit writes
  output logic                                                   soft_write_enable,
  output logic                                                   soft_write_slot,
  output logic [SYMBOL_COUNT_BITS-1:0]                           soft_write_step,
  output logic [SOFT_BITS-1:0]                                   soft_write_data
);

  localparam int INDEX_BITS      = 5;
  localparam int RELIABLE        = 2 ** RELIABILITY_BITS - 1;

  // Step k needs the decisions of survivor word k and the reliability of
  // word k + L. Reads alternate between a decision row and a reliability
  // row, each serving two steps, so the reliability rows run ceil(L/2)
  // rows above the decision rows. For odd L the reliability stage runs one
  // cycle behind the state walk, which lines both row pairs up.
  localparam int ROW_OFFSET      = (RELIABILITY_DEPTH + 1) / 2;
  localparam int LAG             = RELIABILITY_DEPTH % 2;

  // ==================================================================
  // Tail capture
  // ==================================================================

  logic                        capture;
  logic [RELIABILITY_BITS-1:0] tail [RELIABILITY_DEPTH-STATE_BITS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture      <= 1'b0;
      tail_waiting <= 1'b0;
    end else begin
      capture      <= decision_valid & decision_last;
      tail_waiting <= capture | (tail_waiting & ~trace_start);
    end
  end

  always_ff @(posedge clk) begin
    if (decision_valid & decision_last) begin
      tail_state <= best_state;
    end
  end

  logic tail_clk;

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    for (int entry = STATE_BITS; entry < RELIABILITY_DEPTH; entry++) begin
      tail[entry-STATE_BITS] <= tail_reliability[(entry-STATE_BITS)*RELIABILITY_BITS +: RELIABILITY_BITS];
    end
  end

  // ==================================================================
  // Row reads
  // ==================================================================

  // Frame i reads decision row r at cycle 2i-3 and reliability row
  // r + ROW_OFFSET at cycle 2i-2, counted from the first state step.
  logic [7:0] start_row;
  logic       reliability_phase;
  logic [7:0] row;
  logic       read_bank;
  logic [3:0] reliability_wait;

  assign start_row = 8'((trace_symbols - SYMBOL_COUNT_BITS'(1)) >> 1);

  // With the lag, the last reliability row belongs to one frame past row 0,
  // whose row count has wrapped to all ones.
  localparam logic [7:0] LAST_ROW = (LAG == 1) ? 8'hff : 8'h00;

  logic reading;
  logic decision_phase;

  assign decision_phase = ~reliability_phase & (row != 8'hff);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else if (trace_start) begin
      reading <= 1'b1;
    end else if (reliability_phase & (row == LAST_ROW)) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (trace_start) begin
      row                <= start_row;
      reliability_phase  <= 1'b1;
      reliability_wait   <= 4'(ROW_OFFSET);
      read_bank          <= trace_bank;
      soft_write_slot    <= trace_slot;
    end else if (reading) begin
      reliability_phase <= ~reliability_phase;
      if (reliability_phase) begin
        row <= row - 8'd1;
        if (reliability_wait != 4'd0) begin
          reliability_wait <= reliability_wait - 4'd1;
        end
      end
    end
  end

  assign trace_reading        = reading & (row != 8'hff);
  assign trace_row            = row;
  assign survivor_read_enable = trace_start | (reading & (decision_phase | (reliability_phase & (reliability_wait == 4'd0))));
  assign survivor_read_bank   = trace_start ? trace_bank : read_bank;
  assign survivor_read_row    = trace_start ? start_row : (reliability_phase ? row + 8'(ROW_OFFSET) : row);

  // ==================================================================
  // State walk
  // ==================================================================

  logic [1:0]                   start_delay;
  logic [1:0]                   decision_arrival;
  logic [15:0]                  decision_hold;
  logic                         walking;
  logic [SYMBOL_COUNT_BITS-1:0] walk_step;
  logic                         walk_phantom;
  logic [2:0]                   state;
  logic [7:0]                   walk_decision;

  // An odd burst starts at step N, one past the end, so that every frame
  // holds an odd and an even step. That step only keeps the state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay      <= '0;
      decision_arrival <= '0;
      walking          <= 1'b0;
    end else begin
      start_delay      <= {start_delay[0], trace_start};
      decision_arrival <= {decision_arrival[0], trace_start | (reading & decision_phase)};
      if (start_delay[1]) begin
        walking <= 1'b1;
      end else if (walk_step == '0) begin
        walking <= 1'b0;
      end
    end
  end

  assign walk_decision = walk_step[0] ? decision_hold[15:8] : decision_hold[7:0];

  logic decision_clk;

  clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (decision_arrival[1]),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    decision_hold <= {survivor_read_data[23:16], survivor_read_data[7:0]};
  end

  always_ff @(posedge clk) begin
    if (trace_start) begin
      walk_step    <= {start_row, 1'b1};
      walk_phantom <= trace_symbols[0];
      state        <= tail_state;
    end else if (walking) begin
      walk_step    <= walk_step - SYMBOL_COUNT_BITS'(1);
      walk_phantom <= 1'b0;
      if (!walk_phantom) begin
        state <= {walk_decision[state], state[2:1]};
      end
    end
  end

  // ==================================================================
  // Soft bits
  // ==================================================================

  logic                         soft_valid;
  logic [SYMBOL_COUNT_BITS-1:0] soft_step;
  logic                         soft_phantom;
  logic                         soft_bit;

  if (LAG == 1) begin : g_lag
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        soft_valid <= 1'b0;
      end else begin
        soft_valid <= walking;
      end
    end
    always_ff @(posedge clk) begin
      soft_step    <= walk_step;
      soft_phantom <= walk_phantom;
      soft_bit     <= state[0];
    end
  end else begin : g_no_lag
    assign soft_valid   = walking;
    assign soft_step    = walk_step;
    assign soft_phantom = walk_phantom;
    assign soft_bit     = state[0];
  end

  // The first step of a reliability row pair takes the row straight from
  // the read data, the second from the half kept here.
  logic                        word_odd;
  logic [RELIABILITY_BITS-1:0] reliability_hold;
  logic [INDEX_BITS-1:0]       tail_index;
  logic                        tail_phase;
  logic [RELIABILITY_BITS-1:0] magnitude;
  logic                        soft_real;

  assign word_odd   = soft_step[0] ^ RELIABILITY_DEPTH[0];
  assign tail_phase = tail_index < INDEX_BITS'(RELIABILITY_DEPTH);
  assign soft_real  = soft_valid & ~soft_phantom;

  always_ff @(posedge clk) begin
    if (word_odd) begin
      reliability_hold <= survivor_read_data[13:8];
    end
  end

  always_comb begin
    if (!tail_phase) begin
      magnitude = word_odd ? survivor_read_data[29:24] : reliability_hold;
    end else begin
      magnitude = RELIABILITY_BITS'(RELIABLE);
      for (int entry = STATE_BITS; entry < RELIABILITY_DEPTH; entry++) begin
        if (tail_index == INDEX_BITS'(entry)) begin
          magnitude = tail[entry-STATE_BITS];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (trace_start) begin
      tail_index <= '0;
    end else if (soft_real & tail_phase) begin
      tail_index <= tail_index + INDEX_BITS'(1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_write_enable <= 1'b0;
      trace_busy        <= 1'b0;
      trace_done        <= 1'b0;
    end else begin
      soft_write_enable <= soft_real;
      if (trace_start) begin
        trace_busy <= 1'b1;
      end else if (soft_valid & (soft_step == '0)) begin
        trace_busy <= 1'b0;
      end
      trace_done <= soft_valid & (soft_step == '0);
    end
  end

  // The soft bank takes these only when soft_write_enable follows, so
  // they load only on the steps that are written.
  logic soft_write_clk;

  clock_gate u_soft_write_gate (
    .clk         (clk),
    .enable      (soft_real),
    .test_enable (scan_en),
    .gated_clk   (soft_write_clk)
  );

  always_ff @(posedge soft_write_clk) begin
    soft_write_step <= soft_step;
    soft_write_data <= soft_bit ? SOFT_BITS'(magnitude) : -SOFT_BITS'(magnitude);
  end

  // ==================================================================
  // Checks
  // ==================================================================

  // A shift leaves every register undefined until the core reset that
  // must follow it, so the checks rest from the first shift edge to that
  // reset. Synthesis leaves the checks and their flag out.
`ifndef SYNTHESIS
  logic shifted = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted <= 1'b0;
    end else if (scan_en) begin
      shifted <= 1'b1;
    end
  end

  one_trace_at_a_time : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || shifted) !(trace_start && trace_busy));
  tail_kept_until_used : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || shifted) !(capture && (tail_waiting || (trace_busy && tail_phase))));
`endif

endmodule
