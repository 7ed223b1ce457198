// ----------------------------------------------------------------------
// matched_filter.sv
// Laurent main-pulse filter at two samples per symbol
// ----------------------------------------------------------------------

module matched_filter
  import sova_pkg::*;
  import sova_tables_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [2*SAMPLE_BITS-1:0] derotated_even,
  input  logic [2*SAMPLE_BITS-1:0] derotated_odd,
  input  logic                     derotated_step,
  input  logic                     derotated_first,
  input  logic                     derotated_last,
  input  logic                     window,
  output logic [2*FILTER_BITS-1:0] filtered,
  output logic                     filtered_step,
  output logic                     filtered_first,
  output logic                     filtered_last
);

  localparam int CHANNELS = 2;
  localparam int SUM_BITS = SAMPLE_BITS + 10;
  localparam int PAIRS    = 3;

  // Transposed form: each pair of samples adds its two taps to the sum of
  // the symbol begun one pair earlier, and symbol t completes with sample
  // 2t+6 of pair t+3. A symbol's sum holds only its own pairs, so
  // hypotheses that follow each other do not mix.
  logic signed [SAMPLE_BITS-1:0] even [CHANNELS];
  logic signed [SAMPLE_BITS-1:0] odd  [CHANNELS];
  logic signed [SUM_BITS-1:0]    partial [CHANNELS][PAIRS];
  logic signed [SUM_BITS-1:0]    complete [CHANNELS];

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      even[channel]     = derotated_even[channel*SAMPLE_BITS +: SAMPLE_BITS];
      odd[channel]      = derotated_odd[channel*SAMPLE_BITS +: SAMPLE_BITS];
      complete[channel] = partial[channel][PAIRS-1] + SUM_BITS'(even[channel]) * MF_TAP[6];
    end
  end

  // The filter loads only in the sixth cycle after each read. After an
  // idle gap the sums still hold the last hypothesis, so the outputs of the
  // three fill reads differ from those of a free-running filter. They carry
  // no step, and the first symbol starts afresh from its first pair.
  logic filter_clk;

  clock_gate u_filter_gate (
    .clk         (clk),
    .enable      (window),
    .test_enable (scan_en),
    .gated_clk   (filter_clk)
  );

  // partial sums
  always_ff @(posedge filter_clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      partial[channel][0] <= SUM_BITS'(even[channel]) * MF_TAP[0]
                           + SUM_BITS'(odd[channel]) * MF_TAP[1]
                           + SUM_BITS'(2 ** (MF_SHIFT - 1));
      for (int pair = 1; pair < PAIRS; pair++) begin
        partial[channel][pair] <= partial[channel][pair-1]
                                + SUM_BITS'(even[channel]) * MF_TAP[2*pair]
                                + SUM_BITS'(odd[channel]) * MF_TAP[2*pair+1];
      end
    end
  end

  // scaling
  function automatic logic [FILTER_BITS-1:0] scale(input logic signed [SUM_BITS-1:0] sum);
    logic signed [SUM_BITS-MF_SHIFT-1:0] shifted;
    shifted = sum[SUM_BITS-1:MF_SHIFT];
    if (shifted > (SUM_BITS-MF_SHIFT)'(2 ** (FILTER_BITS - 1) - 1)) begin
      return {1'b0, {(FILTER_BITS-1){1'b1}}};
    end
    if (shifted < -(SUM_BITS-MF_SHIFT)'(2 ** (FILTER_BITS - 1))) begin
      return {1'b1, {(FILTER_BITS-1){1'b0}}};
    end
    return shifted[FILTER_BITS-1:0];
  endfunction

  always_ff @(posedge filter_clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      filtered[channel*FILTER_BITS +: FILTER_BITS] <= scale(complete[channel]);
    end
  end

  // tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filtered_step  <= 1'b0;
      filtered_first <= 1'b0;
      filtered_last  <= 1'b0;
    end else begin
      filtered_step  <= derotated_step;
      filtered_first <= derotated_first;
      filtered_last  <= derotated_last;
    end
  end

endmodule
