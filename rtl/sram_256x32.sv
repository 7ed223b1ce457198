// ----------------------------------------------------------------------
// sram_256x32.sv
// Survivor bank with registered read data
// ----------------------------------------------------------------------

module sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [3:0]  wr_mask,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic        write_select_n;
  logic        read_select_n;
  logic        write_select_delay;
  logic        read_select_delay;
  logic        write_clk;
  logic        read_clk;
  logic [31:0] macro_data;

  assign write_select_n = ~wr_en;
  assign read_select_n  = ~rd_en;

  // ==================================================================
  // Port clock gates
  // ==================================================================

  // The macro keeps the selected row and the write driver on while its
  // clock is low, so each gate also passes the edge after an access to
  // close it. The select delays have no reset, because a core reset that
  // cleared them just after an access would stop the gate with the row
  // open. The core reset opens both gates instead, which also closes a
  // row that power-up or scan shift left selected.
  always_ff @(posedge clk) begin
    write_select_delay <= wr_en;
    read_select_delay  <= rd_en;
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_en | write_select_delay | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_en | read_select_delay | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // ==================================================================
  // Macro
  // ==================================================================

  // Port 0 only writes, so web0 shares the chip select.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (write_clk),
    .csb0   (write_select_n),
    .web0   (write_select_n),
    .wmask0 (wr_mask),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (),
    .clk1   (read_clk),
    .csb1   (read_select_n),
    .addr1  (rd_addr),
    .dout1  (macro_data)
  );

  // The macro drives dout1 after the falling edge, so it is taken on the
  // next rising edge before any logic sees it. The register sees only the
  // edges of the read port, so its value is valid just in the cycle after
  // the edge that captures a read.
  always_ff @(posedge read_clk) begin
    rd_data <= macro_data;
  end

endmodule
