// ----------------------------------------------------------------------
// derotator.sv
// Complex rotation by the negative Doppler phase
// ----------------------------------------------------------------------

module derotator
  import sova_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [2*SAMPLE_BITS-1:0] interpolated_even,
  input  logic [2*SAMPLE_BITS-1:0] interpolated_odd,
  input  logic                     interpolated_step,
  input  logic                     interpolated_first,
  input  logic                     interpolated_last,
  input  logic                     window,
  input  logic signed [11:0]       sine_even,
  input  logic signed [11:0]       cosine_even,
  input  logic signed [11:0]       sine_odd,
  input  logic signed [11:0]       cosine_odd,
  output logic [2*SAMPLE_BITS-1:0] derotated_even,
  output logic [2*SAMPLE_BITS-1:0] derotated_odd,
  output logic                     derotated_step,
  output logic                     derotated_first,
  output logic                     derotated_last
);

  localparam int PRODUCT_BITS = SAMPLE_BITS + 12;
  localparam int ROTATE_SHIFT = 11;

  // ==================================================================
  // Clock gate
  // ==================================================================

  // Both stages load from four to five cycles after each read.
  logic derotator_clk;

  clock_gate u_derotator_gate (
    .clk         (clk),
    .enable      (window),
    .test_enable (scan_en),
    .gated_clk   (derotator_clk)
  );

  // ==================================================================
  // Products
  // ==================================================================

  logic signed [PRODUCT_BITS-1:0] real_even;
  logic signed [PRODUCT_BITS-1:0] imag_even;
  logic signed [PRODUCT_BITS-1:0] real_odd;
  logic signed [PRODUCT_BITS-1:0] imag_odd;

  function automatic logic signed [2*PRODUCT_BITS-1:0] rotate(
    input logic [2*SAMPLE_BITS-1:0] sample,
    input logic signed [11:0]       sine,
    input logic signed [11:0]       cosine
  );
    logic signed [SAMPLE_BITS-1:0]  in_phase;
    logic signed [SAMPLE_BITS-1:0]  quadrature;
    logic signed [PRODUCT_BITS-1:0] real_part;
    logic signed [PRODUCT_BITS-1:0] imag_part;
    in_phase   = sample[2*SAMPLE_BITS-1 -: SAMPLE_BITS];
    quadrature = sample[SAMPLE_BITS-1:0];
    real_part  = PRODUCT_BITS'(in_phase) * cosine + PRODUCT_BITS'(quadrature) * sine + PRODUCT_BITS'(2 ** (ROTATE_SHIFT - 1));
    imag_part  = PRODUCT_BITS'(quadrature) * cosine - PRODUCT_BITS'(in_phase) * sine + PRODUCT_BITS'(2 ** (ROTATE_SHIFT - 1));
    return {real_part, imag_part};
  endfunction

  always_ff @(posedge derotator_clk) begin
    {real_even, imag_even} <= rotate(interpolated_even, sine_even, cosine_even);
    {real_odd, imag_odd}   <= rotate(interpolated_odd, sine_odd, cosine_odd);
  end

  // ==================================================================
  // Scaling
  // ==================================================================

  function automatic logic [SAMPLE_BITS-1:0] scale(input logic signed [PRODUCT_BITS-1:0] sum);
    logic signed [PRODUCT_BITS-ROTATE_SHIFT-1:0] shifted;
    shifted = sum[PRODUCT_BITS-1:ROTATE_SHIFT];
    if (shifted > (PRODUCT_BITS-ROTATE_SHIFT)'(2 ** (SAMPLE_BITS - 1) - 1)) begin
      return {1'b0, {(SAMPLE_BITS-1){1'b1}}};
    end
    if (shifted < -(PRODUCT_BITS-ROTATE_SHIFT)'(2 ** (SAMPLE_BITS - 1))) begin
      return {1'b1, {(SAMPLE_BITS-1){1'b0}}};
    end
    return shifted[SAMPLE_BITS-1:0];
  endfunction

  always_ff @(posedge derotator_clk) begin
    derotated_even <= {scale(real_even), scale(imag_even)};
    derotated_odd  <= {scale(real_odd), scale(imag_odd)};
  end

  // ==================================================================
  // Tags
  // ==================================================================

  logic step_stage;
  logic first_stage;
  logic last_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_stage      <= 1'b0;
      first_stage     <= 1'b0;
      last_stage      <= 1'b0;
      derotated_step  <= 1'b0;
      derotated_first <= 1'b0;
      derotated_last  <= 1'b0;
    end else begin
      step_stage      <= interpolated_step;
      first_stage     <= interpolated_first;
      last_stage      <= interpolated_last;
      derotated_step  <= step_stage;
      derotated_first <= first_stage;
      derotated_last  <= last_stage;
    end
  end

endmodule
