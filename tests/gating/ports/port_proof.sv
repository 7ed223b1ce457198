// ----------------------------------------------------------------------
// port_proof.sv
// Gated SRAM wrappers against release 1.0
// ----------------------------------------------------------------------

// ======================================================================
// Free clock and its inputs
// ======================================================================

// Every input of a wrapper comes from a register on the free clock, so it
// changes only in the step of a rising edge, where the registers behind
// it still see the value from before the edge. The core reset and the
// selects can also fall in any step, because the reset asserts at once
// and clears the selects' registers. The reset releases at an edge.
module synchronous_inputs #(
  parameter int BITS = 1
) (
  input logic            clk,
  input logic            reset_n,
  input logic [1:0]      selects,
  input logic [BITS-1:0] inputs
);

  logic            clk_before = 1'b0;
  logic            reset_n_before;
  logic [1:0]      selects_before;
  logic [BITS-1:0] inputs_before;

  always @($global_clock) begin
    clk_before     <= clk;
    reset_n_before <= reset_n;
    selects_before <= selects;
    inputs_before  <= inputs;
  end

  always @* begin
    if (!(clk & ~clk_before)) begin
      assume ((selects & ~selects_before) == 2'b00);
      assume (!(reset_n & ~reset_n_before));
      assume (inputs == inputs_before);
    end
  end

endmodule

// ======================================================================
// Read data where a consumer takes it
// ======================================================================

// The ring and survivor banks (HELD clear) are compared in the cycle after
// the edge that captures a read, where their consumers take the data. The
// soft bank (HELD set) holds its data until the next read, so it is
// compared in every cycle after its first capture.
module read_data_check #(
  parameter int DATA_BITS = 32,
  parameter bit HELD      = 1'b0
) (
  input logic                 clk,
  input logic                 rd_en,
  input logic [DATA_BITS-1:0] gated_data,
  input logic [DATA_BITS-1:0] release_data
);

  logic [1:0] read_delay = 2'b00;
  logic       loaded     = 1'b0;
  logic       taken;

  always @(posedge clk) begin
    read_delay <= {read_delay[0], rd_en};
    if (read_delay[0]) begin
      loaded <= 1'b1;
    end
  end

  assign taken = HELD ? loaded : read_delay[1];

  always @* begin
    if (taken) begin
      read_data_equal : assert (gated_data == release_data);
    end
  end

endmodule

// ======================================================================
// Sample ring bank
// ======================================================================

module ring_port_proof (
  input logic        rst_n,
  input logic        scan_en,
  input logic        wr_en,
  input logic [8:0]  wr_addr,
  input logic [3:0]  wr_mask,
  input logic [31:0] wr_data,
  input logic        rd_en,
  input logic [8:0]  rd_addr,
  input logic [31:0] macro_data
);

  logic        clk = 1'b0;
  logic [31:0] gated_data;
  logic [31:0] release_data;

  always @($global_clock) begin
    clk <= !clk;
  end

  synchronous_inputs #(.BITS (55)) u_inputs (
    .clk     (clk),
    .reset_n (rst_n),
    .selects ({wr_en, rd_en}),
    .inputs  ({scan_en, wr_addr, wr_mask, wr_data, rd_addr})
  );

  sram_512x32 u_gated (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_mask (wr_mask),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (gated_data)
  );

  sram_512x32_release u_release (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_mask (wr_mask),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (release_data)
  );

  read_data_check #(.DATA_BITS (32), .HELD (1'b0)) u_check (
    .clk          (clk),
    .rd_en        (rd_en),
    .gated_data   (gated_data),
    .release_data (release_data)
  );

endmodule

// ======================================================================
// Survivor bank
// ======================================================================

module survivor_port_proof (
  input logic        rst_n,
  input logic        scan_en,
  input logic        wr_en,
  input logic [7:0]  wr_addr,
  input logic [3:0]  wr_mask,
  input logic [31:0] wr_data,
  input logic        rd_en,
  input logic [7:0]  rd_addr,
  input logic [31:0] macro_data
);

  logic        clk = 1'b0;
  logic [31:0] gated_data;
  logic [31:0] release_data;

  always @($global_clock) begin
    clk <= !clk;
  end

  synchronous_inputs #(.BITS (53)) u_inputs (
    .clk     (clk),
    .reset_n (rst_n),
    .selects ({wr_en, rd_en}),
    .inputs  ({scan_en, wr_addr, wr_mask, wr_data, rd_addr})
  );

  sram_256x32 u_gated (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_mask (wr_mask),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (gated_data)
  );

  sram_256x32_release u_release (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_mask (wr_mask),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (release_data)
  );

  read_data_check #(.DATA_BITS (32), .HELD (1'b0)) u_check (
    .clk          (clk),
    .rd_en        (rd_en),
    .gated_data   (gated_data),
    .release_data (release_data)
  );

endmodule

// ======================================================================
// Soft-bit bank
// ======================================================================

module soft_port_proof (
  input logic       rst_n,
  input logic       scan_en,
  input logic       wr_en,
  input logic [9:0] wr_addr,
  input logic [7:0] wr_data,
  input logic       rd_en,
  input logic [9:0] rd_addr,
  input logic [7:0] macro_data
);

  logic       clk = 1'b0;
  logic [7:0] gated_data;
  logic [7:0] release_data;

  always @($global_clock) begin
    clk <= !clk;
  end

  synchronous_inputs #(.BITS (29)) u_inputs (
    .clk     (clk),
    .reset_n (rst_n),
    .selects ({wr_en, rd_en}),
    .inputs  ({scan_en, wr_addr, wr_data, rd_addr})
  );

  sram_1024x8 u_gated (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (gated_data)
  );

  sram_1024x8_release u_release (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (release_data)
  );

  read_data_check #(.DATA_BITS (8), .HELD (1'b1)) u_check (
    .clk          (clk),
    .rd_en        (rd_en),
    .gated_data   (gated_data),
    .release_data (release_data)
  );

endmodule
