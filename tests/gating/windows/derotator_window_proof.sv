// ----------------------------------------------------------------------
// derotator_window_proof.sv
// Gated derotator against release 1.0 inside the window
// ----------------------------------------------------------------------

module derotator_window_proof
  import sova_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start_request,
  input  logic                     stop_request,
  input  logic [2*SAMPLE_BITS-1:0] interpolated_even,
  input  logic [2*SAMPLE_BITS-1:0] interpolated_odd,
  input  logic signed [11:0]       sine_even,
  input  logic signed [11:0]       cosine_even,
  input  logic signed [11:0]       sine_odd,
  input  logic signed [11:0]       cosine_odd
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

  // A window one cycle short misses the scaling of a last read.
`ifdef WRONG_WINDOW
  assign window = reading_delay[4];
`else
  assign window = |reading_delay[5:4];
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

  derotator u_gated (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .interpolated_even  (interpolated_even),
    .interpolated_odd   (interpolated_odd),
    .interpolated_step  (step_delay[4]),
    .interpolated_first (first_delay[4]),
    .interpolated_last  (last_delay[4]),
    .window             (window),
    .sine_even          (sine_even),
    .cosine_even        (cosine_even),
    .sine_odd           (sine_odd),
    .cosine_odd         (cosine_odd),
    .derotated_even     (gated_even),
    .derotated_odd      (gated_odd),
    .derotated_step     (gated_step),
    .derotated_first    (gated_first),
    .derotated_last     (gated_last)
  );

  derotator_reference u_reference (
    .clk                (clk),
    .rst_n              (rst_n),
    .interpolated_even  (interpolated_even),
    .interpolated_odd   (interpolated_odd),
    .interpolated_step  (step_delay[4]),
    .interpolated_first (first_delay[4]),
    .interpolated_last  (last_delay[4]),
    .sine_even          (sine_even),
    .cosine_even        (cosine_even),
    .sine_odd           (sine_odd),
    .cosine_odd         (cosine_odd),
    .derotated_even     (reference_even),
    .derotated_odd      (reference_odd),
    .derotated_step     (reference_step),
    .derotated_first    (reference_first),
    .derotated_last     (reference_last)
  );

  // ==================================================================
  // Outputs taken by the matched filter
  // ==================================================================

  always_comb begin
    if (reset_seen && !clk) begin
      assert (gated_step == reference_step);
      assert (gated_first == reference_first);
      assert (gated_last == reference_last);
      if (reading_delay[6]) begin
        assert (gated_even == reference_even);
        assert (gated_odd == reference_odd);
      end
    end
  end

endmodule
