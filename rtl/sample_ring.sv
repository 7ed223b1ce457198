// ----------------------------------------------------------------------
// sample_ring.sv
// Four-bank sample ring and hypothesis read sequencer
// ----------------------------------------------------------------------

module sample_ring
  import sova_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // burst writing
  input  logic                         write_start,
  input  logic                         write_sample,
  input  logic                         write_slot,
  input  logic                         decimated_valid,
  input  logic                         decimated_first,
  input  logic [2*SAMPLE_BITS-1:0]     decimated_sample,

  // hypothesis start
  input  logic                         hyp_start,
  input  logic                         hyp_slot,
  input  logic [SYMBOL_COUNT_BITS-1:0] hyp_symbols,
  input  logic [TIMING_BITS-1:0]       hyp_timing,
  input  logic [DOPPLER_BITS-1:0]      hyp_doppler,
  output logic                         hyp_start_ready,

  // oscillator control
  output logic                         nco_enable,
  output logic                         nco_start,
  output logic [DOPPLER_BITS-1:0]      nco_doppler,

  // read stream
  output logic [3:0][2*SAMPLE_BITS-1:0] ring_data,
  output logic [1:0]                   ring_select,
  output logic [3:0]                   ring_fraction,
  output logic                         ring_step,
  output logic                         ring_first,
  output logic                         ring_last,

  // front-end gate windows
  output logic [8:1]                   reading_delay
);

  localparam int BANKS        = 4;
  localparam int ADDRESS_BITS = 11;
  localparam int FILL_READS   = 3;

  // ==================================================================
  // Write side
  // ==================================================================

  logic                    next_slot;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [ADDRESS_BITS-1:0] sample_address;

  assign sample_address = decimated_first ? {next_slot, {(ADDRESS_BITS-1){1'b0}}} : write_address;

  always_ff @(posedge clk) begin
    if (write_start & write_sample) begin
      next_slot <= write_slot;
    end
    if (decimated_valid) begin
      write_address <= sample_address + ADDRESS_BITS'(1);
    end
  end

  // ==================================================================
  // Read sequencer
  // ==================================================================

  logic                         reading;
  logic                         last_read;
  logic [SYMBOL_COUNT_BITS-1:0] read_count;
  logic [SYMBOL_COUNT_BITS-1:0] read_limit;
  logic [ADDRESS_BITS-1:0]      read_base;
  logic [3:0]                   fraction;

  assign last_read       = reading & (read_count == read_limit);
  assign hyp_start_ready = ~reading | last_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else if (hyp_start) begin
      reading <= 1'b1;
    end else if (last_read) begin
      reading <= 1'b0;
    end
  end

  logic sequencer_clk;

  clock_gate u_sequencer_gate (
    .clk         (clk),
    .enable      (hyp_start | reading),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

  // Each read cycle c fetches samples 2c+mi to 2c+mi+2 of the burst.
  always_ff @(posedge sequencer_clk) begin
    if (hyp_start) begin
      read_count <= '0;
      read_base  <= {hyp_slot, 8'd0, hyp_timing[5:4]};
    end else begin
      read_count <= read_count + SYMBOL_COUNT_BITS'(1);
      read_base  <= read_base + ADDRESS_BITS'(2);
    end
  end

  // hypothesis parameters
  logic parameter_clk;

  clock_gate u_parameter_gate (
    .clk         (clk),
    .enable      (hyp_start),
    .test_enable (scan_en),
    .gated_clk   (parameter_clk)
  );

  always_ff @(posedge parameter_clk) begin
    read_limit  <= hyp_symbols + SYMBOL_COUNT_BITS'(FILL_READS - 1);
    fraction    <= hyp_timing[3:0];
    nco_doppler <= hyp_doppler;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_start <= 1'b0;
    end else begin
      nco_start <= hyp_start;
    end
  end

  assign nco_enable = reading;

  // bank addresses
  logic [8:0]       base_row;
  logic [8:0]       next_row;
  logic [1:0]       unused_bank;
  logic [BANKS-1:0] read_enable;
  logic [8:0]       read_row [BANKS];

  assign base_row    = read_base[ADDRESS_BITS-1:2];
  assign next_row    = base_row + 9'd1;
  assign unused_bank = read_base[1:0] + 2'd3;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_enable[bank] = reading & (unused_bank != 2'(bank));
      read_row[bank]    = (2'(bank) < read_base[1:0]) ? next_row : base_row;
    end
  end

  // ==================================================================
  // Banks
  // ==================================================================

  logic [1:0] write_bank;

  assign write_bank = sample_address[1:0];

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    sram_512x32 u_bank (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .wr_en   (decimated_valid & (write_bank == 2'(bank))),
      .wr_addr (sample_address[ADDRESS_BITS-1:2]),
      .wr_mask (4'hf),
      .wr_data (decimated_sample),
      .rd_en   (read_enable[bank]),
      .rd_addr (read_row[bank]),
      .rd_data (ring_data[bank])
    );
  end

  // ==================================================================
  // Tags aligned with the read data
  // ==================================================================

  logic [1:0] step_delay;
  logic [1:0] first_delay;
  logic [1:0] last_delay;
  logic [1:0] select_delay   [2];
  logic [3:0] fraction_delay [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_delay  <= '0;
      first_delay <= '0;
      last_delay  <= '0;
    end else begin
      step_delay  <= {step_delay[0], reading & (read_count >= SYMBOL_COUNT_BITS'(FILL_READS))};
      first_delay <= {first_delay[0], reading & (read_count == SYMBOL_COUNT_BITS'(FILL_READS))};
      last_delay  <= {last_delay[0], last_read};
    end
  end

  always_ff @(posedge clk) begin
    select_delay[0]   <= read_base[1:0];
    select_delay[1]   <= select_delay[0];
    fraction_delay[0] <= fraction;
    fraction_delay[1] <= fraction_delay[0];
  end

  assign ring_step     = step_delay[1];
  assign ring_first    = first_delay[1];
  assign ring_last     = last_delay[1];
  assign ring_select   = select_delay[1];
  assign ring_fraction = fraction_delay[1];

  // ==================================================================
  // Reading window
  // ==================================================================

  // Bit k is reading delayed by k cycles. The front-end clock gates take
  // their enables from it, so it is cleared by the core reset and closes
  // them at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_delay <= '0;
    end else begin
      reading_delay <= {reading_delay[7:1], reading};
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

  // control must wait for hyp_start_ready
  start_when_ready : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || shifted) !hyp_start || hyp_start_ready);
`endif

endmodule
