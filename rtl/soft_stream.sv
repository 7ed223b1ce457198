// ----------------------------------------------------------------------
// soft_stream.sv
// Header and soft-bit beats on the output stream
// ----------------------------------------------------------------------

module soft_stream
  import sova_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // burst to send
  input  logic                         stream_start,
  input  logic                         stream_slot,
  input  logic [SYMBOL_COUNT_BITS-1:0] stream_symbols,
  input  logic [15:0]                  stream_header,
  output logic                         stream_busy,
  output logic                         stream_done,

  // soft store reads
  output logic                         read_enable,
  output logic                         read_slot,
  output logic [SYMBOL_COUNT_BITS-1:0] read_step,
  input  logic [SOFT_BITS-1:0]         read_data,

  // output stream
  output logic                         soft_valid,
  input  logic                         soft_ready,
  output logic                         soft_last,
  output logic [15:0]                  soft_data
);

  // ==================================================================
  // Reads
  // ==================================================================

  // Step 2i is the low byte of beat i+1 and step 2i+1 the high byte. An
  // odd burst also reads step N, whose byte is replaced by zero.
  logic                         reading;
  logic [SYMBOL_COUNT_BITS-1:0] final_step;
  logic                         symbols_odd;
  logic [1:0]                   arrival;
  logic [1:0]                   arrival_high;
  logic [1:0]                   arrival_final;
  logic                         staged;
  logic                         staged_final;
  logic                         output_free;
  logic                         low_allowed;
  logic                         beat_ready;
  logic                         beat_final;

  // A low byte may be read only if the beat ahead of it is sure to have
  // left the read data by the time the byte lands there.
  assign output_free = ~soft_valid | soft_ready;
  assign low_allowed = output_free | ~(staged | arrival_high[1] | arrival_high[0]);
  assign read_enable = reading & (read_step[0] | low_allowed);
  assign beat_ready  = (arrival[1] & arrival_high[1]) | staged;
  assign beat_final  = staged ? staged_final : arrival_final[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_busy   <= 1'b0;
      reading       <= 1'b0;
      arrival       <= 2'b00;
      staged        <= 1'b0;
    end else begin
      if (stream_start) begin
        stream_busy <= 1'b1;
        reading     <= 1'b1;
      end else begin
        if (soft_valid & soft_ready & soft_last) begin
          stream_busy <= 1'b0;
        end
        if (read_enable & (read_step == final_step)) begin
          reading <= 1'b0;
        end
      end
      arrival <= {arrival[0], read_enable};
      staged  <= beat_ready & ~output_free;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_start) begin
      read_slot   <= stream_slot;
      read_step   <= '0;
      final_step  <= (stream_symbols - SYMBOL_COUNT_BITS'(1)) | SYMBOL_COUNT_BITS'(1);
      symbols_odd <= stream_symbols[0];
    end else if (read_enable) begin
      read_step <= read_step + SYMBOL_COUNT_BITS'(1);
    end
    arrival_high  <= {arrival_high[0], read_enable & read_step[0]};
    arrival_final <= {arrival_final[0], read_enable & (read_step == final_step)};
    if (beat_ready) begin
      staged_final <= beat_final;
    end
  end

  // ==================================================================
  // Beats
  // ==================================================================

  logic [SOFT_BITS-1:0] low_hold;
  logic [SOFT_BITS-1:0] high_byte;

  assign high_byte = (beat_final & symbols_odd) ? '0 : read_data;

  always_ff @(posedge clk) begin
    if (arrival[1] & ~arrival_high[1]) begin
      low_hold <= read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_valid <= 1'b0;
      soft_last  <= 1'b0;
    end else if (stream_start) begin
      soft_valid <= 1'b1;
      soft_last  <= 1'b0;
    end else if (beat_ready & output_free) begin
      soft_valid <= 1'b1;
      soft_last  <= beat_final;
    end else if (soft_ready) begin
      soft_valid <= 1'b0;
    end
  end

  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (stream_start | (beat_ready & output_free)),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    soft_data <= stream_start ? stream_header : {high_byte, low_hold};
  end

  assign stream_done = soft_valid & soft_ready & soft_last;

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

  start_when_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || shifted) !(stream_start && stream_busy));
  beat_not_lost : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || shifted) !(arrival[1] && staged));
`endif

endmodule
