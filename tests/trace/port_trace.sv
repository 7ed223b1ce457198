// ----------------------------------------------------------------------
// port_trace.sv
// Records every port of the block at each clock edge
// ----------------------------------------------------------------------

module port_trace (
  input logic        clk,
  input logic        rst_n,
  input logic        chan_valid,
  input logic        chan_ready,
  input logic        chan_first,
  input logic [15:0] chan_i,
  input logic [15:0] chan_q,
  input logic        soft_valid,
  input logic        soft_ready,
  input logic        soft_last,
  input logic [15:0] soft_data,
  input logic        ring_clk,
  input logic        ring_rst_n,
  input logic        ring_hold,
  input logic        ring_en,
  input logic        ring_in,
  input logic        ring_out,
  input logic        scan_en,
  input logic        test_mode,
  input logic [8:0]  scan_in,
  input logic [8:0]  scan_out
);

  integer trace_file;
  string  trace_name;

  initial begin
    if (!$value$plusargs("trace_file=%s", trace_name)) begin
      trace_name = "port.trace";
    end
    trace_file = $fopen(trace_name, "w");
  end

  // core clock edge
  always @(posedge clk) begin
    $fwrite(trace_file, "%0t C %b %b %b %b %h %h %b %b %b %h %b %b %h %h\n", $time,
            rst_n, chan_valid, chan_ready, chan_first, chan_i, chan_q,
            soft_valid, soft_ready, soft_last, soft_data, scan_en, test_mode, scan_in, scan_out);
  end

  // ring clock edge
  always @(posedge ring_clk) begin
    $fwrite(trace_file, "%0t R %b %b %b %b %b\n", $time,
            ring_rst_n, ring_hold, ring_en, ring_in, ring_out);
  end

  final begin
    $fclose(trace_file);
  end

endmodule
