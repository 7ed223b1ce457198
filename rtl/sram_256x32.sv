// ----------------------------------------------------------------------
// sram_256x32.sv
// Survivor bank with registered read data
// ----------------------------------------------------------------------

module sram_256x32 (
  input  logic        clk,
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
  logic [31:0] macro_data;

  assign write_select_n = ~wr_en;
  assign read_select_n  = ~rd_en;

  // Port 0 only writes, so web0 shares the chip select.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (write_select_n),
    .web0   (write_select_n),
    .wmask0 (wr_mask),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (read_select_n),
    .addr1  (rd_addr),
    .dout1  (macro_data)
  );

  // The macro drives dout1 after the falling edge, so it is taken on the
  // next rising edge before any logic sees it.
  always_ff @(posedge clk) begin
    rd_data <= macro_data;
  end

endmodule
