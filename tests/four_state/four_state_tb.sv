// ----------------------------------------------------------------------
// four_state_tb.sv
// Control outputs stay known after reset from all-X
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

  // ====================================================================
  // Constants
  // ====================================================================

  localparam real CLK_PERIOD_NS  = 12.12;
  localparam real RING_PERIOD_NS = 100.0;
  localparam real RING_PHASE_NS  = 3.331;
  localparam int  CORE_RESET_CYCLES = 4;
  localparam int  RING_RESET_CYCLES = 4;
  localparam int  IDLE_CYCLES       = 400;
  localparam int  REPORT_LIMIT      = 4;

  // ====================================================================
  // Design with idle inputs
  // ====================================================================

  logic        clk        = 1'b0;
  logic        ring_clk   = 1'b0;
  logic        rst_n      = 1'bx;
  logic        ring_rst_n = 1'bx;
  logic        chan_ready;
  logic        soft_valid;
  logic        soft_last;
  logic [15:0] soft_data;
  logic        ring_out;
  logic [8:0]  scan_out;

  always #(CLK_PERIOD_NS / 2.0) clk = !clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = !ring_clk;
  end

  sova dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .chan_valid (1'b0),
    .chan_ready (chan_ready),
    .chan_first (1'b0),
    .chan_i     (16'd0),
    .chan_q     (16'd0),
    .soft_valid (soft_valid),
    .soft_ready (1'b1),
    .soft_last  (soft_last),
    .soft_data  (soft_data),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_hold  (1'b0),
    .ring_en    (1'b0),
    .ring_in    (1'b0),
    .ring_out   (ring_out),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (9'd0),
    .scan_out   (scan_out)
  );

  // ====================================================================
  // Reset sequences
  // ====================================================================

  // together:  both pins low from the start, each for its minimum
  // core_last: rst_n is asserted late in the ring reset and released after it
  string order;
  bit    in_reset;
  bit    released;
  bit    done;
  real   release_ns;

  task automatic hold_core_reset();
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic hold_ring_reset();
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("order=%s", order)) begin
      order = "together";
    end
    $display("FOUR STATE order %s", order);

    case (order)
      "together": begin
        fork
          hold_core_reset();
          hold_ring_reset();
        join
      end
      "core_last": begin
        fork
          hold_ring_reset();
          begin
            repeat (RING_RESET_CYCLES) @(posedge ring_clk);
            @(negedge clk);
            hold_core_reset();
          end
        join
      end
      default: begin
        $fatal(1, "FOUR STATE unknown order %s", order);
      end
    endcase
    release_ns = $realtime;
    released = 1'b1;
    $display("FOUR STATE resets released at %0.3f ns", release_ns);

    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    done = 1'b1;
  end

  assign in_reset = rst_n === 1'b0 || ring_rst_n === 1'b0;

  // ====================================================================
  // Checks at every clock edge
  // ====================================================================

  localparam int OUTPUTS = 5;

  int  edges   [OUTPUTS];
  int  unknown [OUTPUTS];
  real first   [OUTPUTS];
  bit  armed;

  function automatic string output_name(input int index);
    case (index)
      0:       return "chan_ready";
      1:       return "soft_valid";
      2:       return "soft_last";
      3:       return "ring_out";
      default: return "scan_out";
    endcase
  endfunction

  function automatic logic [8:0] output_value(input int index);
    case (index)
      0:       return {8'd0, chan_ready};
      1:       return {8'd0, soft_valid};
      2:       return {8'd0, soft_last};
      3:       return {8'd0, ring_out};
      default: return scan_out;
    endcase
  endfunction

  // chan_ready is judged from the first clk edge in reset, the others
  // from the first edge after both resets are released.
  task automatic check_outputs(input string clock);
    if (in_reset && clock == "clk") begin
      armed = 1'b1;
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      if (index == 0 ? armed : released) begin
        edges[index]++;
        if ($isunknown(output_value(index))) begin
          if (unknown[index] < REPORT_LIMIT) begin
            $display("UNKNOWN %s %b at %s edge, %0.3f ns", output_name(index), output_value(index),
                     clock, $realtime);
          end
          if (unknown[index] == 0) begin
            first[index] = $realtime;
          end
          unknown[index]++;
        end
      end
    end
  endtask

  always @(posedge clk or negedge clk) begin
    check_outputs("clk");
  end

  always @(posedge ring_clk or negedge ring_clk) begin
    check_outputs("ring_clk");
  end

  // ====================================================================
  // Summary
  // ====================================================================

  initial begin
    wait (done);
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("OUTPUT %s edges %0d unknown %0d", output_name(index), edges[index], unknown[index]);
    end
    $display("FOUR STATE DONE");
    $finish;
  end

  initial begin
    #(RING_PERIOD_NS * (RING_RESET_CYCLES + 4) + CLK_PERIOD_NS * (IDLE_CYCLES + 16));
    $fatal(1, "FOUR STATE TIMEOUT");
  end

endmodule
