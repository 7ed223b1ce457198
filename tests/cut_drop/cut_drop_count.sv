// ----------------------------------------------------------------------
// cut_drop_count.sv
// Counts cuts that drop a burst while its successor waits
// ----------------------------------------------------------------------

// A cut that drops the open burst while the first sample of the next one
// waits at the port (hold_sync high) returns the slot through the branch
// `next_slot <= writing_slot` of the framing register. The counter takes
// the same condition as that branch: a cut with cut_drops and no start in
// the same cycle.
module cut_drop_count (
  input logic clk,
  input logic rst_n,
  input logic cut,
  input logic cut_drops,
  input logic write_start,
  input logic hold_sync
);

  int reached = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && cut === 1'b1 && cut_drops === 1'b1 && write_start === 1'b0) begin
      reached++;
      $display("CUT DROP %0d at %0.3f ns, hold_sync %b", reached, $realtime, hold_sync);
    end
  end

  final begin
    $display("CUT DROP total %0d", reached);
  end

endmodule

bind hypothesis_control cut_drop_count u_cut_drop_count (.*);
