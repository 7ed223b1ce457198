// ----------------------------------------------------------------------
// cic_decimator.sv
// Fourth-order CIC decimator by eight for I and Q
// ----------------------------------------------------------------------

module cic_decimator
  import sova_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     write_start,
  input  logic                     write_sample,
  input  logic [SAMPLE_BITS-1:0]   chan_i,
  input  logic [SAMPLE_BITS-1:0]   chan_q,
  output logic                     decimated_valid,
  output logic                     decimated_first,
  output logic [2*SAMPLE_BITS-1:0] decimated_sample,
  output logic                     ring_write_idle
);

  localparam int CHANNELS = 2;
  localparam int ORDER    = 4;

  // input register
  logic                                 input_sample;
  logic                                 input_start;
  logic [CHANNELS-1:0][SAMPLE_BITS-1:0] input_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_sample <= 1'b0;
      input_start  <= 1'b0;
    end else begin
      input_sample <= write_sample;
      input_start  <= write_start & write_sample;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= {chan_i, chan_q};
  end

  // decimation phase
  logic [2:0] phase;
  logic       decimate;
  logic       first_pending;

  assign decimate = input_sample & ~input_start & (phase == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= 3'd0;
      first_pending <= 1'b0;
    end else if (input_sample) begin
      phase         <= input_start ? 3'd1 : phase + 3'd1;
      first_pending <= input_start | (first_pending & ~decimate);
    end
  end

  // integrators
  logic [CIC_BITS-1:0] integrator [CHANNELS][ORDER];

  always_ff @(posedge clk) begin
    if (input_sample) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int stage = ORDER - 1; stage > 0; stage--) begin
          integrator[channel][stage] <= input_start ? '0 : integrator[channel][stage] + integrator[channel][stage-1];
        end
        integrator[channel][0] <= (input_start ? '0 : integrator[channel][0]) + CIC_BITS'(signed'(input_data[channel]));
      end
    end
  end

  // comb tokens
  logic integrated_valid;
  logic integrated_first;
  logic integrated_clear;
  logic partial_valid;
  logic partial_first;
  logic partial_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrated_valid <= 1'b0;
      integrated_first <= 1'b0;
      integrated_clear <= 1'b0;
      partial_valid    <= 1'b0;
      partial_first    <= 1'b0;
      partial_clear    <= 1'b0;
      decimated_valid  <= 1'b0;
      decimated_first  <= 1'b0;
    end else begin
      integrated_valid <= decimate;
      integrated_first <= decimate & first_pending;
      integrated_clear <= input_start;
      partial_valid    <= integrated_valid;
      partial_first    <= integrated_first;
      partial_clear    <= integrated_clear;
      decimated_valid  <= partial_valid;
      decimated_first  <= partial_first;
    end
  end

  // The clear of each comb pair follows the start sample down the pipe,
  // so that a sample of the previous burst still in flight is finished
  // with the old delays.
  // The comb delays are packed, because the two pairs have different
  // clocks.
  logic [CHANNELS-1:0][ORDER-1:0][CIC_BITS-1:0] comb_delay;
  logic [CIC_BITS-1:0] comb_partial [CHANNELS];
  logic [CIC_BITS-1:0] comb_output  [CHANNELS];

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      comb_output[channel] = comb_partial[channel] - comb_delay[channel][2] - comb_delay[channel][3];
    end
  end

  // A clear opens the gate of its pair but must leave the partial sum and
  // the output word as they are, so these two load only when the pair
  // does not clear.
  logic first_comb_clk;
  logic second_comb_clk;

  // first comb pair
  clock_gate u_first_comb_gate (
    .clk         (clk),
    .enable      (integrated_valid | integrated_clear),
    .test_enable (scan_en),
    .gated_clk   (first_comb_clk)
  );

  always_ff @(posedge first_comb_clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (integrated_clear) begin
        comb_delay[channel][0] <= '0;
        comb_delay[channel][1] <= '0;
      end else begin
        comb_delay[channel][0] <= integrator[channel][ORDER-1];
        comb_delay[channel][1] <= integrator[channel][ORDER-1] - comb_delay[channel][0];
        comb_partial[channel]  <= integrator[channel][ORDER-1] - comb_delay[channel][0] - comb_delay[channel][1];
      end
    end
  end

  // second comb pair
  clock_gate u_second_comb_gate (
    .clk         (clk),
    .enable      (partial_valid | partial_clear),
    .test_enable (scan_en),
    .gated_clk   (second_comb_clk)
  );

  always_ff @(posedge second_comb_clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (partial_clear) begin
        comb_delay[channel][2] <= '0;
        comb_delay[channel][3] <= '0;
      end else begin
        comb_delay[channel][2] <= comb_partial[channel];
        comb_delay[channel][3] <= comb_partial[channel] - comb_delay[channel][2];
        decimated_sample[channel*SAMPLE_BITS +: SAMPLE_BITS] <= comb_output[channel][CIC_BITS-1 -: SAMPLE_BITS];
      end
    end
  end

  // A decimated sample is in flight from the input register until its
  // ring write at the end of the output cycle.
  assign ring_write_idle = ~(decimate | integrated_valid | partial_valid | decimated_valid);

endmodule
