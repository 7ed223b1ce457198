// ----------------------------------------------------------------------
// acs_array.sv
// Eight-state add-compare-select with metric normalization
// ----------------------------------------------------------------------

module acs_array
  import sova_pkg::*;
(
  input  logic                                    trellis_clk,
  input  logic                                    rst_n,
  input  logic                                    step_valid_early,
  input  logic                                    step_valid,
  input  logic                                    step_first,
  input  logic                                    step_last,
  input  logic [BRANCH_COUNT*BRANCH_BITS-1:0]     step_metrics,
  output logic                                    trellis_enable,
  output logic                                    normalize,
  output logic                                    decision_valid,
  output logic                                    decision_first,
  output logic                                    decision_last,
  output logic [STATE_COUNT-1:0]                  decision,
  output logic [STATE_COUNT*RELIABILITY_BITS-1:0] delta,
  output logic [2:0]                              best_state,
  output logic [METRIC_BITS-1:0]                  best_metric
);

  localparam int CANDIDATE_BITS = METRIC_BITS + 1;
  localparam int DELTA_LIMIT    = 2 ** RELIABILITY_BITS - 1;

  logic [METRIC_BITS-1:0] metric [STATE_COUNT];

  // ==================================================================
  // Normalization
  // ==================================================================

  // Every metric at or above 512 loses bit 9; a first step starts from zero.
  logic [METRIC_BITS-1:0] start_metric [STATE_COUNT];

  always_comb begin
    normalize = ~step_first;
    for (int state = 0; state < STATE_COUNT; state++) begin
      normalize = normalize & metric[state][METRIC_BITS-1];
    end
  end

  always_comb begin
    for (int state = 0; state < STATE_COUNT; state++) begin
      if (step_first) begin
        start_metric[state] = '0;
      end else if (normalize) begin
        start_metric[state] = metric[state] - METRIC_BITS'(512);
      end else begin
        start_metric[state] = metric[state];
      end
    end
  end

  // ==================================================================
  // Add, compare, select
  // ==================================================================

  for (genvar state = 0; state < STATE_COUNT; state++) begin : g_state
    localparam int UPPER = (state >> 1) | 4;
    localparam int LOWER = state >> 1;

    logic [CANDIDATE_BITS-1:0] candidate_lower;
    logic [CANDIDATE_BITS-1:0] candidate_upper;
    logic                      choose_upper;
    logic [CANDIDATE_BITS-1:0] difference;
    logic [CANDIDATE_BITS-1:0] survivor;

    assign candidate_lower = CANDIDATE_BITS'(start_metric[LOWER]) + CANDIDATE_BITS'(step_metrics[state*BRANCH_BITS +: BRANCH_BITS]);
    assign candidate_upper = CANDIDATE_BITS'(start_metric[UPPER]) + CANDIDATE_BITS'(step_metrics[(state+8)*BRANCH_BITS +: BRANCH_BITS]);
    assign choose_upper    = candidate_upper < candidate_lower;
    assign survivor        = choose_upper ? candidate_upper : candidate_lower;
    assign difference      = choose_upper ? candidate_lower - candidate_upper : candidate_upper - candidate_lower;

    // metric difference, saturated and registered ahead of its fanout
    always_ff @(posedge trellis_clk) begin
      metric[state]                                    <= survivor[METRIC_BITS-1:0];
      decision[state]                                  <= choose_upper;
      delta[state*RELIABILITY_BITS +: RELIABILITY_BITS] <= (difference > CANDIDATE_BITS'(DELTA_LIMIT)) ? RELIABILITY_BITS'(DELTA_LIMIT) : difference[RELIABILITY_BITS-1:0];
    end

    metric_fits : assert property (@(posedge trellis_clk) !(step_valid && survivor[METRIC_BITS]));
  end

  // ==================================================================
  // Stage flags
  // ==================================================================

  always_ff @(posedge trellis_clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= step_valid;
    end
  end

  always_ff @(posedge trellis_clk) begin
    decision_first <= step_first;
    decision_last  <= step_last;
  end

  assign trellis_enable = step_valid_early | step_valid | decision_valid;

  // ==================================================================
  // Best state
  // ==================================================================

  // Pairwise minimum; a tie keeps the lower state.
  logic [2:0]             pair_state   [4];
  logic [METRIC_BITS-1:0] pair_metric  [4];
  logic [2:0]             quad_state   [2];
  logic [METRIC_BITS-1:0] quad_metric  [2];

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      if (metric[2*pair+1] < metric[2*pair]) begin
        pair_state[pair]  = 3'(2*pair+1);
        pair_metric[pair] = metric[2*pair+1];
      end else begin
        pair_state[pair]  = 3'(2*pair);
        pair_metric[pair] = metric[2*pair];
      end
    end
    for (int quad = 0; quad < 2; quad++) begin
      if (pair_metric[2*quad+1] < pair_metric[2*quad]) begin
        quad_state[quad]  = pair_state[2*quad+1];
        quad_metric[quad] = pair_metric[2*quad+1];
      end else begin
        quad_state[quad]  = pair_state[2*quad];
        quad_metric[quad] = pair_metric[2*quad];
      end
    end
    if (quad_metric[1] < quad_metric[0]) begin
      best_state  = quad_state[1];
      best_metric = quad_metric[1];
    end else begin
      best_state  = quad_state[0];
      best_metric = quad_metric[0];
    end
  end

endmodule
