// ----------------------------------------------------------------------
// sova_assertions.sv
// Unit invariants bound into the equalizer RTL
// ----------------------------------------------------------------------

// ======================================================================
// Soft-bit stream
// ======================================================================

module soft_stream_assertions (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic stream_start,
  input logic stream_busy,
  input logic soft_valid,
  input logic symbols_odd
);

  // A shift leaves every register undefined until the core reset that
  // must follow it, so the checks rest from the first shift edge to that
  // reset.
  logic shifted = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted <= 1'b0;
    end else if (scan_en) begin
      shifted <= 1'b1;
    end
  end

  // The control starts the next burst only while the stream is idle, so
  // the stream must report busy from its header beat to its last transfer.
  stream_busy_while_offered : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || shifted)
    soft_valid |-> stream_busy
  ) else $error("stream_busy_while_offered: a beat is offered while the stream reports idle");

  // The parity of N selects the zero byte of the last beat. It belongs to
  // the burst being sent and may change only when a burst starts.
  symbols_odd_held : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || shifted)
    !stream_start |=> $stable(symbols_odd)
  ) else $error("symbols_odd_held: the burst parity changed without a stream start");

endmodule

// ======================================================================
// Survivor bank rule
// ======================================================================

module hypothesis_control_assertions (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic [1:0] pending,
  input logic       survivor_ok
);

  // A shift leaves every register undefined until the core reset that
  // must follow it, so the checks rest from the first shift edge to that
  // reset.
  logic shifted = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted <= 1'b0;
    end else if (scan_en) begin
      shifted <= 1'b1;
    end
  end

  // With three hypotheses untraced, the traceback two back has not begun,
  // so none of the three conditions of the rule can admit a start.
  survivor_rule_three_untraced : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || shifted)
    pending == 2'd3 |-> !survivor_ok
  ) else $error("survivor_rule_three_untraced: a start is admitted with three hypotheses untraced");

endmodule

// ======================================================================
// Survivor store
// ======================================================================

module survivor_store_assertions (
  input logic clk,
  input logic rst_n,
  input logic write_enable
);

  // The write enable starts from an unknown value, so it is judged only
  // after the first edge that the reset has acted on.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A core reset clears every control register at once, so no survivor
  // bank is written on any edge while it is asserted.
  survivor_write_off_in_reset : assert property (
    @(posedge clk)
    reset_seen && !rst_n |-> !write_enable
  ) else $error("survivor_write_off_in_reset: a survivor bank is written during a core reset");

endmodule

// ======================================================================
// Binding
// ======================================================================

bind soft_stream        soft_stream_assertions        u_assertions (.*);
bind hypothesis_control hypothesis_control_assertions u_assertions (.*);
bind survivor_store     survivor_store_assertions     u_assertions (.*);
