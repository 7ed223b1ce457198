// ----------------------------------------------------------------------
// timing_interpolator.sv
// Fractional timing interpolation, two samples per cycle
// ----------------------------------------------------------------------

module timing_interpolator
  import sova_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [3:0][2*SAMPLE_BITS-1:0] ring_data,
  input  logic [1:0]                    ring_select,
  input  logic [3:0]                    ring_fraction,
  input  logic                          ring_step,
  input  logic                          ring_first,
  input  logic                          ring_last,
  input  logic                          window,
  output logic [2*SAMPLE_BITS-1:0]      interpolated_even,
  output logic [2*SAMPLE_BITS-1:0]      interpolated_odd,
  output logic                          interpolated_step,
  output logic                          interpolated_first,
  output logic                          interpolated_last
);

  localparam int CHANNELS   = 2;
  localparam int SLOPE_BITS = SAMPLE_BITS + 1;
  localparam int SUM_BITS   = SAMPLE_BITS + 4;

  // ==================================================================
  // Clock gate
  // ==================================================================

  // Both stages load from two to three cycles after each read.
  logic interpolator_clk;

  clock_gate u_interpolator_gate (
    .clk         (clk),
    .enable      (window),
    .test_enable (scan_en),
    .gated_clk   (interpolator_clk)
  );

  // ==================================================================
  // Sample select and slopes
  // ==================================================================

  logic [2*SAMPLE_BITS-1:0] sample [3];

  always_comb begin
    for (int position = 0; position < 3; position++) begin
      sample[position] = ring_data[ring_select + 2'(position)];
    end
  end

  logic signed [SAMPLE_BITS-1:0] base_even  [CHANNELS];
  logic signed [SAMPLE_BITS-1:0] base_odd   [CHANNELS];
  logic signed [SLOPE_BITS-1:0]  slope_even [CHANNELS];
  logic signed [SLOPE_BITS-1:0]  slope_odd  [CHANNELS];
  logic [3:0]                    fraction;

  always_ff @(posedge interpolator_clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      base_even[channel]  <= sample[0][channel*SAMPLE_BITS +: SAMPLE_BITS];
      base_odd[channel]   <= sample[1][channel*SAMPLE_BITS +: SAMPLE_BITS];
      slope_even[channel] <= SLOPE_BITS'(signed'(sample[1][channel*SAMPLE_BITS +: SAMPLE_BITS]))
                           - SLOPE_BITS'(signed'(sample[0][channel*SAMPLE_BITS +: SAMPLE_BITS]));
      slope_odd[channel]  <= SLOPE_BITS'(signed'(sample[2][channel*SAMPLE_BITS +: SAMPLE_BITS]))
                           - SLOPE_BITS'(signed'(sample[1][channel*SAMPLE_BITS +: SAMPLE_BITS]));
    end
    fraction <= ring_fraction;
  end

  // ==================================================================
  // Interpolation
  // ==================================================================

  // The rounded step never passes the second sample, so the result stays
  // between the two samples and needs no clamp. Only the bits that reach
  // the output are summed.
  function automatic logic [SAMPLE_BITS-1:0] interpolate(
    input logic signed [SAMPLE_BITS-1:0] base,
    input logic signed [SLOPE_BITS-1:0]  slope,
    input logic [3:0]                    weight
  );
    logic signed [4:0]   scale;
    logic [SUM_BITS-1:0] sum;
    // The weight is widened in a variable of its own, because Verilator
    // 5.046 dropped the zero bit of the concatenation inside the product
    // here and took weights of 8 and more as negative.
    scale = signed'({1'b0, weight});
    sum   = SUM_BITS'({base, 4'd0}) + SUM_BITS'(slope * scale) + SUM_BITS'(8);
    return sum[SUM_BITS-1:4];
  endfunction

  always_ff @(posedge interpolator_clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      interpolated_even[channel*SAMPLE_BITS +: SAMPLE_BITS] <= interpolate(base_even[channel], slope_even[channel], fraction);
      interpolated_odd[channel*SAMPLE_BITS +: SAMPLE_BITS]  <= interpolate(base_odd[channel], slope_odd[channel], fraction);
    end
  end

  // ==================================================================
  // Tags
  // ==================================================================

  logic step_stage;
  logic first_stage;
  logic last_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_stage         <= 1'b0;
      first_stage        <= 1'b0;
      last_stage         <= 1'b0;
      interpolated_step  <= 1'b0;
      interpolated_first <= 1'b0;
      interpolated_last  <= 1'b0;
    end else begin
      step_stage         <= ring_step;
      first_stage        <= ring_first;
      last_stage         <= ring_last;
      interpolated_step  <= step_stage;
      interpolated_first <= first_stage;
      interpolated_last  <= last_stage;
    end
  end

endmodule
