// ----------------------------------------------------------------------
// sky130_sram_1kbyte_1rw1r_8x1024_8.sv
// Quiet behavioural model of the 1024x8 SRAM macro
// ----------------------------------------------------------------------

module sky130_sram_1kbyte_1rw1r_8x1024_8 #(
  localparam int WIDTH        = 8,
  localparam int ADDRESS_BITS = 10,
  localparam int MASKS        = 1
) (
  input  logic                    clk0,
  input  logic                    csb0,
  input  logic                    web0,
  input  logic [MASKS-1:0]        wmask0,
  input  logic [ADDRESS_BITS-1:0] addr0,
  input  logic [WIDTH-1:0]        din0,
  output logic [WIDTH-1:0]        dout0,
  input  logic                    clk1,
  input  logic                    csb1,
  input  logic [ADDRESS_BITS-1:0] addr1,
  output logic [WIDTH-1:0]        dout1
);

  localparam int LANE = WIDTH / MASKS;

  logic [WIDTH-1:0] memory [2**ADDRESS_BITS];

  // ----------------------------------------------------------------------
  // Input registers
  // ----------------------------------------------------------------------

  logic                    port0_select;
  logic                    port0_write;
  logic [MASKS-1:0]        port0_mask;
  logic [ADDRESS_BITS-1:0] port0_address;
  logic [WIDTH-1:0]        port0_data;
  logic                    port1_select;
  logic [ADDRESS_BITS-1:0] port1_address;
  logic                    collision;

  always_ff @(posedge clk0) begin
    port0_select  <= !csb0;
    port0_write   <= !web0;
    port0_mask    <= wmask0;
    port0_address <= addr0;
    port0_data    <= din0;
  end

  always_ff @(posedge clk1) begin
    port1_select  <= !csb1;
    port1_address <= addr1;
  end

  // ----------------------------------------------------------------------
  // Write at the falling edge
  // ----------------------------------------------------------------------

  always @(negedge clk0) begin
    if (port0_select && port0_write) begin
      for (int lane = 0; lane < MASKS; lane++) begin
        if (port0_mask[lane]) begin
          memory[port0_address][lane*LANE +: LANE] <= port0_data[lane*LANE +: LANE];
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Reads at the falling edge
  // ----------------------------------------------------------------------

  // Read data is unknown from each rising edge until a read shows at the
  // falling edge, as in the macro, so that a late capture fails here too.
  always @(posedge clk0 or negedge clk0) begin
    if (clk0) begin
      dout0 <= 'x;
    end else if (port0_select && !port0_write) begin
      dout0 <= memory[port0_address];
    end
  end

  // A read of the row that port 0 writes in the same cycle gives X,
  // because the macro's result is undefined.
  assign collision = port0_select && port0_write && port1_address == port0_address;

  always @(posedge clk1 or negedge clk1) begin
    if (clk1) begin
      dout1 <= 'x;
    end else if (port1_select && collision) begin
      dout1 <= 'x;
    end else if (port1_select) begin
      dout1 <= memory[port1_address];
    end
  end

endmodule
