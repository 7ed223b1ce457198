// ----------------------------------------------------------------------
// scan_shift_tb.sv
// Shift patterns through every scan chain of a netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  import scan_map_pkg::*;

  // ====================================================================
  // Constants
  // ====================================================================

  localparam real PERIOD_NS     = 40.0;
  localparam int  FLUSH_MARGIN  = 64;
  localparam int  FLUSH_CYCLES  = LONGEST + FLUSH_MARGIN;
  localparam int  TOGGLE_CYCLES = LONGEST + 4;
  localparam int  CYCLES        = FLUSH_CYCLES + TOGGLE_CYCLES;
  localparam int  REPORT_LIMIT  = 4;

  // ====================================================================
  // Design in shift mode
  // ====================================================================

  logic              clk      = 1'b0;
  logic              ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [CELLS-1:0]  cell_q;

  always #(PERIOD_NS / 2.0) clk = !clk;
  always #(PERIOD_NS / 2.0) ring_clk = !ring_clk;

  sova dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .chan_valid (1'b0),
    .chan_ready (),
    .chan_first (1'b0),
    .chan_i     (16'd0),
    .chan_q     (16'd0),
    .soft_valid (),
    .soft_ready (1'b0),
    .soft_last  (),
    .soft_data  (),
    .ring_clk   (ring_clk),
    .ring_rst_n (1'b1),
    .ring_hold  (1'b0),
    .ring_en    (1'b0),
    .ring_in    (1'b0),
    .ring_out   (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_probes u_probes (
    .q (cell_q)
  );

  // ====================================================================
  // Patterns
  // ====================================================================

  // A pseudo-random flush per chain, then 0011 repeated, which makes
  // every cell rise and fall once it has passed the cell.
  logic pattern  [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES + 1];

  function automatic logic [31:0] next_state(input logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic void make_patterns();
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = SEED ^ (32'h9e3779b9 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = next_state(state);
        if (cycle < FLUSH_CYCLES) begin
          pattern[chain][cycle] = state[0];
        end else begin
          pattern[chain][cycle] = (cycle - FLUSH_CYCLES) % 4 >= 2;
        end
      end
    end
  endfunction

  // ====================================================================
  // Checks after each shift
  // ====================================================================

  int   output_errors [CHAINS];
  int   cell_errors   [CHAINS];
  logic last_q        [CELLS];
  bit   rose          [CELLS];
  bit   fell          [CELLS];

  task automatic check_shift(input int edges);
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      observed[chain][edges] = scan_out[chain];
      if (edges >= CHAIN_LENGTH[chain]) begin
        expected = pattern[chain][edges - CHAIN_LENGTH[chain]];
        if (scan_out[chain] !== expected) begin
          if (output_errors[chain] < REPORT_LIMIT) begin
            $display("MISMATCH chain %0d shift %0d scan_out %b expected %b",
                     chain, edges, scan_out[chain], expected);
          end
          output_errors[chain]++;
        end
      end
    end

    for (int flop = 0; flop < CELLS; flop++) begin
      automatic int chain    = CELL_CHAIN[flop];
      automatic int position = CELL_POSITION[flop];
      if (edges > position) begin
        expected = pattern[chain][edges - 1 - position];
        if (cell_q[flop] !== expected) begin
          if (cell_errors[chain] < REPORT_LIMIT) begin
            $display("MISMATCH chain %0d shift %0d cell %0d position %0d q %b expected %b",
                     chain, edges, flop, position, cell_q[flop], expected);
          end
          cell_errors[chain]++;
        end
      end
      if (last_q[flop] === 1'b0 && cell_q[flop] === 1'b1) begin
        rose[flop] = 1'b1;
      end
      if (last_q[flop] === 1'b1 && cell_q[flop] === 1'b0) begin
        fell[flop] = 1'b1;
      end
      last_q[flop] = cell_q[flop];
    end
  endtask

  // Smallest number of shifts after which scan_out repeats the input to
  // the end of the run, or -1.
  function automatic int measured_delay(input int chain);
    for (int delay = 1; delay <= CYCLES - FLUSH_MARGIN; delay++) begin
      automatic bit same = 1'b1;
      for (int edges = delay; edges <= CYCLES && same; edges++) begin
        same = observed[chain][edges] === pattern[chain][edges - delay];
      end
      if (same) begin
        return delay;
      end
    end
    return -1;
  endfunction

  // ====================================================================
  // Shift sequence
  // ====================================================================

  initial begin
    make_patterns();
    for (int flop = 0; flop < CELLS; flop++) begin
      last_q[flop] = 1'bx;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge clk);
      @(negedge clk);
      check_shift(cycle + 1);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int untoggled = 0;
      for (int flop = 0; flop < CELLS; flop++) begin
        if (CELL_CHAIN[flop] == chain && !(rose[flop] && fell[flop])) begin
          if (untoggled < REPORT_LIMIT) begin
            $display("UNTOGGLED chain %0d cell %0d position %0d rose %0d fell %0d",
                     chain, flop, CELL_POSITION[flop], rose[flop], fell[flop]);
          end
          untoggled++;
        end
      end
      $display("CHAIN %0d length %0d delay %0d output_errors %0d cell_errors %0d untoggled %0d",
               chain, CHAIN_LENGTH[chain], measured_delay(chain), output_errors[chain],
               cell_errors[chain], untoggled);
    end
    $display("SCAN DONE %0d shifts", CYCLES);
    $finish;
  end

  // ====================================================================
  // Watchdog
  // ====================================================================

  initial begin
    #(PERIOD_NS * (CYCLES + 16));
    $fatal(1, "SCAN TIMEOUT");
  end

endmodule
