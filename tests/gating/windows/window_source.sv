// ----------------------------------------------------------------------
// window_source.sv
// Ring reads, tags and reading window for the proofs
// ----------------------------------------------------------------------

module window_source
  import sova_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_request,
  input  logic        stop_request,
  output logic        reset_seen,
  output logic        reading,
  output logic        nco_start,
  output logic [10:1] reading_delay,
  output logic [8:1]  step_delay,
  output logic [8:1]  first_delay,
  output logic [8:1]  last_delay
);

  localparam int FILL_READS = 3;

  // ==================================================================
  // Clock and reset
  // ==================================================================

  // The clock is free, so edges come at any step. None comes before the
  // first core reset, which clears every control register.
  initial reset_seen = 1'b0;
  logic reset_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  // The reset moves only while the clock is low. A change in the high
  // phase reaches the flops at the same edges, so nothing is lost.
  always_latch begin
    if (!clk) begin
      reset_held = rst_n;
    end
  end

  always_comb begin
    assume (reset_seen || !clk);
    assume (!clk || rst_n == reset_held);
  end

  // ==================================================================
  // Read sequence
  // ==================================================================

  // Hypotheses start at any time that the ring accepts them and end after
  // at least one symbol, back to back or after a gap. The read count
  // stops at four, since only the fill reads are told apart.
  logic       hyp_start;
  logic       last_read;
  logic [2:0] read_count;

  assign last_read = reading & stop_request & (read_count >= 3'(FILL_READS));
  assign hyp_start = start_request & (~reading | last_read);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading   <= 1'b0;
      nco_start <= 1'b0;
    end else begin
      nco_start <= hyp_start;
      if (hyp_start) begin
        reading <= 1'b1;
      end else if (last_read) begin
        reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hyp_start) begin
      read_count <= '0;
    end else if (reading && read_count != 3'd4) begin
      read_count <= read_count + 3'd1;
    end
  end

  // ==================================================================
  // Tags and window
  // ==================================================================

  // Bit k of each vector is the value k cycles after the read, as the
  // units see it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_delay <= '0;
      step_delay    <= '0;
      first_delay   <= '0;
      last_delay    <= '0;
    end else begin
      reading_delay <= {reading_delay[9:1], reading};
      step_delay    <= {step_delay[7:1], reading & (read_count >= 3'(FILL_READS))};
      first_delay   <= {first_delay[7:1], reading & (read_count == 3'(FILL_READS))};
      last_delay    <= {last_delay[7:1], last_read};
    end
  end

  // ==================================================================
  // Cases reached
  // ==================================================================

  logic running;
  logic was_running = 1'b0;
  logic was_reading;
  logic none_since_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running          <= 1'b0;
      none_since_reset <= 1'b1;
    end else begin
      running <= 1'b1;
      if (hyp_start) begin
        none_since_reset <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    was_running <= running;
    was_reading <= reading;
  end

  // back to back, after a drained gap, first after reset, reset in a read
  always_comb begin
    cover (reset_seen && running && hyp_start && last_read);
    cover (reset_seen && running && hyp_start && !reading && reading_delay == '0 && !none_since_reset);
    cover (reset_seen && running && hyp_start && none_since_reset);
    cover (!rst_n && was_running && was_reading);
  end

endmodule
