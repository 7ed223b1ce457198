// ----------------------------------------------------------------------
// matched_filter_window_proof.sv
// Gated matched filter against release 1.0 on every symbol
// ----------------------------------------------------------------------

module matched_filter_window_proof
  import sova_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start_request,
  input  logic                     stop_request,
  input  logic [2*SAMPLE_BITS-1:0] derotated_even,
  input  logic [2*SAMPLE_BITS-1:0] derotated_odd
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

  // The window is one cycle long, so the bad one comes a cycle late.
`ifdef WRONG_WINDOW
  assign window = reading_delay[7];
`else
  assign window = reading_delay[6];
`endif

  // ==================================================================
  // Units
  // ==================================================================

  logic [2*FILTER_BITS-1:0] gated_filtered;
  logic                     gated_step;
  logic                     gated_first;
  logic                     gated_last;
  logic [2*FILTER_BITS-1:0] reference_filtered;
  logic                     reference_step;
  logic                     reference_first;
  logic                     reference_last;

  matched_filter u_gated (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .derotated_even  (derotated_even),
    .derotated_odd   (derotated_odd),
    .derotated_step  (step_delay[6]),
    .derotated_first (first_delay[6]),
    .derotated_last  (last_delay[6]),
    .window          (window),
    .filtered        (gated_filtered),
    .filtered_step   (gated_step),
    .filtered_first  (gated_first),
    .filtered_last   (gated_last)
  );

  matched_filter_reference u_reference (
    .clk             (clk),
    .rst_n           (rst_n),
    .derotated_even  (derotated_even),
    .derotated_odd   (derotated_odd),
    .derotated_step  (step_delay[6]),
    .derotated_first (first_delay[6]),
    .derotated_last  (last_delay[6]),
    .filtered        (reference_filtered),
    .filtered_step   (reference_step),
    .filtered_first  (reference_first),
    .filtered_last   (reference_last)
  );

  // ==================================================================
  // Outputs taken by the branch metrics
  // ==================================================================

  // The branch metrics use a filter output only as a symbol. The outputs
  // of the fill reads differ after an idle gap, and the first symbol
  // takes no previous one.
  always_comb begin
    if (reset_seen && !clk) begin
      assert (gated_step == reference_step);
      assert (gated_first == reference_first);
      assert (gated_last == reference_last);
      if (reference_step) begin
        assert (gated_filtered == reference_filtered);
      end
    end
  end

endmodule
