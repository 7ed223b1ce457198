// ----------------------------------------------------------------------
// survivor_store.sv
// Double-buffered survivor decisions for full-burst traceback
// ----------------------------------------------------------------------

module survivor_store
  import sova_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // one word per trellis step
  input  logic                        decision_valid,
  input  logic                        decision_first,
  input  logic                        decision_last,
  input  logic [STATE_COUNT-1:0]      decision,
  input  logic [RELIABILITY_BITS-1:0] exit_reliability,

  // traceback reads
  input  logic                        read_enable,
  input  logic                        read_bank,
  input  logic [7:0]                  read_row,
  output logic [31:0]                 read_data
);

  // ==================================================================
  // Write side
  // ==================================================================

  // The bank flag turns over at the first step of every hypothesis and
  // only the core reset sets it, so the first hypothesis after reset
  // writes bank 0.
  logic        write_enable;
  logic        write_bank;
  logic        write_last;
  logic [8:0]  write_step;
  logic [15:0] write_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_bank   <= 1'b1;
    end else begin
      write_enable <= decision_valid;
      if (decision_valid & decision_first) begin
        write_bank <= ~write_bank;
      end
    end
  end

  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (decision_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_step <= decision_first ? 9'd0 : write_step + 9'd1;
    write_last <= decision_last;
    write_word <= {2'b00, exit_reliability, decision};
  end

  // ==================================================================
  // Banks
  // ==================================================================

  logic [3:0]  write_mask;
  logic [1:0]  read_bank_delay;
  logic [31:0] bank_data [2];

  assign write_mask = write_step[0] ? 4'b1100 : 4'b0011;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    sram_256x32 u_bank (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .wr_en   (write_enable & (write_bank == 1'(bank))),
      .wr_addr (write_step[8:1]),
      .wr_mask (write_mask),
      .wr_data ({write_word, write_word}),
      .rd_en   (read_enable & (read_bank == 1'(bank))),
      .rd_addr (read_row),
      .rd_data (bank_data[bank])
    );
  end

  always_ff @(posedge clk) begin
    read_bank_delay <= {read_bank_delay[0], read_bank};
  end

  assign read_data = bank_data[read_bank_delay[1]];

  // ==================================================================
  // Survivor bank rule
  // ==================================================================

  // A bank holds decisions that its traceback still needs from the last
  // step of a forward pass until the traceback reads row 0, and no new
  // forward pass may write step 0 of that bank before then.
  logic [1:0] unread;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unread <= 2'b00;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (write_enable & write_last & (write_bank == 1'(bank))) begin
          unread[bank] <= 1'b1;
        end else if (read_enable & (read_bank == 1'(bank)) & (read_row == 8'd0)) begin
          unread[bank] <= 1'b0;
        end
      end
    end
  end

  // A shift leaves every register undefined until the core reset that
  // must follow it, so the checks rest from the first shift edge to that
  // reset. Synthesis leaves the checks and their flag out.
`ifndef SYNTHESIS
  logic shifted = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted <= 1'b0;
    end else if (scan_en) begin
      shifted <= 1'b1;
    end
  end

  bank_read_before_write : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || shifted) !(write_enable && write_step == 9'd0 && unread[write_bank]));
`endif

endmodule
