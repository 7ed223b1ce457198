// ----------------------------------------------------------------------
// soft_store.sv
// Current and best soft-bit banks with per-slot roles
// ----------------------------------------------------------------------

module soft_store
  import sova_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // traceback writes go to the current bank of their slot
  input  logic                         write_enable,
  input  logic                         write_slot,
  input  logic [SYMBOL_COUNT_BITS-1:0] write_step,
  input  logic [SOFT_BITS-1:0]         write_data,

  // the current bank of a slot becomes its best bank
  input  logic                         promote,
  input  logic                         promote_slot,

  // stream reads come from the best bank of their slot
  input  logic                         read_enable,
  input  logic                         read_slot,
  input  logic [SYMBOL_COUNT_BITS-1:0] read_step,
  output logic [SOFT_BITS-1:0]         read_data
);

  // ==================================================================
  // Roles
  // ==================================================================

  logic [1:0] best;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best <= 2'b00;
    end else if (promote) begin
      best[promote_slot] <= ~best[promote_slot];
    end
  end

  // ==================================================================
  // Banks
  // ==================================================================

  logic                 write_bank;
  logic                 read_bank;
  logic [1:0]           read_bank_delay;
  logic [SOFT_BITS-1:0] bank_data [2];

  assign write_bank = ~best[write_slot];
  assign read_bank  = best[read_slot];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    sram_1024x8 u_bank (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .wr_en   (write_enable & (write_bank == 1'(bank))),
      .wr_addr ({write_slot, write_step}),
      .wr_data (write_data),
      .rd_en   (read_enable & (read_bank == 1'(bank))),
      .rd_addr ({read_slot, read_step}),
      .rd_data (bank_data[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_bank_delay[0] <= read_bank;
    end
    read_bank_delay[1] <= read_bank_delay[0];
  end

  assign read_data = bank_data[read_bank_delay[1]];

endmodule
