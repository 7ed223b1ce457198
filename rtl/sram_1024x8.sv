// ----------------------------------------------------------------------
// sram_1024x8.sv
// Soft-bit bank with read data held between reads
// ----------------------------------------------------------------------

module sram_1024x8 (
  input  logic       clk,
  input  logic       wr_en,
  input  logic [9:0] wr_addr,
  input  logic [7:0] wr_data,
  input  logic       rd_en,
  input  logic [9:0] rd_addr,
  output logic [7:0] rd_data
);

  logic       write_select_n;
  logic       read_select_n;
  logic       read_pending;
  logic [7:0] macro_data;

  assign write_select_n = ~wr_en;
  assign read_select_n  = ~rd_en;

  // Port 0 only writes, so web0 shares the chip select.
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (clk),
    .csb0   (write_select_n),
    .web0   (write_select_n),
    .wmask0 (1'b1),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (read_select_n),
    .addr1  (rd_addr),
    .dout1  (macro_data)
  );

  // The macro drives dout1 after the falling edge of a read, so the data is
  // taken on the next rising edge and then held until the next read, which
  // lets the stream keep a finished beat here while the sink stalls.
  always_ff @(posedge clk) begin
    read_pending <= rd_en;
    if (read_pending) begin
      rd_data <= macro_data;
    end
  end

endmodule
