// ----------------------------------------------------------------------
// branch_metric_window_proof.sv
// Gated branch-metric front against release 1.0 on every step
// ----------------------------------------------------------------------

module branch_metric_window_proof
  import sova_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start_request,
  input  logic                     stop_request,
  input  logic                     trellis_enable,
  input  logic [2*FILTER_BITS-1:0] filtered
);

  logic        reset_seen;
  logic        reading;
  logic        nco_start;
  logic [10:1] reading_delay;
  logic [8:1]  step_delay;
  logic [8:1]  first_delay;
  logic [8:1]  last_delay;

  window_source u_source (
    .clk           (clk),
    .rst_n         (rst_n),
    .start_request (start_request),
    .stop_request  (stop_request),
    .reset_seen    (reset_seen),
    .reading       (reading),
    .nco_start     (nco_start),
    .reading_delay (reading_delay),
    .step_delay    (step_delay),
    .first_delay   (first_delay),
    .last_delay    (last_delay)
  );

  // ==================================================================
  // Window and trellis gate
  // ==================================================================

  logic window;

  // A window one cycle short misses the sum of a last symbol.
`ifdef WRONG_WINDOW
  assign window = reading_delay[7];
`else
  assign window = |reading_delay[8:7];
`endif

  // The trellis enable is left free, so the output registers may load in
  // any cycle.
  logic trellis_clk;

  clock_gate u_trellis_gate (
    .clk         (clk),
    .enable      (trellis_enable),
    .test_enable (1'b0),
    .gated_clk   (trellis_clk)
  );

  // ==================================================================
  // Units
  // ==================================================================

  logic                                gated_valid_early;
  logic                                gated_valid;
  logic                                gated_first;
  logic                                gated_last;
  logic [BRANCH_COUNT*BRANCH_BITS-1:0] gated_metrics;
  logic                                reference_valid_early;
  logic                                reference_valid;
  logic                                reference_first;
  logic                                reference_last;
  logic [BRANCH_COUNT*BRANCH_BITS-1:0] reference_metrics;

  branch_metric u_gated (
    .clk              (clk),
    .trellis_clk      (trellis_clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .filtered         (filtered),
    .filtered_step    (step_delay[7]),
    .filtered_first   (first_delay[7]),
    .filtered_last    (last_delay[7]),
    .window           (window),
    .step_valid_early (gated_valid_early),
    .step_valid       (gated_valid),
    .step_first       (gated_first),
    .step_last        (gated_last),
    .step_metrics     (gated_metrics)
  );

  branch_metric_reference u_reference (
    .clk              (clk),
    .trellis_clk      (trellis_clk),
    .rst_n            (rst_n),
    .filtered         (filtered),
    .filtered_step    (step_delay[7]),
    .filtered_first   (first_delay[7]),
    .filtered_last    (last_delay[7]),
    .step_valid_early (reference_valid_early),
    .step_valid       (reference_valid),
    .step_first       (reference_first),
    .step_last        (reference_last),
    .step_metrics     (reference_metrics)
  );

  // ==================================================================
  // Outputs taken by the trellis
  // ==================================================================

  always_comb begin
    if (reset_seen && !clk) begin
      assert (gated_valid_early == reference_valid_early);
      assert (gated_valid == reference_valid);
      assert (gated_first == reference_first);
      assert (gated_last == reference_last);
      if (reference_valid) begin
        assert (gated_metrics == reference_metrics);
      end
    end
  end

endmodule
