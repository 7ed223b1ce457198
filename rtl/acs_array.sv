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

  localparam int COMPARE_BITS = METRIC_BITS + 2;
  localparam int DELTA_LIMIT     = 2 ** RELIABILITY_BITS - 1;

  logic [METRIC_BITS-1:0] metric [STATE_COUNT];

  // ==================================================================
  // Normalization
  // ==================================================================

  // Every metric at or above 512 loses bit 9; a first step starts from zero.
  always_comb begin
    normalize = ~step_first;
    for (int state = 0; state < STATE_COUNT; state++) begin
      normalize = normalize & metric[state][METRIC_BITS-1];
    end
  end

  // ==================================================================
  // Compare
  // ==================================================================

  // The sign of c0 - c1 comes from a carry-save sum and a parallel prefix
  // carry. Synthesis built the plain add and compare as a ripple that
  // missed the loop by about half a nanosecond at the slow corner.
  function automatic logic [COMPARE_BITS-1:0] prefix_sum(
    input logic [COMPARE_BITS-1:0] addend,
    input logic [COMPARE_BITS-1:0] augend,
    input logic                       carry_in
  );
    logic [COMPARE_BITS-1:0]        half_sum;
    logic [COMPARE_BITS-1:0]        group_generate;
    logic [COMPARE_BITS-1:0]        group_propagate;
    logic [COMPARE_BITS-1:0]        carry;
    half_sum        = addend ^ augend;
    group_generate  = addend & augend;
    group_propagate = half_sum;
    for (int span = 1; span < COMPARE_BITS; span = span * 2) begin
      for (int position = COMPARE_BITS - 1; position >= span; position--) begin
        group_generate[position]  = group_generate[position] | (group_propagate[position] & group_generate[position-span]);
        group_propagate[position] = group_propagate[position] & group_propagate[position-span];
      end
    end
    carry[0] = carry_in;
    for (int position = 1; position < COMPARE_BITS; position++) begin
      carry[position] = group_generate[position-1] | (group_propagate[position-1] & carry_in);
    end
    return half_sum ^ carry;
  endfunction

  // ==================================================================
  // Add, compare, select
  // ==================================================================

  for (genvar state = 0; state < STATE_COUNT; state++) begin : g_state
    localparam int UPPER = (state >> 1) | 4;
    localparam int LOWER = state >> 1;

    logic [BRANCH_BITS-1:0]         metric_lower;
    logic [BRANCH_BITS-1:0]         metric_upper;
    logic [COMPARE_BITS-1:0]        path_lower;
    logic [COMPARE_BITS-1:0]        path_upper;
    logic [COMPARE_BITS-1:0]        branch_lower;
    logic [COMPARE_BITS-1:0]        branch_upper;
    logic [COMPARE_BITS-1:0]        first_sum;
    logic [COMPARE_BITS-2:0]        first_majority;
    logic [COMPARE_BITS-1:0]        first_carry;
    logic [COMPARE_BITS-1:0]        second_sum;
    logic [COMPARE_BITS-2:0]        second_majority;
    logic [COMPARE_BITS-1:0]        second_carry;
    logic [COMPARE_BITS-1:0]        difference_less_one;
    logic                           choose_upper;
    logic [RELIABILITY_BITS-1:0]    delta_lower;
    logic [RELIABILITY_BITS-1:0]    delta_upper;
    logic [METRIC_BITS-1:0]         sum_lower;
    logic [METRIC_BITS-1:0]         sum_upper;
    logic [METRIC_BITS-1:0]         candidate_lower;
    logic [METRIC_BITS-1:0]         candidate_upper;

    assign metric_lower = step_metrics[state*BRANCH_BITS +: BRANCH_BITS];
    assign metric_upper = step_metrics[(state+8)*BRANCH_BITS +: BRANCH_BITS];

    // c0 - c1 - 1 = pm[p0] + bm[j0] + ~pm[p1] + ~bm[j1] + 1, where the
    // normalization cancels
    assign path_lower      = COMPARE_BITS'(metric[LOWER]);
    assign path_upper      = ~COMPARE_BITS'(metric[UPPER]);
    assign branch_lower    = COMPARE_BITS'(metric_lower);
    assign branch_upper    = ~COMPARE_BITS'(metric_upper);
    assign first_sum       = path_lower ^ path_upper ^ branch_lower;
    assign first_majority  = (path_lower[COMPARE_BITS-2:0] & path_upper[COMPARE_BITS-2:0])
                           | (path_lower[COMPARE_BITS-2:0] & branch_lower[COMPARE_BITS-2:0])
                           | (path_upper[COMPARE_BITS-2:0] & branch_lower[COMPARE_BITS-2:0]);
    assign first_carry     = {first_majority, 1'b0};
    assign second_sum      = first_sum ^ first_carry ^ branch_upper;
    assign second_majority = (first_sum[COMPARE_BITS-2:0] & first_carry[COMPARE_BITS-2:0])
                           | (first_sum[COMPARE_BITS-2:0] & branch_upper[COMPARE_BITS-2:0])
                           | (first_carry[COMPARE_BITS-2:0] & branch_upper[COMPARE_BITS-2:0]);
    assign second_carry    = {second_majority, 1'b0};

    // a first step compares the branch metrics alone
    assign difference_less_one = step_first ? prefix_sum(branch_lower, branch_upper, 1'b0) : prefix_sum(second_sum, second_carry, 1'b1);
    assign choose_upper        = ~difference_less_one[COMPARE_BITS-1];

    // |c0 - c1| is the difference itself or the complement of the
    // difference less one
    assign delta_upper = ((difference_less_one[COMPARE_BITS-2:RELIABILITY_BITS] != '0) | (&difference_less_one[RELIABILITY_BITS-1:0]))
                       ? RELIABILITY_BITS'(DELTA_LIMIT) : difference_less_one[RELIABILITY_BITS-1:0] + RELIABILITY_BITS'(1);
    assign delta_lower = (~difference_less_one[COMPARE_BITS-2:RELIABILITY_BITS] != '0)
                       ? RELIABILITY_BITS'(DELTA_LIMIT) : ~difference_less_one[RELIABILITY_BITS-1:0];

    // Both candidates are ready ahead of the decision. The normalization
    // only flips bit 9 of the 10-bit sum, which stays off the compare path.
    assign sum_lower = metric[LOWER] + METRIC_BITS'(metric_lower);
    assign sum_upper = metric[UPPER] + METRIC_BITS'(metric_upper);

    always_comb begin
      if (step_first) begin
        candidate_lower = METRIC_BITS'(metric_lower);
        candidate_upper = METRIC_BITS'(metric_upper);
      end else begin
        candidate_lower = sum_lower ^ {normalize, {(METRIC_BITS-1){1'b0}}};
        candidate_upper = sum_upper ^ {normalize, {(METRIC_BITS-1){1'b0}}};
      end
    end

    // metric difference, saturated and registered ahead of its fanout
    always_ff @(posedge trellis_clk) begin
      metric[state]                                     <= choose_upper ? candidate_upper : candidate_lower;
      decision[state]                                   <= choose_upper;
      delta[state*RELIABILITY_BITS +: RELIABILITY_BITS] <= choose_upper ? delta_upper : delta_lower;
    end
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
