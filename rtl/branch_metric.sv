// ----------------------------------------------------------------------
// branch_metric.sv
// Differential detection and the sixteen branch metrics
// ----------------------------------------------------------------------

module branch_metric
  import sova_pkg::*;
  import sova_tables_pkg::*;
(
  input  logic                                clk,
  input  logic                                trellis_clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [2*FILTER_BITS-1:0]            filtered,
  input  logic                                filtered_step,
  input  logic                                filtered_first,
  input  logic                                filtered_last,
  input  logic                                window,
  output logic                                step_valid_early,
  output logic                                step_valid,
  output logic                                step_first,
  output logic                                step_last,
  output logic [BRANCH_COUNT*BRANCH_BITS-1:0] step_metrics
);

  localparam int PRODUCT_BITS  = 2 * FILTER_BITS + 1;
  localparam int SHIFTED_BITS  = PRODUCT_BITS - DIFF_SHIFT;
  localparam int COMBINED_BITS = DIFFERENCE_BITS + 1;
  localparam int DISTANCE_BITS = DIFFERENCE_BITS + 2;

  // ==================================================================
  // Front clock gate
  // ==================================================================

  // The front registers load from seven to eight cycles after each read.
  // The output registers stay on the trellis gate.
  logic front_clk;

  clock_gate u_front_gate (
    .clk         (clk),
    .enable      (window),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  // ==================================================================
  // Differential products
  // ==================================================================

  logic signed [FILTER_BITS-1:0] current_real;
  logic signed [FILTER_BITS-1:0] current_imag;
  logic signed [FILTER_BITS-1:0] previous_real;
  logic signed [FILTER_BITS-1:0] previous_imag;

  assign current_real = filtered[2*FILTER_BITS-1 -: FILTER_BITS];
  assign current_imag = filtered[FILTER_BITS-1:0];

  // The first symbol of a hypothesis has a zero reference, so its sums
  // are the rounding constant alone. The flag selects that constant after
  // the products instead of zeroing their operands, which kept it and its
  // fanout ahead of the multipliers.
  localparam logic signed [PRODUCT_BITS-1:0] ROUNDING = PRODUCT_BITS'(2 ** (DIFF_SHIFT - 1));

  logic signed [PRODUCT_BITS-1:0] product_sum_real;
  logic signed [PRODUCT_BITS-1:0] product_sum_imag;

  assign product_sum_real = PRODUCT_BITS'(current_real) * previous_real
                          + PRODUCT_BITS'(current_imag) * previous_imag
                          + ROUNDING;
  assign product_sum_imag = PRODUCT_BITS'(current_imag) * previous_real
                          - PRODUCT_BITS'(current_real) * previous_imag
                          + ROUNDING;

  logic signed [PRODUCT_BITS-1:0] differential_real;
  logic signed [PRODUCT_BITS-1:0] differential_imag;

  always_ff @(posedge front_clk) begin
    previous_real     <= current_real;
    previous_imag     <= current_imag;
    differential_real <= filtered_first ? ROUNDING : product_sum_real;
    differential_imag <= filtered_first ? ROUNDING : product_sum_imag;
  end

  // ==================================================================
  // Sum and difference of the detector outputs
  // ==================================================================

  // With a = er - RE and b = ei - IM, |a| + |b| = max(|a + b|, |a - b|),
  // so each metric needs er + ei and er - ei against one constant each.
  function automatic logic signed [DIFFERENCE_BITS-1:0] limit(input logic signed [PRODUCT_BITS-1:0] sum);
    logic signed [SHIFTED_BITS-1:0] shifted;
    shifted = sum[PRODUCT_BITS-1:DIFF_SHIFT];
    if (shifted > SHIFTED_BITS'(2 ** (DIFFERENCE_BITS - 1) - 1)) begin
      return {1'b0, {(DIFFERENCE_BITS-1){1'b1}}};
    end
    if (shifted < -SHIFTED_BITS'(2 ** (DIFFERENCE_BITS - 1))) begin
      return {1'b1, {(DIFFERENCE_BITS-1){1'b0}}};
    end
    return shifted[DIFFERENCE_BITS-1:0];
  endfunction

  logic signed [DIFFERENCE_BITS-1:0] detected_real;
  logic signed [DIFFERENCE_BITS-1:0] detected_imag;
  logic signed [COMBINED_BITS-1:0]   detected_sum;
  logic signed [COMBINED_BITS-1:0]   detected_difference;

  assign detected_real = limit(differential_real);
  assign detected_imag = limit(differential_imag);

  always_ff @(posedge front_clk) begin
    detected_sum        <= COMBINED_BITS'(detected_real) + COMBINED_BITS'(detected_imag);
    detected_difference <= COMBINED_BITS'(detected_real) - COMBINED_BITS'(detected_imag);
  end

  // ==================================================================
  // Branch metrics
  // ==================================================================

  function automatic logic [BRANCH_BITS-1:0] distance(
    input logic signed [COMBINED_BITS-1:0] value,
    input logic signed [COMBINED_BITS-1:0] reference
  );
    logic signed [DISTANCE_BITS-1:0] difference;
    logic [DISTANCE_BITS-1:0]        magnitude;
    difference = DISTANCE_BITS'(value) - DISTANCE_BITS'(reference);
    magnitude  = difference < 0 ? -difference : difference;
    if (magnitude[DISTANCE_BITS-1:BRANCH_BITS+2] != '0) begin
      return '1;
    end
    return magnitude[BRANCH_BITS+1:2];
  endfunction

  logic [BRANCH_BITS-1:0] sum_distance        [BRANCH_COUNT];
  logic [BRANCH_BITS-1:0] difference_distance [BRANCH_COUNT];
  logic [BRANCH_BITS-1:0] metric              [BRANCH_COUNT];

  always_comb begin
    for (int branch = 0; branch < BRANCH_COUNT; branch++) begin
      sum_distance[branch]        = distance(detected_sum, COMBINED_BITS'(BM_REF_RE[branch]) + COMBINED_BITS'(BM_REF_IM[branch]));
      difference_distance[branch] = distance(detected_difference, COMBINED_BITS'(BM_REF_RE[branch]) - COMBINED_BITS'(BM_REF_IM[branch]));
      metric[branch]              = (sum_distance[branch] > difference_distance[branch]) ? sum_distance[branch] : difference_distance[branch];
    end
  end

  // ==================================================================
  // Step tags and output registers
  // ==================================================================

  logic step_stage;
  logic first_stage;
  logic last_stage;
  logic first_early;
  logic last_early;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_stage       <= 1'b0;
      first_stage      <= 1'b0;
      last_stage       <= 1'b0;
      step_valid_early <= 1'b0;
      first_early      <= 1'b0;
      last_early       <= 1'b0;
    end else begin
      step_stage       <= filtered_step;
      first_stage      <= filtered_first;
      last_stage       <= filtered_last;
      step_valid_early <= step_stage;
      first_early      <= first_stage;
      last_early       <= last_stage;
    end
  end

  always_ff @(posedge trellis_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_first <= 1'b0;
      step_last  <= 1'b0;
    end else begin
      step_valid <= step_valid_early;
      step_first <= first_early;
      step_last  <= last_early;
    end
  end

  always_ff @(posedge trellis_clk) begin
    for (int branch = 0; branch < BRANCH_COUNT; branch++) begin
      step_metrics[branch*BRANCH_BITS +: BRANCH_BITS] <= metric[branch];
    end
  end

endmodule
