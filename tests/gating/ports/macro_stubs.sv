// ----------------------------------------------------------------------
// macro_stubs.sv
// SRAM macros as black boxes with port checks
// ----------------------------------------------------------------------

// ======================================================================
// Deselected edge after an access
// ======================================================================

// Each step of the proof is half a clock period, so the rising edge after
// a selected one must come exactly two steps later.
module port_edge_check (
  input logic port_clk,
  input logic select_n
);

  logic       clk_before      = 1'b1;
  logic       select_n_before = 1'b1;
  logic [1:0] selected_edges  = 2'b00;
  logic       port_rose;

  assign port_rose = port_clk & ~clk_before;

  always @($global_clock) begin
    clk_before      <= port_clk;
    select_n_before <= select_n;
    selected_edges  <= {selected_edges[0], port_rose & ~select_n_before};
  end

  always @* begin
    if (selected_edges[1]) begin
      deselected_edge_follows : assert (port_rose);
    end
  end

endmodule

// ======================================================================
// Macros
// ======================================================================

// The read outputs are left undriven here. The proof script joins dout1
// of both wrappers to one free input.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  port_edge_check u_write_check (.port_clk (clk0), .select_n (csb0));
  port_edge_check u_read_check  (.port_clk (clk1), .select_n (csb1));

endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  port_edge_check u_write_check (.port_clk (clk0), .select_n (csb0));
  port_edge_check u_read_check  (.port_clk (clk1), .select_n (csb1));

endmodule

module sky130_sram_1kbyte_1rw1r_8x1024_8 (
  input  logic       clk0,
  input  logic       csb0,
  input  logic       web0,
  input  logic       wmask0,
  input  logic [9:0] addr0,
  input  logic [7:0] din0,
  output logic [7:0] dout0,
  input  logic       clk1,
  input  logic       csb1,
  input  logic [9:0] addr1,
  output logic [7:0] dout1
);

  port_edge_check u_write_check (.port_clk (clk0), .select_n (csb0));
  port_edge_check u_read_check  (.port_clk (clk1), .select_n (csb1));

endmodule
