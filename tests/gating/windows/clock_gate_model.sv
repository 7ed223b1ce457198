// ----------------------------------------------------------------------
// clock_gate_model.sv
// Latch and AND model of the clock gate for proofs
// ----------------------------------------------------------------------

// The kit cell has no formal model, so this module stands in for the
// wrapper. The enable passes while the clock is low and is held while it
// is high.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = enable | test_enable;
    end
  end

  assign gated_clk = clk & enable_latched;

endmodule
