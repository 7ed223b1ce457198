// ----------------------------------------------------------------------
// timing_interpolator_window_proof.sv
// Gated interpolator against release 1.0 inside the window
// ----------------------------------------------------------------------

module timing_interpolator_window_proof
  import sova_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          start_request,
  input  logic                          stop_request,
  input  logic [3:0][2*SAMPLE_BITS-1:0] ring_data,
  input  logic [1:0]                    ring_select,
  input  logic [3:0]                    ring_fraction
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
  // Window
  // ==================================================================

  logic window;

  // A window one cycle short misses the second stage of a last read.
`ifdef WRONG_WINDOW
  assign window = reading_delay[2];
`else
  assign window = |reading_delay[3:2];
`endif

  // ==================================================================
  // Units
  // ==================================================================

  logic [2*SAMPLE_BITS-1:0] gated_even;
  logic [2*SAMPLE_BITS-1:0] gated_odd;
  logic                     gated_step;
  logic                     gated_first;
  logic                     gated_last;
  logic [2*SAMPLE_BITS-1:0] reference_even;
  logic [2*SAMPLE_BITS-1:0] reference_odd;
  logic                     reference_step;
  logic                     reference_first;
  logic                     reference_last;

  timing_interpolator u_gated (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .ring_data          (ring_data),
    .ring_select        (ring_select),
    .ring_fraction      (ring_fraction),
    .ring_step          (step_delay[2]),
    .ring_first         (first_delay[2]),
    .ring_last          (last_delay[2]),
    .window             (window),
    .interpolated_even  (gated_even),
    .interpolated_odd   (gated_odd),
    .interpolated_step  (gated_step),
    .interpolated_first (gated_first),
    .interpolated_last  (gated_last)
  );

  timing_interpolator_reference u_reference (
    .clk                (clk),
    .rst_n              (rst_n),
    .ring_data          (ring_data),
    .ring_select        (ring_select),
    .ring_fraction      (ring_fraction),
    .ring_step          (step_delay[2]),
    .ring_first         (first_delay[2]),
    .ring_last          (last_delay[2]),
    .interpolated_even  (reference_even),
    .interpolated_odd   (reference_odd),
    .interpolated_step  (reference_step),
    .interpolated_first (reference_first),
    .interpolated_last  (reference_last)
  );

  // ==================================================================
  // Outputs taken by the derotator
  // ==================================================================

  always_comb begin
    if (reset_seen && !clk) begin
      assert (gated_step == reference_step);
      assert (gated_first == reference_first);
      assert (gated_last == reference_last);
      if (reading_delay[4]) begin
        assert (gated_even == reference_even);
        assert (gated_odd == reference_odd);
      end
    end
  end

endmodule
