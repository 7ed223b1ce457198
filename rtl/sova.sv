// ----------------------------------------------------------------------
// sova.sv
// Soft-output Viterbi GMSK equalizer, top level
// ----------------------------------------------------------------------

module sova
  import sova_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        chan_valid,
  output logic        chan_ready,
  input  logic        chan_first,
  input  logic [15:0] chan_i,
  input  logic [15:0] chan_q,
  output logic        soft_valid,
  input  logic        soft_ready,
  output logic        soft_last,
  output logic [15:0] soft_data,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_hold,
  input  logic        ring_en,
  input  logic        ring_in,
  output logic        ring_out,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // ======================================================================
  // Resets
  // ======================================================================

  logic  reset_pins_n;
  logic  core_reset_n;
  logic  ring_reset_n;

  // A ring reset also resets the core, because the ring fields change under it.
  assign reset_pins_n = rst_n & ring_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (reset_pins_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // ======================================================================
  // Configuration ring and hold handshake
  // ======================================================================

  logic [HYPOTHESIS_COUNT*DOPPLER_BITS-1:0] doppler;
  logic [HYPOTHESIS_COUNT*TIMING_BITS-1:0]  timing;
  logic [2:0]                               hypotheses;
  logic [SYMBOL_COUNT_BITS-1:0]             burst_limit;
  logic                                     hold_sync;
  logic                                     held;

  config_ring u_config_ring (
    .clk         (ring_clk),
    .rst_n       (ring_reset_n),
    .ring_en     (ring_en),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .held        (held),
    .doppler     (doppler),
    .timing      (timing),
    .hypotheses  (hypotheses),
    .burst_limit (burst_limit)
  );

  sync_2ff u_hold_sync (
    .clk   (clk),
    .rst_n (core_reset_n),
    .d     (ring_hold),
    .q     (hold_sync)
  );

  // ======================================================================
  // Control
  // ======================================================================

  logic                         write_start;
  logic                         write_sample;
  logic                         write_slot;
  logic                         ring_write_idle;
  logic                         hyp_start;
  logic                         hyp_slot;
  logic [SYMBOL_COUNT_BITS-1:0] hyp_symbols;
  logic [TIMING_BITS-1:0]       hyp_timing;
  logic [DOPPLER_BITS-1:0]      hyp_doppler;
  logic                         hyp_start_ready;
  logic                         tail_waiting;
  logic                         trace_busy;
  logic                         trace_done;
  logic                         trace_reading;
  logic [7:0]                   trace_row;
  logic                         trace_start;
  logic                         trace_bank;
  logic                         trace_slot;
  logic [SYMBOL_COUNT_BITS-1:0] trace_symbols;
  logic                         promote;
  logic                         promote_slot;
  logic                         stream_busy;
  logic                         stream_done;
  logic                         stream_start;
  logic                         stream_slot;
  logic [SYMBOL_COUNT_BITS-1:0] stream_symbols;
  logic [15:0]                  stream_header;

  logic                                    step_valid_early;
  logic                                    step_valid;
  logic                                    step_first;
  logic                                    step_last;
  logic [BRANCH_COUNT*BRANCH_BITS-1:0]     step_metrics;
  logic                                    normalize;
  logic                                    decision_valid;
  logic                                    decision_first;
  logic                                    decision_last;
  logic [STATE_COUNT-1:0]                  decision;
  logic [STATE_COUNT*RELIABILITY_BITS-1:0] delta;
  logic [2:0]                              best_state;
  logic [METRIC_BITS-1:0]                  best_metric;

  hypothesis_control u_hypothesis_control (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .chan_valid      (chan_valid),
    .chan_first      (chan_first),
    .chan_ready      (chan_ready),
    .write_start     (write_start),
    .write_sample    (write_sample),
    .write_slot      (write_slot),
    .ring_write_idle (ring_write_idle),
    .doppler         (doppler),
    .timing          (timing),
    .hypotheses      (hypotheses),
    .burst_limit     (burst_limit),
    .hold_sync       (hold_sync),
    .held            (held),
    .hyp_start       (hyp_start),
    .hyp_slot        (hyp_slot),
    .hyp_symbols     (hyp_symbols),
    .hyp_timing      (hyp_timing),
    .hyp_doppler     (hyp_doppler),
    .hyp_start_ready (hyp_start_ready),
    .step_valid      (step_valid),
    .step_first      (step_first),
    .normalize       (normalize),
    .decision_valid  (decision_valid),
    .decision_last   (decision_last),
    .best_metric     (best_metric),
    .tail_waiting    (tail_waiting),
    .trace_busy      (trace_busy),
    .trace_done      (trace_done),
    .trace_reading   (trace_reading),
    .trace_row       (trace_row),
    .trace_start     (trace_start),
    .trace_bank      (trace_bank),
    .trace_slot      (trace_slot),
    .trace_symbols   (trace_symbols),
    .promote         (promote),
    .promote_slot    (promote_slot),
    .stream_busy     (stream_busy),
    .stream_done     (stream_done),
    .stream_start    (stream_start),
    .stream_slot     (stream_slot),
    .stream_symbols  (stream_symbols),
    .stream_header   (stream_header)
  );

  // ======================================================================
  // Decimator and sample ring
  // ======================================================================

  logic                          decimated_valid;
  logic                          decimated_first;
  logic [2*SAMPLE_BITS-1:0]      decimated_sample;
  logic                          nco_enable;
  logic                          nco_start;
  logic [DOPPLER_BITS-1:0]       nco_doppler;
  logic [3:0][2*SAMPLE_BITS-1:0] ring_data;
  logic [1:0]                    ring_select;
  logic [3:0]                    ring_fraction;
  logic                          ring_step;
  logic                          ring_first;
  logic                          ring_last;
  logic [8:1]                    reading_delay;

  cic_decimator u_cic_decimator (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .write_start      (write_start),
    .write_sample     (write_sample),
    .chan_i           (chan_i),
    .chan_q           (chan_q),
    .decimated_valid  (decimated_valid),
    .decimated_first  (decimated_first),
    .decimated_sample (decimated_sample),
    .ring_write_idle  (ring_write_idle)
  );

  sample_ring u_sample_ring (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .write_start      (write_start),
    .write_sample     (write_sample),
    .write_slot       (write_slot),
    .decimated_valid  (decimated_valid),
    .decimated_first  (decimated_first),
    .decimated_sample (decimated_sample),
    .hyp_start        (hyp_start),
    .hyp_slot         (hyp_slot),
    .hyp_symbols      (hyp_symbols),
    .hyp_timing       (hyp_timing),
    .hyp_doppler      (hyp_doppler),
    .hyp_start_ready  (hyp_start_ready),
    .nco_enable       (nco_enable),
    .nco_start        (nco_start),
    .nco_doppler      (nco_doppler),
    .ring_data        (ring_data),
    .ring_select      (ring_select),
    .ring_fraction    (ring_fraction),
    .ring_step        (ring_step),
    .ring_first       (ring_first),
    .ring_last        (ring_last),
    .reading_delay    (reading_delay)
  );

  // ======================================================================
  // Front end
  // ======================================================================

  // Each stage is gated open in the cycles, counted from a ring read, in
  // which its registers take data of that read. Fill reads are included.

  logic signed [11:0]       sine_even;
  logic signed [11:0]       cosine_even;
  logic signed [11:0]       sine_odd;
  logic signed [11:0]       cosine_odd;
  logic [2*SAMPLE_BITS-1:0] interpolated_even;
  logic [2*SAMPLE_BITS-1:0] interpolated_odd;
  logic                     interpolated_step;
  logic                     interpolated_first;
  logic                     interpolated_last;
  logic [2*SAMPLE_BITS-1:0] derotated_even;
  logic [2*SAMPLE_BITS-1:0] derotated_odd;
  logic                     derotated_step;
  logic                     derotated_first;
  logic                     derotated_last;
  logic [2*FILTER_BITS-1:0] filtered;
  logic                     filtered_step;
  logic                     filtered_first;
  logic                     filtered_last;

  nco u_nco (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .nco_enable    (nco_enable),
    .nco_start     (nco_start),
    .lookup_window (|reading_delay[3:1]),
    .nco_doppler   (nco_doppler),
    .sine_even     (sine_even),
    .cosine_even   (cosine_even),
    .sine_odd      (sine_odd),
    .cosine_odd    (cosine_odd)
  );

  timing_interpolator u_timing_interpolator (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .ring_data          (ring_data),
    .ring_select        (ring_select),
    .ring_fraction      (ring_fraction),
    .ring_step          (ring_step),
    .ring_first         (ring_first),
    .ring_last          (ring_last),
    .window             (|reading_delay[3:2]),
    .interpolated_even  (interpolated_even),
    .interpolated_odd   (interpolated_odd),
    .interpolated_step  (interpolated_step),
    .interpolated_first (interpolated_first),
    .interpolated_last  (interpolated_last)
  );

  derotator u_derotator (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .interpolated_even  (interpolated_even),
    .interpolated_odd   (interpolated_odd),
    .interpolated_step  (interpolated_step),
    .interpolated_first (interpolated_first),
    .interpolated_last  (interpolated_last),
    .window             (|reading_delay[5:4]),
    .sine_even          (sine_even),
    .cosine_even        (cosine_even),
    .sine_odd           (sine_odd),
    .cosine_odd         (cosine_odd),
    .derotated_even     (derotated_even),
    .derotated_odd      (derotated_odd),
    .derotated_step     (derotated_step),
    .derotated_first    (derotated_first),
    .derotated_last     (derotated_last)
  );

  matched_filter u_matched_filter (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .derotated_even  (derotated_even),
    .derotated_odd   (derotated_odd),
    .derotated_step  (derotated_step),
    .derotated_first (derotated_first),
    .derotated_last  (derotated_last),
    .window          (reading_delay[6]),
    .filtered        (filtered),
    .filtered_step   (filtered_step),
    .filtered_first  (filtered_first),
    .filtered_last   (filtered_last)
  );

  // ======================================================================
  // Trellis
  // ======================================================================

  logic                                              trellis_enable;
  logic                                              trellis_clk;
  logic [2:0]                                        tail_state;
  logic [RELIABILITY_BITS-1:0]                       exit_reliability;
  logic [(RELIABILITY_DEPTH-3)*RELIABILITY_BITS-1:0] tail_reliability;

  // The branch-metric outputs, the ACS array and the reliability rows share
  // one gate, so that the two recursions see no skew between gated and free
  // clocks.
  clock_gate u_trellis_gate (
    .clk         (clk),
    .enable      (trellis_enable),
    .test_enable (scan_en),
    .gated_clk   (trellis_clk)
  );

  branch_metric u_branch_metric (
    .clk              (clk),
    .trellis_clk      (trellis_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .filtered         (filtered),
    .filtered_step    (filtered_step),
    .filtered_first   (filtered_first),
    .filtered_last    (filtered_last),
    .window           (|reading_delay[8:7]),
    .step_valid_early (step_valid_early),
    .step_valid       (step_valid),
    .step_first       (step_first),
    .step_last        (step_last),
    .step_metrics     (step_metrics)
  );

  acs_array u_acs_array (
    .trellis_clk      (trellis_clk),
    .rst_n            (core_reset_n),
    .step_valid_early (step_valid_early),
    .step_valid       (step_valid),
    .step_first       (step_first),
    .step_last        (step_last),
    .step_metrics     (step_metrics),
    .trellis_enable   (trellis_enable),
    .normalize        (normalize),
    .decision_valid   (decision_valid),
    .decision_first   (decision_first),
    .decision_last    (decision_last),
    .decision         (decision),
    .delta            (delta),
    .best_state       (best_state),
    .best_metric      (best_metric)
  );

  reliability_update u_reliability_update (
    .trellis_clk      (trellis_clk),
    .decision         (decision),
    .delta            (delta),
    .best_state       (best_state),
    .tail_state       (tail_state),
    .exit_reliability (exit_reliability),
    .tail_reliability (tail_reliability)
  );

  // ======================================================================
  // Survivors and traceback
  // ======================================================================

  logic                         survivor_read_enable;
  logic                         survivor_read_bank;
  logic [7:0]                   survivor_read_row;
  logic [31:0]                  survivor_read_data;
  logic                         soft_write_enable;
  logic                         soft_write_slot;
  logic [SYMBOL_COUNT_BITS-1:0] soft_write_step;
  logic [SOFT_BITS-1:0]         soft_write_data;

  survivor_store u_survivor_store (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .decision_valid   (decision_valid),
    .decision_first   (decision_first),
    .decision_last    (decision_last),
    .decision         (decision),
    .exit_reliability (exit_reliability),
    .read_enable      (survivor_read_enable),
    .read_bank        (survivor_read_bank),
    .read_row         (survivor_read_row),
    .read_data        (survivor_read_data)
  );

  traceback u_traceback (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .decision_valid       (decision_valid),
    .decision_last        (decision_last),
    .best_state           (best_state),
    .tail_reliability     (tail_reliability),
    .tail_state           (tail_state),
    .tail_waiting         (tail_waiting),
    .trace_start          (trace_start),
    .trace_bank           (trace_bank),
    .trace_slot           (trace_slot),
    .trace_symbols        (trace_symbols),
    .trace_busy           (trace_busy),
    .trace_done           (trace_done),
    .trace_reading        (trace_reading),
    .trace_row            (trace_row),
    .survivor_read_enable (survivor_read_enable),
    .survivor_read_bank   (survivor_read_bank),
    .survivor_read_row    (survivor_read_row),
    .survivor_read_data   (survivor_read_data),
    .soft_write_enable    (soft_write_enable),
    .soft_write_slot      (soft_write_slot),
    .soft_write_step      (soft_write_step),
    .soft_write_data      (soft_write_data)
  );

  // ======================================================================
  // Soft store and output stream
  // ======================================================================

  logic                         soft_read_enable;
  logic                         soft_read_slot;
  logic [SYMBOL_COUNT_BITS-1:0] soft_read_step;
  logic [SOFT_BITS-1:0]         soft_read_data;

  soft_store u_soft_store (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .write_enable (soft_write_enable),
    .write_slot   (soft_write_slot),
    .write_step   (soft_write_step),
    .write_data   (soft_write_data),
    .promote      (promote),
    .promote_slot (promote_slot),
    .read_enable  (soft_read_enable),
    .read_slot    (soft_read_slot),
    .read_step    (soft_read_step),
    .read_data    (soft_read_data)
  );

  soft_stream u_soft_stream (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .stream_start   (stream_start),
    .stream_slot    (stream_slot),
    .stream_symbols (stream_symbols),
    .stream_header  (stream_header),
    .stream_busy    (stream_busy),
    .stream_done    (stream_done),
    .read_enable    (soft_read_enable),
    .read_slot      (soft_read_slot),
    .read_step      (soft_read_step),
    .read_data      (soft_read_data),
    .soft_valid     (soft_valid),
    .soft_ready     (soft_ready),
    .soft_last      (soft_last),
    .soft_data      (soft_data)
  );

  // ======================================================================
  // Scan
  // ======================================================================

  // The chains are stitched in the layout flow, which drives these outputs.
  assign scan_out = '0;

endmodule
