// ----------------------------------------------------------------------
// soft_write_check.sv
// Soft write words of the gated traceback
// ----------------------------------------------------------------------

// Bound into the traceback whose soft write registers load only when
// soft_real is high. Whenever the soft bank takes a word, the word must be
// the one that release 1.0's registers, loaded on every edge, would hold.
module soft_write_check
  import sova_pkg::*;
(
  input logic                         clk,
  input logic                         soft_write_enable,
  input logic [SYMBOL_COUNT_BITS-1:0] soft_write_step,
  input logic [SOFT_BITS-1:0]         soft_write_data,
  input logic [SYMBOL_COUNT_BITS-1:0] soft_step,
  input logic                         soft_bit,
  input logic [RELIABILITY_BITS-1:0]  magnitude
);

  logic                         started;
  logic [SYMBOL_COUNT_BITS-1:0] every_edge_step;
  logic [SOFT_BITS-1:0]         every_edge_data;

  always_ff @(posedge clk) begin
    started         <= 1'b1;
    every_edge_step <= soft_step;
    every_edge_data <= soft_bit ? SOFT_BITS'(magnitude) : -SOFT_BITS'(magnitude);
  end

  initial started = 1'b0;

  always_comb begin
    if (started && soft_write_enable) begin
      assert (soft_write_step == every_edge_step);
      assert (soft_write_data == every_edge_data);
    end
  end

endmodule

bind traceback soft_write_check u_soft_write_check (.*);
