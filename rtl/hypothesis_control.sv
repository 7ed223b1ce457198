// ----------------------------------------------------------------------
// hypothesis_control.sv
// Burst framing, hypothesis scheduling and best selection
// ----------------------------------------------------------------------

module hypothesis_control
  import sova_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,

  // channelizer link
  input  logic                                     chan_valid,
  input  logic                                     chan_first,
  output logic                                     chan_ready,

  // burst writing
  output logic                                     write_start,
  output logic                                     write_sample,
  output logic                                     write_slot,
  input  logic                                     ring_write_idle,

  // ring fields and hold
  input  logic [HYPOTHESIS_COUNT*DOPPLER_BITS-1:0] doppler,
  input  logic [HYPOTHESIS_COUNT*TIMING_BITS-1:0]  timing,
  input  logic [2:0]                               hypotheses,
  input  logic [SYMBOL_COUNT_BITS-1:0]             burst_limit,
  input  logic                                     hold_sync,
  output logic                                     held,

  // hypothesis start
  output logic                                     hyp_start,
  output logic                                     hyp_slot,
  output logic [SYMBOL_COUNT_BITS-1:0]             hyp_symbols,
  output logic [TIMING_BITS-1:0]                   hyp_timing,
  output logic [DOPPLER_BITS-1:0]                  hyp_doppler,
  input  logic                                     hyp_start_ready,

  // trellis
  input  logic                                     step_valid,
  input  logic                                     step_first,
  input  logic                                     normalize,
  input  logic                                     decision_valid,
  input  logic                                     decision_last,
  input  logic [METRIC_BITS-1:0]                   best_metric,

  // traceback
  input  logic                                     tail_waiting,
  input  logic                                     trace_busy,
  input  logic                                     trace_done,
  input  logic                                     trace_reading,
  input  logic [7:0]                               trace_row,
  output logic                                     trace_start,
  output logic                                     trace_bank,
  output logic                                     trace_slot,
  output logic [SYMBOL_COUNT_BITS-1:0]             trace_symbols,

  // soft store roles
  output logic                                     promote,
  output logic                                     promote_slot,

  // output stream
  input  logic                                     stream_busy,
  input  logic                                     stream_done,
  output logic                                     stream_start,
  output logic                                     stream_slot,
  output logic [SYMBOL_COUNT_BITS-1:0]             stream_symbols,
  output logic [15:0]                              stream_header
);

  // Cycles from hyp_start to the first step_valid of that hypothesis.
  localparam int FRONT_LATENCY   = 14;

  // Step 0 of a new hypothesis reaches its survivor bank FRONT_LATENCY + 2
  // cycles after hyp_start, and the traceback reads one decision row every
  // two cycles, so a start is safe once that traceback is this close to
  // row 0.
  localparam int LAST_ROWS       = FRONT_LATENCY / 2;

  // A burst this long cannot finish its forward pass before the traceback
  // ahead of it has used its tail, even behind two waiting tracebacks.
  localparam int TAIL_SAFE       = RELIABILITY_DEPTH + 9;

  localparam int LIMIT_LOW       = MIN_SYMBOLS;
  localparam int LIMIT_HIGH      = MAX_SYMBOLS;
  localparam int COUNT_BITS      = SYMBOL_COUNT_BITS + 4;
  localparam int NORM_BITS       = 7;

  // ==================================================================
  // Start-up
  // ==================================================================

  // chan_ready stays low for four cycles after reset, so that hold_sync
  // has taken the current ring_hold before a burst can start.
  logic [1:0] startup_count;
  logic       started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      startup_count <= '0;
      started       <= 1'b0;
    end else if (!started) begin
      startup_count <= startup_count + 2'd1;
      started       <= startup_count == 2'd3;
    end
  end

  // ==================================================================
  // Burst framing
  // ==================================================================

  logic                         writing;
  logic                         writing_slot;
  logic                         next_slot;
  logic [COUNT_BITS-1:0]        sample_count;
  logic [SYMBOL_COUNT_BITS-1:0] limit_symbols;
  logic [SYMBOL_COUNT_BITS-1:0] clamped_limit;
  logic [1:0]                   slot_free;
  logic [1:0]                   slot_ended;
  logic [1:0]                   slot_stored;
  logic [1:0]                   slot_ready;
  logic [SYMBOL_COUNT_BITS-1:0] slot_symbols [2];
  logic [2:0]                   trace_hypothesis;
  logic                         done_slot;
  logic                         trace_burst_end;

  logic                         accept;
  logic                         cut;
  logic                         cut_drops;
  logic                         complete;
  logic                         start_slot;
  logic                         start_ok;
  logic [SYMBOL_COUNT_BITS-1:0] cut_symbols;

  // A burst cut below 32 symbols gives its slot straight to the burst that
  // cut it, so live bursts always alternate between the two slots.
  assign cut_drops   = sample_count[COUNT_BITS-1:4] < SYMBOL_COUNT_BITS'(MIN_SYMBOLS + GUARD_SYMBOLS);
  assign start_slot  = (writing & cut_drops) ? writing_slot : next_slot;
  assign start_ok    = ((writing & cut_drops) | slot_free[next_slot]) & ~hold_sync;
  assign chan_ready  = started & (~chan_first | start_ok);
  assign accept      = chan_valid & chan_ready;

  // A presented first sample ends the burst being written even while it
  // waits for chan_ready, so that a hold can still be reached.
  assign cut         = started & chan_valid & chan_first & writing;
  assign complete    = accept & ~chan_first & writing & (sample_count == {limit_symbols + SYMBOL_COUNT_BITS'(GUARD_SYMBOLS - 1), 4'hf});
  assign cut_symbols = sample_count[COUNT_BITS-1:4] - SYMBOL_COUNT_BITS'(GUARD_SYMBOLS);

  assign write_start  = accept & chan_first;
  assign write_sample = accept & (chan_first | writing);
  assign write_slot   = start_slot;

  always_comb begin
    if (burst_limit < SYMBOL_COUNT_BITS'(LIMIT_LOW)) begin
      clamped_limit = SYMBOL_COUNT_BITS'(LIMIT_LOW);
    end else if (burst_limit > SYMBOL_COUNT_BITS'(LIMIT_HIGH)) begin
      clamped_limit = SYMBOL_COUNT_BITS'(LIMIT_HIGH);
    end else begin
      clamped_limit = burst_limit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing   <= 1'b0;
      next_slot <= 1'b0;
    end else if (write_start) begin
      writing   <= 1'b1;
      next_slot <= ~start_slot;
    end else if (cut) begin
      writing <= 1'b0;
      if (cut_drops) begin
        next_slot <= writing_slot;
      end
    end else if (complete) begin
      writing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_start) begin
      writing_slot  <= start_slot;
      sample_count  <= COUNT_BITS'(1);
      limit_symbols <= clamped_limit;
    end else if (accept & writing) begin
      sample_count <= sample_count + COUNT_BITS'(1);
    end
  end

  // burst end and storage
  always_ff @(posedge clk) begin
    if (cut & ~cut_drops) begin
      slot_symbols[writing_slot] <= cut_symbols;
    end else if (complete) begin
      slot_symbols[writing_slot] <= limit_symbols;
    end
  end

  // ==================================================================
  // Search
  // ==================================================================

  logic                         searching;
  logic                         search_slot;
  logic [2:0]                   search_hypothesis;
  logic [2:0]                   last_hypothesis [2];
  logic [1:0]                   pending;
  logic                         survivor_ok;
  logic                         tail_ok;
  logic                         search_begin;

  assign search_begin = ~searching & slot_stored[search_slot];

  // Survivor bank rule: the hypothesis two back shares the bank, and its
  // traceback must be near enough to row 0 when this one starts.
  assign survivor_ok = (pending < 2'd2)
                     | ((pending == 2'd2) & (trace_done | (trace_busy & (~trace_reading | (trace_row <= 8'(LAST_ROWS))))));
  assign tail_ok     = (slot_symbols[search_slot] >= SYMBOL_COUNT_BITS'(TAIL_SAFE)) | (pending < 2'd2) | trace_done;
  assign hyp_start   = searching & hyp_start_ready & survivor_ok & tail_ok;

  assign hyp_slot    = search_slot;
  assign hyp_symbols = slot_symbols[search_slot];
  assign hyp_timing  = timing[search_hypothesis*TIMING_BITS +: TIMING_BITS];
  assign hyp_doppler = doppler[search_hypothesis*DOPPLER_BITS +: DOPPLER_BITS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching   <= 1'b0;
      search_slot <= 1'b0;
    end else if (search_begin) begin
      searching <= 1'b1;
    end else if (hyp_start & (search_hypothesis == last_hypothesis[search_slot])) begin
      searching   <= 1'b0;
      search_slot <= ~search_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (search_begin) begin
      search_hypothesis            <= '0;
      last_hypothesis[search_slot] <= hypotheses;
    end else if (hyp_start) begin
      search_hypothesis <= search_hypothesis + 3'd1;
    end
  end

  // hypotheses started and not yet traced back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (hyp_start & ~trace_done) begin
      pending <= pending + 2'd1;
    end else if (trace_done & ~hyp_start) begin
      pending <= pending - 2'd1;
    end
  end

  // ==================================================================
  // Slot states
  // ==================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_free   <= 2'b11;
      slot_ended  <= 2'b00;
      slot_stored <= 2'b00;
      slot_ready  <= 2'b00;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (write_start & (start_slot == 1'(slot))) begin
          slot_free[slot] <= 1'b0;
        end else if ((cut & cut_drops & (writing_slot == 1'(slot))) | (stream_done & (stream_slot == 1'(slot)))) begin
          slot_free[slot] <= 1'b1;
        end
        if (((cut & ~cut_drops) | complete) & (writing_slot == 1'(slot))) begin
          slot_ended[slot] <= 1'b1;
        end else if (ring_write_idle) begin
          slot_ended[slot] <= 1'b0;
        end
        if (slot_ended[slot] & ring_write_idle) begin
          slot_stored[slot] <= 1'b1;
        end else if (search_begin & (search_slot == 1'(slot))) begin
          slot_stored[slot] <= 1'b0;
        end
        if (trace_done & trace_burst_end & (done_slot == 1'(slot))) begin
          slot_ready[slot] <= 1'b1;
        end else if (stream_start & (stream_slot == 1'(slot))) begin
          slot_ready[slot] <= 1'b0;
        end
      end
    end
  end

  // ==================================================================
  // Scores
  // ==================================================================

  logic [NORM_BITS-1:0]  norm_count;
  logic                  score_valid;
  logic [SCORE_BITS-1:0] score;
  logic                  forward_slot;
  logic [2:0]            forward_hypothesis;
  logic [SCORE_BITS-1:0] best_score      [2];
  logic [2:0]            best_hypothesis [2];

  always_ff @(posedge clk) begin
    if (step_valid) begin
      norm_count <= step_first ? '0 : norm_count + NORM_BITS'(normalize);
    end
  end

  logic score_clk;

  clock_gate u_score_gate (
    .clk         (clk),
    .enable      (decision_valid & decision_last),
    .test_enable (scan_en),
    .gated_clk   (score_clk)
  );

  always_ff @(posedge score_clk) begin
    score <= SCORE_BITS'(best_metric) + {norm_count, 9'd0};
  end

  // Hypothesis 0 is always the best so far; later ones must be strictly lower.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_valid        <= 1'b0;
      forward_slot       <= 1'b0;
      forward_hypothesis <= '0;
    end else begin
      score_valid <= decision_valid & decision_last;
      if (score_valid) begin
        if (forward_hypothesis == last_hypothesis[forward_slot]) begin
          forward_hypothesis <= '0;
          forward_slot       <= ~forward_slot;
        end else begin
          forward_hypothesis <= forward_hypothesis + 3'd1;
        end
      end
    end
  end

  // best of each slot
  logic best_better;

  assign best_better = (forward_hypothesis == 3'd0) | (score < best_score[forward_slot]);

  // Both slots share one gate, so that each array has one write clock.
  logic best_clk;

  clock_gate u_best_gate (
    .clk         (clk),
    .enable      (score_valid & best_better),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_score[forward_slot]      <= score;
    best_hypothesis[forward_slot] <= forward_hypothesis;
  end

  // ==================================================================
  // Traceback
  // ==================================================================

  // A finished traceback whose hypothesis is still the best of its burst
  // turns its bank into the best one. A later and better hypothesis
  // overwrites the same current bank, so skipping the turn is safe.
  // A new traceback may start in the cycle the previous one reports done,
  // so it takes the slot that the finished one moves on to.
  assign trace_burst_end = trace_hypothesis == last_hypothesis[done_slot];
  assign trace_slot      = (trace_done & trace_burst_end) ? ~done_slot : done_slot;
  assign trace_start     = tail_waiting & ~trace_busy;
  assign trace_symbols   = slot_symbols[trace_slot];
  assign promote         = trace_done & (best_hypothesis[done_slot] == trace_hypothesis);
  assign promote_slot    = done_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_bank       <= 1'b0;
      done_slot        <= 1'b0;
      trace_hypothesis <= '0;
    end else begin
      if (trace_start) begin
        trace_bank <= ~trace_bank;
      end
      if (trace_done) begin
        done_slot <= trace_slot;
        if (trace_burst_end) begin
          trace_hypothesis <= '0;
        end else begin
          trace_hypothesis <= trace_hypothesis + 3'd1;
        end
      end
    end
  end

  // ==================================================================
  // Stream
  // ==================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_slot <= 1'b0;
    end else if (stream_done) begin
      stream_slot <= ~stream_slot;
    end
  end

  assign stream_start   = ~stream_busy & slot_ready[stream_slot];
  assign stream_symbols = slot_symbols[stream_slot];
  assign stream_header  = {best_hypothesis[stream_slot], best_score[stream_slot][SCORE_BITS-1:4]};

  // ==================================================================
  // Hold
  // ==================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= hold_sync & ~writing & (slot_ended == 2'b00) & (slot_stored == 2'b00) & ~searching & (pending == 2'd0);
    end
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

  start_front_end_when_ready : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || shifted) !hyp_start || hyp_start_ready);
  pending_in_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || shifted) !(hyp_start && pending == 2'd3));
  front_latency_kept : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || shifted) !(step_valid && step_first) || $past(hyp_start, FRONT_LATENCY));
`endif

endmodule
