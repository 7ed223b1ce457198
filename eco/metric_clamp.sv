// ----------------------------------------------------------------------
// metric_clamp.sv
// One state's clamp, the gate-level change of the ECO
// ----------------------------------------------------------------------

// The same expression as the patched reliability update, kept apart so
// that synthesis builds the changed logic alone for the layout ECO.
module metric_clamp (
  input  logic [5:0] delta,
  input  logic [3:0] ceiling,
  output logic [5:0] clamped
);

  logic [5:0] delta_limit;

  assign delta_limit = {ceiling, 2'b11};
  assign clamped     = (delta > delta_limit) ? delta_limit : delta;

endmodule
