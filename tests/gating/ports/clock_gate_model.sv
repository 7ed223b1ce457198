// ----------------------------------------------------------------------
// clock_gate_model.sv
// Latch and AND model of the clock gate
// ----------------------------------------------------------------------

// The kit cell has no formal model. The latch is open while the clock is
// low, so the enable at the end of the low phase decides the next edge.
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
