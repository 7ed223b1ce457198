// ----------------------------------------------------------------------
// config_ring.sv
// Configuration shift register and held flag read-back
// ----------------------------------------------------------------------

module config_ring
  import sova_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     ring_en,
  input  logic                                     ring_in,
  output logic                                     ring_out,
  input  logic                                     held,
  output logic [HYPOTHESIS_COUNT*DOPPLER_BITS-1:0] doppler,
  output logic [HYPOTHESIS_COUNT*TIMING_BITS-1:0]  timing,
  output logic [2:0]                               hypotheses,
  output logic [SYMBOL_COUNT_BITS-1:0]             burst_limit
);

  // ----------------------------------------------------------------------
  // Field layout
  // ----------------------------------------------------------------------

  localparam int HYPOTHESES_LSB  = HYPOTHESIS_COUNT * HYPOTHESIS_BITS;
  localparam int BURST_LIMIT_LSB = HYPOTHESES_LSB + 3;

  localparam logic [RING_LENGTH-1:0] RESET_IMAGE =
    RING_LENGTH'(DEFAULT_SYMBOLS) << BURST_LIMIT_LSB;

  logic [RING_LENGTH-1:0] chain;
  logic                   held_sync;

  // ----------------------------------------------------------------------
  // Shift chain
  // ----------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain <= RESET_IMAGE;
    end else if (ring_en) begin
      chain <= {ring_in, chain[RING_LENGTH-1:1]};
    end
  end

  // ----------------------------------------------------------------------
  // Serial output and held flag
  // ----------------------------------------------------------------------

  sync_2ff u_held_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (held),
    .q     (held_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out <= 1'b0;
    end else if (ring_en) begin
      ring_out <= chain[0];
    end else begin
      ring_out <= held_sync;
    end
  end

  // ----------------------------------------------------------------------
  // Field outputs
  // ----------------------------------------------------------------------

  for (genvar h = 0; h < HYPOTHESIS_COUNT; h++) begin : g_hypothesis
    assign doppler[h*DOPPLER_BITS +: DOPPLER_BITS] = chain[h*HYPOTHESIS_BITS +: DOPPLER_BITS];
    assign timing[h*TIMING_BITS +: TIMING_BITS]    = chain[h*HYPOTHESIS_BITS + DOPPLER_BITS +: TIMING_BITS];
  end

  assign hypotheses  = chain[HYPOTHESES_LSB +: 3];
  assign burst_limit = chain[BURST_LIMIT_LSB +: SYMBOL_COUNT_BITS];

endmodule
