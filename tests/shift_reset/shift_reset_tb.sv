// ----------------------------------------------------------------------
// shift_reset_tb.sv
// Traffic, scan shift, core reset, then traffic again
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module shift_reset_tb;

  // ====================================================================
  // Constants
  // ====================================================================

  localparam int  RING_LENGTH        = sova_pkg::RING_LENGTH;
  localparam int  MAX_BURSTS         = 16;
  localparam int  MAX_CONFIGS        = 4;
  localparam int  MAX_SAMPLES        = 1 << 14;
  localparam int  MAX_BEATS          = 1 << 10;
  localparam int  CORE_RESET_CYCLES  = 4;
  localparam int  RING_RESET_CYCLES  = 4;
  localparam int  IGNORED_SHIFTS     = 2;
  localparam int  READY_GUARD        = 6;
  localparam int  SHIFT_CYCLES       = 200;
  localparam int  RESET_DELAY        = 3;
  localparam int  DELAY_LEAST        = 100;
  localparam int  DELAY_MOST         = 300;
  localparam int  HELD_LIMIT         = 4000;
  localparam int  IDLE_LIMIT         = 4000;
  localparam int  TAIL_CYCLES        = 200;
  localparam int  ERROR_LIMIT        = 5;
  localparam real RING_PERIOD_NS     = 100.0;
  localparam real RING_PHASE_NS      = 3.331;
  localparam real SHIFT_PERIOD_NS    = 40.0;

  // The ring of the ECO revision is four bits longer and holds the
  // ceiling at its head. The base's ring drops those bits.
  localparam logic [RING_LENGTH-1:0] RESET_IMAGE = RING_LENGTH'({4'd15, 9'd256, 179'd0});

  // ====================================================================
  // Ports and design
  // ====================================================================

  logic        clk        = 1'b0;
  logic        ring_clk   = 1'b0;
  logic        rst_n      = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        chan_valid = 1'b0;
  logic        chan_first = 1'b0;
  logic [15:0] chan_i     = '0;
  logic [15:0] chan_q     = '0;
  logic        soft_ready = 1'b1;
  logic        ring_hold  = 1'b0;
  logic        ring_en    = 1'b0;
  logic        ring_in    = 1'b0;
  logic        scan_en    = 1'b0;
  logic        test_mode  = 1'b0;
  logic [8:0]  scan_in    = '0;

  wire        chan_ready;
  wire        soft_valid;
  wire        soft_last;
  wire [15:0] soft_data;
  wire        ring_out;
  wire [8:0]  scan_out;

  sova dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .chan_valid (chan_valid),
    .chan_ready (chan_ready),
    .chan_first (chan_first),
    .chan_i     (chan_i),
    .chan_q     (chan_q),
    .soft_valid (soft_valid),
    .soft_ready (soft_ready),
    .soft_last  (soft_last),
    .soft_data  (soft_data),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_hold  (ring_hold),
    .ring_en    (ring_en),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ====================================================================
  // Case data
  // ====================================================================

  logic [95:0]            info_word    [0:0];
  logic [RING_LENGTH-1:0] config_image [0:MAX_CONFIGS-1];
  logic [95:0]            burst_word   [0:MAX_BURSTS-1];
  logic [32:0]            sample_word  [0:MAX_SAMPLES-1];
  logic [16:0]            expect_word  [0:MAX_BEATS-1];

  int burst_count;
  int config_count;
  int sample_total;
  int expect_total;

  int burst_config       [0:MAX_BURSTS-1];
  int burst_sample_start [0:MAX_BURSTS-1];
  int burst_sample_count [0:MAX_BURSTS-1];
  int burst_expect_start [0:MAX_BURSTS-1];
  int burst_expect_count [0:MAX_BURSTS-1];
  bit burst_dropped      [0:MAX_BURSTS-1];
  int burst_beats_done   [0:MAX_BURSTS-1];

  // bursts sent before the shift, and after the reset
  int before_end;

  // ====================================================================
  // Bench state
  // ====================================================================

  string       case_folder;
  string       run_name      = "shift_reset";
  real         core_period_ns;
  real         period_ns;
  real         ring_half_ns  = RING_PERIOD_NS / 2.0;
  real         settle_ns     = 1.0;
  int          seed;
  int unsigned random_state  = 32'h1;
  int          shift_delay;

  int error_count   = 0;
  int cycle         = 0;
  int last_progress = 0;

  // channel driver
  int in_burst          = -1;
  int in_offset         = 0;
  int next_burst        = 0;
  int send_end          = 0;
  int last_sample_cycle = 0;

  // output order, every burst whose first sample was taken
  int order      [0:MAX_BURSTS-1];
  int order_head = 0;
  int order_tail = 0;

  // sampled before each core edge
  bit judging         = 1'b0;
  bit in_fire         = 1'b0;
  bit out_fire        = 1'b0;
  logic [15:0] sampled_data = '0;
  logic        sampled_last = 1'b0;
  int release_edges   = 0;

  // results
  int beats_before    = 0;
  int beats_after     = 0;
  int bursts_before   = 0;
  int bursts_after    = 0;
  int bursts_reset    = 0;
  bit shift_done      = 1'b0;

  // ring host
  logic                   ring_sample  = 1'b0;
  logic                   ring_en_seen = 1'b0;

  // ====================================================================
  // Reporting
  // ====================================================================

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", error_count, run_name);
      $fatal(1, "run %s failed", run_name);
    end
  endtask

  task automatic report_error(input string message);
    error_count++;
    $display("ERROR %0.3f ns, cycle %0d, run %s: %s", $realtime, cycle, run_name, message);
    if (error_count >= ERROR_LIMIT) begin
      finish_run();
    end
  endtask

  task automatic stop_run(input string message);
    error_count++;
    $display("ERROR %0.3f ns, cycle %0d, run %s: %s", $realtime, cycle, run_name, message);
    finish_run();
  endtask

  // Own generator, so that a seed gives the same stimulus in every simulator.
  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // ====================================================================
  // Settings and case loading
  // ====================================================================

  task automatic read_settings();
    if (!$value$plusargs("case=%s", case_folder)) begin
      case_folder = "tests/cases/shift_reset";
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 12.12;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9e37_79b9 ^ seed;
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    shift_delay = DELAY_LEAST + int'(random_next() % (DELAY_MOST - DELAY_LEAST + 1));
    if ($value$plusargs("delay=%d", shift_delay)
        && (shift_delay < DELAY_LEAST || shift_delay > DELAY_MOST)) begin
      stop_run($sformatf("a delay of %0d cycles is outside %0d to %0d", shift_delay, DELAY_LEAST, DELAY_MOST));
    end
    period_ns   = core_period_ns;
    if (core_period_ns / 4.0 < settle_ns) begin
      settle_ns = core_period_ns / 4.0;
    end
  endtask

  task automatic load_case();
    logic [95:0] word;
    int first;

    info_word[0] = '0;
    $readmemh({case_folder, "/info.hex"}, info_word);
    if ($isunknown(info_word[0])) begin
      stop_run($sformatf("%s/info.hex is unreadable", case_folder));
    end
    burst_count  = int'(info_word[0][95:80]);
    config_count = int'(info_word[0][79:64]);
    sample_total = int'(info_word[0][63:32]);
    expect_total = int'(info_word[0][31:0]);
    if (burst_count == 0 || config_count != 2 || sample_total == 0 || expect_total == 0) begin
      stop_run($sformatf("case %s needs bursts, samples, beats and two configurations", case_folder));
    end
    if (burst_count > MAX_BURSTS || sample_total > MAX_SAMPLES || expect_total > MAX_BEATS) begin
      stop_run($sformatf("case %s is larger than the bench holds", case_folder));
    end

    $readmemh({case_folder, "/cfg.hex"}, config_image);
    $readmemh({case_folder, "/bursts.hex"}, burst_word);
    $readmemh({case_folder, "/samples.hex"}, sample_word);
    $readmemh({case_folder, "/expect.hex"}, expect_word);

    // decode bursts
    before_end = 0;
    for (int burst = 0; burst < burst_count; burst++) begin
      word = burst_word[burst];
      burst_config[burst]       = int'(word[95:88]);
      burst_sample_start[burst] = int'(word[87:64]);
      burst_sample_count[burst] = int'(word[63:48]);
      burst_expect_start[burst] = int'(word[47:24]);
      burst_expect_count[burst] = int'(word[23:8]);
      burst_dropped[burst]      = word[0] || word[23:8] == 0;
      burst_beats_done[burst]   = 0;

      first = burst_sample_start[burst];
      if ($isunknown(word) || burst_config[burst] >= config_count || burst_sample_count[burst] == 0
          || first + burst_sample_count[burst] > sample_total
          || burst_expect_start[burst] + burst_expect_count[burst] > expect_total) begin
        stop_run($sformatf("burst %0d of case %s lies outside its files", burst, case_folder));
      end
      if (sample_word[first][32] !== 1'b1) begin
        stop_run($sformatf("burst %0d of case %s does not open with chan_first", burst, case_folder));
      end
      for (int offset = 1; offset < burst_sample_count[burst]; offset++) begin
        if (sample_word[first + offset][32] !== 1'b0) begin
          stop_run($sformatf("burst %0d of case %s has chan_first inside it", burst, case_folder));
        end
      end
      for (int beat = 0; beat < burst_expect_count[burst]; beat++) begin
        if ($isunknown(expect_word[burst_expect_start[burst] + beat])) begin
          stop_run($sformatf("burst %0d of case %s has unreadable output beats", burst, case_folder));
        end
      end
      if (burst_config[burst] == 0) begin
        before_end = burst + 1;
      end
    end

    // The first configuration is sent before the shift, the second after
    // the reset.
    for (int burst = 0; burst < burst_count; burst++) begin
      if (burst_config[burst] != (burst < before_end ? 0 : 1)) begin
        stop_run($sformatf("case %s must send its first configuration's bursts first", case_folder));
      end
    end
    if (before_end < 2 || before_end == burst_count) begin
      stop_run($sformatf("case %s needs two bursts before the shift and one after", case_folder));
    end
    if ($isunknown(config_image[0]) || $isunknown(config_image[1])) begin
      stop_run($sformatf("%s/cfg.hex is unreadable", case_folder));
    end
    $display("run %s: %0d bursts, %0d before the shift, %0d input samples, %0d output beats, shift %0d cycles after the last sample",
             run_name, burst_count, before_end, sample_total, expect_total, shift_delay);
  endtask

  // ====================================================================
  // Clocks
  // ====================================================================

  // A new period takes effect once the half period under way has ended.
  initial begin : core_clock
    #(0.001);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin : ring_clock
    #(RING_PHASE_NS);
    forever begin
      #(ring_half_ns);
      ring_clk = ~ring_clk;
    end
  end

  // ====================================================================
  // Core cycle
  // ====================================================================

  task automatic accept_sample();
    in_offset++;
    last_progress = cycle;
    if (in_offset == 1 && !burst_dropped[in_burst]) begin
      order[order_tail] = in_burst;
      order_tail++;
    end
    if (in_offset == burst_sample_count[in_burst]) begin
      last_sample_cycle = cycle;
      next_burst = in_burst + 1;
      in_burst   = -1;
    end
  endtask

  task automatic accept_beat();
    int burst;
    int beat;
    logic [16:0] model;

    last_progress = cycle;
    if (order_head == order_tail) begin
      report_error($sformatf("output beat %h (last %b) with no burst outstanding", sampled_data, sampled_last));
      return;
    end
    burst = order[order_head];
    beat  = burst_beats_done[burst];
    model = expect_word[burst_expect_start[burst] + beat];
    if (sampled_last !== model[16] || sampled_data !== model[15:0]) begin
      report_error($sformatf("burst %0d beat %0d: soft_last %b soft_data %h, model %b %h (mismatch)",
                             burst, beat, sampled_last, sampled_data, model[16], model[15:0]));
    end
    if (burst < before_end) begin
      beats_before++;
    end else begin
      beats_after++;
    end
    burst_beats_done[burst]++;
    if (burst_beats_done[burst] == burst_expect_count[burst]) begin
      order_head++;
      if (burst < before_end) begin
        bursts_before++;
      end else begin
        bursts_after++;
      end
    end
  endtask

  task automatic drive_channel();
    logic [32:0] word;

    // a presented sample stays until taken
    if (in_burst < 0 && next_burst < send_end) begin
      in_burst  = next_burst;
      in_offset = 0;
    end
    if (in_burst < 0 || scan_en) begin
      chan_valid = 1'b0;
      chan_first = 1'b0;
      return;
    end
    word       = sample_word[burst_sample_start[in_burst] + in_offset];
    chan_valid = 1'b1;
    chan_first = word[32];
    chan_i     = word[31:16];
    chan_q     = word[15:0];
  endtask

  task automatic sample_core();
    in_fire      = rst_n && !scan_en && chan_valid && chan_ready === 1'b1;
    out_fire     = judging && rst_n && soft_valid === 1'b1 && soft_ready;
    sampled_data = soft_data;
    sampled_last = soft_last;

    if (!judging) begin
      return;
    end

    // The core reset acts at once, and no sample is taken on the first
    // edges after release, which the synchronizer and the start guard take.
    if (!rst_n || !ring_rst_n) begin
      if (chan_ready !== 1'b0 || soft_valid !== 1'b0) begin
        report_error($sformatf("chan_ready %b soft_valid %b in core reset", chan_ready, soft_valid));
      end
    end else begin
      if (release_edges < READY_GUARD && chan_ready !== 1'b0) begin
        report_error($sformatf("chan_ready is high before edge %0d after the reset release", release_edges + 1));
      end
      if ($isunknown(chan_ready) || $isunknown(soft_valid)) begin
        report_error($sformatf("chan_ready %b soft_valid %b", chan_ready, soft_valid));
      end
      if (soft_valid === 1'b1 && $isunknown({soft_last, soft_data})) begin
        report_error("soft_data or soft_last is unknown while soft_valid is high");
      end
    end

    if (shift_done && rst_n && order_head == order_tail && next_burst == burst_count && soft_valid === 1'b1) begin
      report_error($sformatf("output beat %h after the last burst", soft_data));
    end

    if (cycle - last_progress > IDLE_LIMIT) begin
      stop_run($sformatf("timeout: no progress for %0d cycles (next burst %0d, %0d outstanding)",
                         IDLE_LIMIT, next_burst, order_tail - order_head));
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n || !ring_rst_n) begin
      release_edges = 0;
    end else begin
      release_edges++;
    end
  end

  initial begin : core_cycle
    read_settings();
    load_case();
    forever begin
      @(negedge clk);
      cycle++;
      if (in_fire) begin
        accept_sample();
      end
      if (out_fire) begin
        accept_beat();
      end
      drive_channel();
      scan_in = scan_en ? 9'(random_next()) : '0;
      #(settle_ns);
      sample_core();
    end
  end

  // ====================================================================
  // Ring host
  // ====================================================================

  initial begin : ring_sampling
    forever begin
      @(negedge ring_clk);
      ring_sample  = ring_out;
      ring_en_seen = ring_en;
    end
  end

  // The hold protocol: hold, wait for held, shift the image, release,
  // and wait for held to fall. The bit shifted out at each edge is the
  // old chain[0], so the old image reads back in order when it is known.
  task automatic write_ring(input logic [RING_LENGTH-1:0] image, input bit read_back_known,
                            input logic [RING_LENGTH-1:0] read_back);
    int waited;

    @(negedge ring_clk);
    ring_hold = 1'b1;
    waited = cycle;
    do begin
      @(negedge ring_clk);
      if (cycle - waited > HELD_LIMIT) begin
        stop_run("held was not reported under the hold");
      end
    end while (ring_en_seen || ring_sample !== 1'b1);
    if (order_head != order_tail || in_burst >= 0) begin
      report_error("held was reported with bursts outstanding");
    end

    ring_en = 1'b1;
    ring_in = image[0];
    for (int index = 0; index < RING_LENGTH; index++) begin
      @(negedge ring_clk);
      if (read_back_known && ring_sample !== read_back[index]) begin
        report_error($sformatf("ring read-back bit %0d is %b, the ring held %b", index, ring_sample, read_back[index]));
      end
      if (index + 1 < RING_LENGTH) begin
        ring_in = image[index + 1];
      end
    end
    ring_en   = 1'b0;
    ring_in   = 1'b0;
    ring_hold = 1'b0;

    waited = cycle;
    do begin
      @(negedge ring_clk);
      if (cycle - waited > HELD_LIMIT) begin
        stop_run("held did not fall after the hold was released");
      end
    end while (ring_en_seen || ring_sample !== 1'b0);
    last_progress = cycle;
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  task automatic send_bursts(input int last);
    send_end = last;
    wait (next_burst == last);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  initial begin : sequence_of_run
    wait (cycle == 1);

    // both resets, then the first configuration under the hold
    wait_cycles(CORE_RESET_CYCLES);
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    judging    = 1'b1;
    repeat (IGNORED_SHIFTS + 1) @(negedge ring_clk);
    write_ring(config_image[0], 1'b1, RESET_IMAGE);

    // traffic at full rate, then the shift while the last burst is searched
    send_bursts(before_end);
    wait (cycle >= last_sample_cycle + shift_delay);
    @(negedge clk);
    for (int burst = 0; burst < before_end - 1; burst++) begin
      if (!burst_dropped[burst] && burst_beats_done[burst] != burst_expect_count[burst]) begin
        report_error($sformatf("burst %0d has %0d of %0d beats at the shift",
                               burst, burst_beats_done[burst], burst_expect_count[burst]));
      end
    end
    $display("run %s: shift from %0.3f ns (cycle %0d), %0d beats compared before it",
             run_name, $realtime, cycle, beats_before);

    // The shift leaves every register undefined until the core reset, so
    // the outputs are not judged from its first edge to that reset.
    judging      = 1'b0;
    scan_en      = 1'b1;
    test_mode    = 1'b1;
    period_ns    = SHIFT_PERIOD_NS;
    ring_half_ns = SHIFT_PERIOD_NS / 2.0;
    wait_cycles(SHIFT_CYCLES);
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    period_ns    = core_period_ns;
    ring_half_ns = RING_PERIOD_NS / 2.0;
    $display("run %s: shift ended at %0.3f ns (cycle %0d)", run_name, $realtime, cycle);
    wait_cycles(RESET_DELAY);
    $display("run %s: core reset from %0.3f ns (cycle %0d)", run_name, $realtime, cycle);

    // core reset alone, of minimum length
    rst_n = 1'b0;
    for (int position = order_head; position < order_tail; position++) begin
      bursts_reset++;
    end
    order_head = order_tail;
    shift_done = 1'b1;
    #(settle_ns);
    if (chan_ready !== 1'b0 || soft_valid !== 1'b0) begin
      report_error($sformatf("core reset assertion left chan_ready %b soft_valid %b", chan_ready, soft_valid));
    end
    judging = 1'b1;
    wait_cycles(CORE_RESET_CYCLES);
    rst_n = 1'b1;
    last_progress = cycle;

    // The shift also passes through the ring's chain, which a core reset
    // does not restore, so the ring is written again and its read-back
    // is not judged.
    write_ring(config_image[1], 1'b0, '0);
    send_bursts(burst_count);
    wait (order_head == order_tail);
    wait_cycles(TAIL_CYCLES);

    // results
    $display("run %s: before the shift %0d bursts and %0d beats compared, %0d bursts discarded by the reset",
             run_name, bursts_before, beats_before, bursts_reset);
    $display("run %s: after the reset %0d bursts and %0d beats compared, %0d core cycles",
             run_name, bursts_after, beats_after, cycle);
    if (bursts_before == 0 || bursts_after != burst_count - before_end) begin
      report_error("a burst was not compared on either side of the shift");
    end
    finish_run();
  end

endmodule
