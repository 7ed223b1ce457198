// ----------------------------------------------------------------------
// nco.sv
// Doppler phase accumulator and quarter-sine lookup
// ----------------------------------------------------------------------

module nco
  import sova_pkg::*;
  import sova_tables_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    nco_enable,
  input  logic                    nco_start,
  input  logic                    lookup_window,
  input  logic [DOPPLER_BITS-1:0] nco_doppler,
  output logic signed [11:0]      sine_even,
  output logic signed [11:0]      cosine_even,
  output logic signed [11:0]      sine_odd,
  output logic signed [11:0]      cosine_odd
);

  localparam int INDEX_DELAY = 3;

  // phase accumulator
  logic [DOPPLER_BITS-1:0] next_phase;
  logic [DOPPLER_BITS-1:0] phase_even;
  logic [DOPPLER_BITS-1:0] phase_odd;

  assign phase_even = nco_start ? '0 : next_phase;
  assign phase_odd  = phase_even + nco_doppler;

  // The lookup waits for the interpolated samples, which arrive four
  // cycles after their read cycle.
  // Packed, because the first index and the rest have different clocks.
  logic [INDEX_DELAY-1:0][7:0] index_even;
  logic [INDEX_DELAY-1:0][7:0] index_odd;
  logic       accumulator_clk;
  logic       lookup_clk;

  // accumulator, loaded in read cycles
  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (nco_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    next_phase    <= phase_even + {nco_doppler[DOPPLER_BITS-2:0], 1'b0};
    index_even[0] <= phase_even[DOPPLER_BITS-1 -: 8];
    index_odd[0]  <= phase_odd[DOPPLER_BITS-1 -: 8];
  end

  // index delay and lookup, one to three cycles after a read
  clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (lookup_window),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    for (int stage = 1; stage < INDEX_DELAY; stage++) begin
      index_even[stage] <= index_even[stage-1];
      index_odd[stage]  <= index_odd[stage-1];
    end
  end

  // quarter-wave lookup
  function automatic logic signed [23:0] rotation(input logic [7:0] index);
    logic [1:0]         quadrant;
    logic [5:0]         offset;
    logic signed [11:0] near;
    logic signed [11:0] far;
    logic signed [11:0] sine;
    logic signed [11:0] cosine;
    quadrant = index[7:6];
    offset   = index[5:0];
    near     = signed'(SINE_QUARTER[7'(offset)]);
    far      = signed'(SINE_QUARTER[7'd64 - 7'(offset)]);
    sine     = quadrant[0] ? far : near;
    cosine   = quadrant[0] ? near : far;
    if (quadrant[1]) begin
      sine = -sine;
    end
    if (quadrant[1] ^ quadrant[0]) begin
      cosine = -cosine;
    end
    return {sine, cosine};
  endfunction

  always_ff @(posedge lookup_clk) begin
    {sine_even, cosine_even} <= rotation(index_even[INDEX_DELAY-1]);
    {sine_odd, cosine_odd}   <= rotation(index_odd[INDEX_DELAY-1]);
  end

endmodule
