// ----------------------------------------------------------------------
// sram_port_assertions.sv
// SRAM port clock edges at the macro pins
// ----------------------------------------------------------------------

// ======================================================================
// One macro port
// ======================================================================

module sram_port_check (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic port_clk,
  input logic select_n
);

  int unsigned port_edges    = 0;
  int unsigned edges_seen    = 0;
  logic        edge_selected = 1'b0;
  logic        close_due     = 1'b0;
  int unsigned accesses      = 0;
  int unsigned closed        = 0;
  logic        judged        = 1'b0;
  logic        scan_seen     = 1'b0;
  logic        reset_seen    = 1'b0;
  logic        port_rose;

  assign port_rose = (port_edges != edges_seen);

  // The macro takes its select on the rising edge of its own clock.
  always @(posedge port_clk) begin
    port_edges    <= port_edges + 1;
    edge_selected <= (select_n == 1'b0);
  end

  // Each cycle is judged at the falling edge of the free clock, once the
  // port edge at its start has settled. A selected edge must be followed
  // by a port edge at the next rising edge of the free clock, or the
  // macro would keep the row open while its clock is stopped low.
  always @(negedge clk) begin
    edges_seen <= port_edges;
    if (close_due) begin
      deselected_edge_follows : assert (port_rose)
        else $error("deselected_edge_follows: an access at this port is not followed by a port clock edge");
      closed <= closed + 1;
    end
    if (port_rose && edge_selected) begin
      accesses <= accesses + 1;
    end
    close_due <= port_rose && edge_selected;
  end

  // The core reset opens the gate, so that a row left selected at
  // power-up or after scan shift is closed. Outside reset no other edge
  // may reach the macro in functional mode. The select delays start
  // unknown at power-up, so the first edge is not judged.
  always @(negedge clk) begin
    judged     <= 1'b1;
    scan_seen  <= scan_en;
    reset_seen <= (rst_n == 1'b0);
    if (judged && !scan_en && reset_seen) begin
      reset_edge_passes : assert (port_rose)
        else $error("reset_edge_passes: the port clock has no edge in core reset");
    end
    if (judged && !scan_en && !scan_seen && !reset_seen && rst_n && port_rose) begin
      idle_edge_blocked : assert (edge_selected || close_due)
        else $error("idle_edge_blocked: the port clock has an edge without an access in this or the cycle before");
    end
  end

  final begin
    $display("SRAM PORT %m accesses %0d closed %0d", accesses, closed);
  end

endmodule

// ======================================================================
// Both ports of a wrapper
// ======================================================================

module sram_port_assertions (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic write_clk,
  input logic write_select_n,
  input logic read_clk,
  input logic read_select_n
);

  sram_port_check u_write (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .port_clk (write_clk),
    .select_n (write_select_n)
  );

  sram_port_check u_read (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .port_clk (read_clk),
    .select_n (read_select_n)
  );

endmodule

// ======================================================================
// Binding
// ======================================================================

// The checks watch the clock and select pins of the macro itself.
bind sram_512x32 sram_port_assertions u_port_assertions (
  .clk            (clk),
  .rst_n          (rst_n),
  .scan_en        (scan_en),
  .write_clk      (u_macro.clk0),
  .write_select_n (u_macro.csb0),
  .read_clk       (u_macro.clk1),
  .read_select_n  (u_macro.csb1)
);

bind sram_256x32 sram_port_assertions u_port_assertions (
  .clk            (clk),
  .rst_n          (rst_n),
  .scan_en        (scan_en),
  .write_clk      (u_macro.clk0),
  .write_select_n (u_macro.csb0),
  .read_clk       (u_macro.clk1),
  .read_select_n  (u_macro.csb1)
);

bind sram_1024x8 sram_port_assertions u_port_assertions (
  .clk            (clk),
  .rst_n          (rst_n),
  .scan_en        (scan_en),
  .write_clk      (u_macro.clk0),
  .write_select_n (u_macro.csb0),
  .read_clk       (u_macro.clk1),
  .read_select_n  (u_macro.csb1)
);
