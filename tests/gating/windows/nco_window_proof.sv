// ----------------------------------------------------------------------
// nco_window_proof.sv
// Gated oscillator against release 1.0 inside the window
// ----------------------------------------------------------------------

module nco_window_proof
  import sova_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start_request,
  input  logic                    stop_request,
  input  logic [DOPPLER_BITS-1:0] nco_doppler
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

  logic lookup_window;

  // A window one cycle short misses the lookup of a last read.
`ifdef WRONG_WINDOW
  assign lookup_window = |reading_delay[2:1];
`else
  assign lookup_window = |reading_delay[3:1];
`endif

  // ==================================================================
  // Units
  // ==================================================================

  logic signed [11:0] gated_sine_even;
  logic signed [11:0] gated_cosine_even;
  logic signed [11:0] gated_sine_odd;
  logic signed [11:0] gated_cosine_odd;
  logic signed [11:0] reference_sine_even;
  logic signed [11:0] reference_cosine_even;
  logic signed [11:0] reference_sine_odd;
  logic signed [11:0] reference_cosine_odd;

  nco u_gated (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .nco_enable    (reading),
    .nco_start     (nco_start),
    .lookup_window (lookup_window),
    .nco_doppler   (nco_doppler),
    .sine_even     (gated_sine_even),
    .cosine_even   (gated_cosine_even),
    .sine_odd      (gated_sine_odd),
    .cosine_odd    (gated_cosine_odd)
  );

  nco_reference u_reference (
    .clk         (clk),
    .rst_n       (rst_n),
    .nco_enable  (reading),
    .nco_start   (nco_start),
    .nco_doppler (nco_doppler),
    .sine_even   (reference_sine_even),
    .cosine_even (reference_cosine_even),
    .sine_odd    (reference_sine_odd),
    .cosine_odd  (reference_cosine_odd)
  );

  // ==================================================================
  // Outputs taken by the derotator
  // ==================================================================

  always_comb begin
    if (reset_seen && !clk && reading_delay[4]) begin
      assert (gated_sine_even == reference_sine_even);
      assert (gated_cosine_even == reference_cosine_even);
      assert (gated_sine_odd == reference_sine_odd);
      assert (gated_cosine_odd == reference_cosine_odd);
    end
  end

endmodule
