// ----------------------------------------------------------------------
// bank_activity.sv
// Load duty of register banks and SRAM ports
// ----------------------------------------------------------------------

// Bound into release 1.0's top level. Each line counts the cycles out of
// core reset on which a bank loads, or on which a port gate that follows
// the select and the select delayed by one cycle would be open.
module bank_activity (
  input logic clk
);

  localparam int WINDOW = 12;

  logic              running;
  logic [WINDOW-1:0] read_window;
  longint            cycles;

  assign running = u_core_reset.rst_n_out === 1'b1;

  always_ff @(posedge clk) begin
    read_window <= {read_window[WINDOW-2:0], u_sample_ring.reading === 1'b1};
  end

  // ====================================================================
  // Candidate banks
  // ====================================================================

  logic [31:0] select;
  logic [31:0] select_delay;

  always_comb begin
    select[0]  = u_sample_ring.gen_bank[0].u_bank.wr_en;
    select[1]  = u_sample_ring.gen_bank[1].u_bank.wr_en;
    select[2]  = u_sample_ring.gen_bank[2].u_bank.wr_en;
    select[3]  = u_sample_ring.gen_bank[3].u_bank.wr_en;
    select[4]  = u_sample_ring.gen_bank[0].u_bank.rd_en;
    select[5]  = u_sample_ring.gen_bank[1].u_bank.rd_en;
    select[6]  = u_sample_ring.gen_bank[2].u_bank.rd_en;
    select[7]  = u_sample_ring.gen_bank[3].u_bank.rd_en;
    select[8]  = u_survivor_store.g_bank[0].u_bank.wr_en;
    select[9]  = u_survivor_store.g_bank[1].u_bank.wr_en;
    select[10] = u_survivor_store.g_bank[0].u_bank.rd_en;
    select[11] = u_survivor_store.g_bank[1].u_bank.rd_en;
    select[12] = u_soft_store.g_bank[0].u_bank.wr_en;
    select[13] = u_soft_store.g_bank[1].u_bank.wr_en;
    select[14] = u_soft_store.g_bank[0].u_bank.rd_en;
    select[15] = u_soft_store.g_bank[1].u_bank.rd_en;
    select[31:16] = '0;
  end

  always_ff @(posedge clk) begin
    select_delay <= select;
  end

  string port_names [16] = '{
    "ring bank 0 write port", "ring bank 1 write port", "ring bank 2 write port", "ring bank 3 write port",
    "ring bank 0 read port and read data", "ring bank 1 read port and read data",
    "ring bank 2 read port and read data", "ring bank 3 read port and read data",
    "survivor bank 0 write port", "survivor bank 1 write port",
    "survivor bank 0 read port and read data", "survivor bank 1 read port and read data",
    "soft bank 0 write port", "soft bank 1 write port",
    "soft bank 0 read port and read data", "soft bank 1 read port and read data"};
  int port_flops [16] = '{0, 0, 0, 0, 32, 32, 32, 32, 0, 0, 32, 32, 0, 0, 9, 9};

  localparam int BANKS = 30;
  logic [BANKS-1:0] load;

  always_comb begin
    // front end, by pipeline stage after the ring read; read_window[k]
    // is the reading flag delayed by k + 1 cycles
    load[0]  = u_sample_ring.reading;
    load[1]  = read_window[0] | read_window[1] | read_window[2];
    load[2]  = read_window[1] | read_window[2];
    load[3]  = read_window[3] | read_window[4];
    load[4]  = read_window[5];
    load[5]  = read_window[6] | read_window[7];
    // decimator
    load[6]  = u_cic_decimator.input_sample;
    load[7]  = u_cic_decimator.integrated_valid | u_cic_decimator.integrated_clear;
    load[8]  = u_cic_decimator.partial_valid | u_cic_decimator.partial_clear;
    load[9]  = 1'b1;
    // hypothesis parameters and read sequencer
    load[10] = u_hypothesis_control.hyp_start | u_sample_ring.reading;
    load[11] = u_hypothesis_control.hyp_start;
    // survivors and traceback
    load[12] = u_acs_array.decision_valid;
    load[13] = u_traceback.capture;
    load[14] = u_traceback.decision_arrival[1];
    load[15] = u_traceback.trace_start | u_traceback.walking;
    load[16] = u_traceback.trace_start | u_traceback.reading;
    load[17] = u_traceback.soft_real;
    // scores and burst bookkeeping
    load[18] = u_acs_array.decision_valid & u_acs_array.decision_last;
    load[19] = u_hypothesis_control.score_valid;
    load[20] = u_branch_metric.step_valid;
    load[21] = u_cic_decimator.write_start | u_hypothesis_control.accept;
    // soft stream
    load[22] = u_hypothesis_control.stream_start | u_soft_stream.read_enable;
    load[23] = u_hypothesis_control.stream_start | (u_soft_stream.beat_ready & u_soft_stream.output_free);
    load[24] = u_soft_stream.beat_ready;
    load[29:25] = '0;
  end

  string bank_names [25] = '{
    "nco phase accumulator", "nco lookup pipeline", "interpolator", "derotator", "matched filter",
    "branch metric front registers", "cic integrators", "cic first comb pair", "cic second comb pair and output",
    "cic input register", "read sequencer", "hypothesis parameters", "survivor write registers",
    "traceback tail", "traceback decision hold", "traceback walk", "traceback row",
    "traceback soft write registers", "score", "best scores", "normalization count", "burst sample count",
    "soft stream read step", "soft stream output word", "soft stream staging"};
  int bank_flops [25] = '{32, 64, 200, 176, 180, 96, 224, 168, 144, 32, 20, 29, 24, 150, 16, 13, 13, 17,
                          17, 40, 7, 13, 9, 16, 8};

  longint port_count [16];
  longint bank_count [25];

  always_ff @(posedge clk) begin
    if (running) begin
      cycles <= cycles + 1;
      for (int port = 0; port < 16; port++) begin
        if ((select[port] | select_delay[port]) === 1'b1) begin
          port_count[port] <= port_count[port] + 1;
        end
      end
      for (int bank = 0; bank < 25; bank++) begin
        if (load[bank] === 1'b1) begin
          bank_count[bank] <= bank_count[bank] + 1;
        end
      end
    end
  end

  final begin
    for (int port = 0; port < 16; port++) begin
      $display("BANK %0d | %s | %0d | %0d", port_flops[port], port_names[port], port_count[port], cycles);
    end
    for (int bank = 0; bank < 25; bank++) begin
      $display("BANK %0d | %s | %0d | %0d", bank_flops[bank], bank_names[bank], bank_count[bank], cycles);
    end
  end

endmodule

bind sova bank_activity u_bank_activity (.clk(clk));
