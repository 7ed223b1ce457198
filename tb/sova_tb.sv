// ----------------------------------------------------------------------
// sova_tb.sv
// Self-checking top-level testbench of the equalizer
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module sova_tb;

  // ====================================================================
  // Constants
  // ====================================================================

  localparam int  RING_LENGTH        = 188;
  localparam int  MAX_BURSTS         = 256;
  localparam int  MAX_CONFIGS        = 64;
  localparam int  MAX_SAMPLES        = 1 << 17;
  localparam int  MAX_BEATS          = 1 << 16;
  localparam int  MIN_SYMBOLS        = 32;
  localparam int  MAX_SYMBOLS        = 504;
  localparam int  GUARD_SYMBOLS      = 5;
  localparam int  SAMPLES_PER_SYMBOL = 16;
  localparam int  CORE_RESET_CYCLES  = 4;
  localparam int  RING_RESET_CYCLES  = 4;
  localparam int  IGNORED_SHIFTS     = 2;
  localparam int  START_GUARD        = 4;
  localparam int  HOLD_SETTLE        = 5;
  localparam int  HELD_RING_CYCLES   = 4;
  localparam int  HEADER_MARGIN      = 64;
  localparam int  MAX_BURST_BEATS    = 1 + MAX_SYMBOLS / 2;
  localparam int  MIN_BURST_BEATS    = 1 + MIN_SYMBOLS / 2;
  localparam int  BURST_CYCLES_GOAL  = 2400;
  localparam int  ERROR_LIMIT        = 5;
  localparam int  IDLE_LIMIT         = 40000;
  localparam int  CYCLE_LIMIT        = 1500000;
  localparam int  TAIL_CYCLES        = 200;
  localparam real RING_PERIOD_NS     = 100.0;
  localparam real RING_PHASE_NS      = 3.331;

  localparam logic [RING_LENGTH-1:0] RESET_IMAGE = {9'd256, 179'd0};

  // run kinds
  localparam int RUN_WORKLOAD    = 0;
  localparam int RUN_STALLS      = 1;
  localparam int RUN_LONGEST     = 2;
  localparam int RUN_LONG_SHORT  = 3;
  localparam int RUN_PHASE       = 4;
  localparam int RUN_RING_HOLD   = 5;
  localparam int RUN_RING_NOHOLD = 6;
  localparam int RUN_RING_RESET  = 7;
  localparam int RUN_CORE_RESET  = 8;
  localparam int RUN_BOTH_RESETS = 9;
  localparam int RUN_RESET_SWEEP = 10;
  localparam int RUN_HYPOTHESES  = 11;

  // ring host states
  localparam int HOST_IDLE         = 0;
  localparam int HOST_HOLD_WAIT    = 1;
  localparam int HOST_SHIFT        = 2;
  localparam int HOST_RELEASE_WAIT = 3;
  localparam int HOST_TOGGLE_WAIT  = 4;

  // ring host operations
  localparam int OP_WRITE = 0;
  localparam int OP_SWEEP = 1;

  // when a ring write for the next burst is requested
  localparam int WRITE_AT_END    = 0;
  localparam int WRITE_AT_FIRST  = 1;
  localparam int WRITE_AT_MIDDLE = 2;

  // ====================================================================
  // Ports and design
  // ====================================================================

  logic        clk;
  logic        rst_n;
  logic        chan_valid;
  logic        chan_first;
  logic [15:0] chan_i;
  logic [15:0] chan_q;
  logic        soft_ready;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_hold;
  logic        ring_en;
  logic        ring_in;
  logic        scan_en;
  logic        test_mode;
  logic [8:0]  scan_in;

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
  bit burst_cut          [0:MAX_BURSTS-1];

  // progress of each burst
  int  burst_last_offset  [0:MAX_BURSTS-1];
  int  burst_beats_done   [0:MAX_BURSTS-1];
  int  burst_position     [0:MAX_BURSTS-1];
  int  burst_end_cycle    [0:MAX_BURSTS-1];
  bit  burst_values_known [0:MAX_BURSTS-1];
  bit  burst_length_known [0:MAX_BURSTS-1];
  bit  burst_measured     [0:MAX_BURSTS-1];
  bit  burst_header_seen  [0:MAX_BURSTS-1];
  byte burst_fate         [0:MAX_BURSTS-1];

  // fate of a burst, one letter each in the summary
  localparam byte FATE_WAITING   = "-";
  localparam byte FATE_TAKEN     = "t";
  localparam byte FATE_COMPARED  = "C";
  localparam byte FATE_FRAMING   = "F";
  localparam byte FATE_DISCARDED = "R";
  localparam byte FATE_DROPPED   = "d";

  // bursts taken by the design, in output order
  int order      [0:MAX_BURSTS-1];
  int order_head = 0;
  int order_tail = 0;

  // ====================================================================
  // Run settings and bench state
  // ====================================================================

  string       test_name;
  string       case_root;
  int          run_kind;
  int          seed;
  int          bursts_needed;
  int          gap_percent;
  int          ready_percent;
  bit          hold_writes;
  bit          random_start;
  bit          gated;
  bit          write_policy_fixed;
  real         clock_period_ns    = 12.12;
  real         settle_ns          = 1.0;
  int unsigned random_state       = 32'h1;

  int error_count   = 0;
  int cycle         = 0;
  int ring_cycle    = 0;
  int last_progress = 0;

  // sampled before each core edge
  bit          reset_sampled          = 1'b0;
  bit          in_fire                = 1'b0;
  bit          cut_fire               = 1'b0;
  bit          out_fire               = 1'b0;
  logic [15:0] sampled_data           = '0;
  logic        sampled_last           = 1'b0;
  bit          stall_pending          = 1'b0;
  logic [15:0] stall_data             = '0;
  logic        stall_last             = 1'b0;
  int          reset_samples          = 0;
  int          release_samples        = 0;
  int          hold_samples           = 0;
  bit          x_checks               = 1'b0;
  bit          reset_edge_for_account = 1'b0;
  bit          reset_edge_for_sample  = 1'b0;
  bit          random_start_active    = 1'b0;

  // channel driver
  int in_burst       = -1;
  int in_offset      = 0;
  bit in_first_taken = 1'b0;
  int next_burst     = 0;
  int gate_burst     = -1;
  int writing_burst  = -1;
  int change_number  = 0;

  // events of the current cycle
  bit in_event        = 1'b0;
  int in_event_burst  = -1;
  int in_event_offset = -1;
  bit out_event       = 1'b0;
  int out_event_burst = -1;
  int out_event_beat  = -1;

  // soft sink
  int stall_cycles_left = 0;

  // core reset pin
  int core_reset_release_cycle = 0;

  // ring reset pin and ring host
  bit                     ring_reset_request        = 1'b0;
  int                     release_shifts_left       = 0;
  bit                     ring_reset_owned          = 1'b0;
  int                     ring_low_posedges         = 0;
  int                     ring_cycles_since_release = 0;
  real                    ring_release_time         = 0.0;
  logic                   ring_sample               = 1'b0;
  logic                   ring_en_seen              = 1'b0;
  bit                     ring_x_checks             = 1'b0;
  logic [RING_LENGTH-1:0] ring_content              = RESET_IMAGE;
  bit                     write_request_valid       = 1'b0;
  logic [RING_LENGTH-1:0] write_request_image       = '0;
  bit                     write_request_early       = 1'b0;
  bit                     host_early                = 1'b0;
  int                     host_state                = HOST_IDLE;
  int                     host_op                   = OP_WRITE;
  logic [RING_LENGTH-1:0] host_image                = '0;
  int                     host_shift_index          = 0;
  bit                     nohold_shift_active       = 1'b0;
  bit                     sweep_request             = 1'b0;
  bit                     toggle_value              = 1'b0;
  int                     toggle_cycle              = 0;
  real                    toggle_time               = 0.0;
  bit                     toggle_planned            = 1'b0;

  // held checks
  bit  held_deadline_active = 1'b0;
  int  held_deadline        = 0;
  int  held_target          = -1;
  bit  hold_due             = 1'b0;
  real hold_due_time        = 0.0;

  // scenario
  int scenario_step         = 0;
  int scenario_steps_needed;
  int scenario_burst        = 0;
  int scenario_target       = 0;
  int planned_assert_cycle  = 0;
  int planned_release_cycle = 0;

  // results
  int bursts_compared          = 0;
  int beats_compared           = 0;
  int beats_unchecked          = 0;
  int holds_in_traffic         = 0;
  int most_outstanding_at_hold = 0;
  int nohold_shifts_in_traffic = 0;
  int measured_bursts          = 0;
  int burst_cycles_max         = 0;
  int tail_left                = 0;
  bit tail_started             = 1'b0;

  // ====================================================================
  // Reporting
  // ====================================================================

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    end
    $finish;
  endtask

  task automatic report_error(input string message);
    error_count++;
    $display("ERROR %0.3f ns, cycle %0d, run %s: %s", $realtime, cycle, test_name, message);
    if (error_count >= ERROR_LIMIT) begin
      finish_run();
    end
  endtask

  task automatic stop_run(input string message);
    error_count++;
    $display("ERROR %0.3f ns, cycle %0d, run %s: %s", $realtime, cycle, test_name, message);
    finish_run();
  endtask

  // ====================================================================
  // Random numbers
  // ====================================================================

  // Own generator, so that a seed gives the same stimulus in every simulator.
  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_next() % limit);
  endfunction

  // ====================================================================
  // Settings and case loading
  // ====================================================================

  task automatic read_settings();
    int unsigned mix;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    gap_percent   = 0;
    ready_percent = 100;
    hold_writes   = 1'b1;
    random_start  = 1'b0;
    gated         = 1'b0;
    write_policy_fixed = 1'b0;
    scenario_steps_needed = 0;
    bursts_needed = 1;

    if (test_name == "workload") begin
      run_kind = RUN_WORKLOAD;
    end else if (test_name == "stalls") begin
      run_kind      = RUN_STALLS;
      gap_percent   = 25;
      ready_percent = 50;
      scenario_steps_needed = 1;
    end else if (test_name == "longest") begin
      run_kind = RUN_LONGEST;
    end else if (test_name == "long_short") begin
      run_kind = RUN_LONG_SHORT;
    end else if (test_name == "phase") begin
      run_kind = RUN_PHASE;
    end else if (test_name == "ring_hold") begin
      run_kind = RUN_RING_HOLD;
      write_policy_fixed = 1'b1;
      scenario_steps_needed = 1;
      bursts_needed = 3;
    end else if (test_name == "ring_nohold") begin
      run_kind    = RUN_RING_NOHOLD;
      hold_writes = 1'b0;
    end else if (test_name == "ring_reset") begin
      run_kind = RUN_RING_RESET;
      scenario_steps_needed = 2;
      bursts_needed = 3;
    end else if (test_name == "core_reset") begin
      run_kind    = RUN_CORE_RESET;
      gap_percent = 10;
      scenario_steps_needed = 3;
      bursts_needed = 3;
    end else if (test_name == "both_resets") begin
      run_kind      = RUN_BOTH_RESETS;
      gap_percent   = 10;
      ready_percent = 80;
      random_start  = 1'b1;
      scenario_steps_needed = 2;
      bursts_needed = 3;
    end else if (test_name == "reset_sweep") begin
      run_kind = RUN_RESET_SWEEP;
      gated    = 1'b1;
    end else if (test_name == "hypotheses") begin
      run_kind      = RUN_HYPOTHESES;
      gap_percent   = 10;
      ready_percent = 70;
    end else begin
      stop_run($sformatf("no run is named %s", test_name));
    end

    mix = 32'h9e37_79b9 ^ seed;
    for (int index = 0; index < test_name.len(); index++) begin
      mix = mix * 31 + test_name[index];
    end
    random_state = (mix == 0) ? 32'h1 : mix;
  endtask

  task automatic load_case();
    string folder;
    logic [95:0] word;
    int first;
    int outputs;

    folder = {case_root, "/", test_name};
    info_word[0] = '0;
    $readmemh({folder, "/info.hex"}, info_word);
    if ($isunknown(info_word[0])) begin
      stop_run($sformatf("%s/info.hex is unreadable", folder));
    end
    burst_count  = int'(info_word[0][95:80]);
    config_count = int'(info_word[0][79:64]);
    sample_total = int'(info_word[0][63:32]);
    expect_total = int'(info_word[0][31:0]);
    if (burst_count == 0 || config_count == 0 || sample_total == 0) begin
      stop_run($sformatf("case %s is missing or empty", folder));
    end
    if (burst_count < bursts_needed) begin
      stop_run($sformatf("case %s has fewer than %0d bursts", folder, bursts_needed));
    end
    if (burst_count > MAX_BURSTS || config_count > MAX_CONFIGS
        || sample_total > MAX_SAMPLES || expect_total > MAX_BEATS) begin
      stop_run($sformatf("case %s is larger than the bench holds", folder));
    end

    $readmemh({folder, "/cfg.hex"}, config_image);
    $readmemh({folder, "/bursts.hex"}, burst_word);
    $readmemh({folder, "/samples.hex"}, sample_word);
    if (expect_total > 0) begin
      $readmemh({folder, "/expect.hex"}, expect_word);
    end

    // decode bursts
    for (int burst = 0; burst < burst_count; burst++) begin
      word = burst_word[burst];
      burst_config[burst]       = int'(word[95:88]);
      burst_sample_start[burst] = int'(word[87:64]);
      burst_sample_count[burst] = int'(word[63:48]);
      burst_expect_start[burst] = int'(word[47:24]);
      burst_expect_count[burst] = int'(word[23:8]);
      burst_dropped[burst]      = word[0] || word[23:8] == 0;
      burst_cut[burst]          = word[1];
      burst_last_offset[burst]  = -1;
      burst_beats_done[burst]   = 0;
      burst_position[burst]     = -1;
      burst_end_cycle[burst]    = 0;
      burst_values_known[burst] = 1'b1;
      burst_length_known[burst] = 1'b1;
      burst_measured[burst]     = 1'b0;
      burst_header_seen[burst]  = 1'b0;
      burst_fate[burst]         = FATE_WAITING;

      first = burst_sample_start[burst];
      if ($isunknown(word) || burst_config[burst] >= config_count || burst_sample_count[burst] == 0
          || first + burst_sample_count[burst] > sample_total
          || burst_expect_start[burst] + burst_expect_count[burst] > expect_total) begin
        stop_run($sformatf("burst %0d of case %s lies outside its files", burst, folder));
      end
      if (sample_word[first][32] !== 1'b1) begin
        stop_run($sformatf("burst %0d of case %s does not open with chan_first", burst, folder));
      end
      for (int offset = 1; offset < burst_sample_count[burst]; offset++) begin
        if (sample_word[first + offset][32] !== 1'b0) begin
          stop_run($sformatf("burst %0d of case %s has chan_first inside it", burst, folder));
        end
      end
      for (int beat = 0; beat < burst_expect_count[burst]; beat++) begin
        if ($isunknown(expect_word[burst_expect_start[burst] + beat])) begin
          stop_run($sformatf("burst %0d of case %s has unreadable output beats", burst, folder));
        end
      end
    end

    // A cut burst and the burst that cuts it share one configuration.
    for (int burst = 0; burst + 1 < burst_count; burst++) begin
      if (burst_cut[burst] && hold_writes
          && config_image[burst_config[burst]] !== config_image[burst_config[burst + 1]]) begin
        stop_run($sformatf("case %s changes the ring after cut burst %0d", folder, burst));
      end
    end
    if (gated) begin
      for (int burst = 1; burst < burst_count; burst++) begin
        if (config_image[burst_config[burst]] !== config_image[burst_config[0]]) begin
          stop_run($sformatf("case %s must keep one configuration", folder));
        end
      end
    end

    outputs = 0;
    for (int burst = 0; burst < burst_count; burst++) begin
      if (!burst_dropped[burst]) begin
        outputs++;
      end
    end
    $display("run %s: %0d bursts (%0d with output), %0d configurations, %0d input samples, %0d output beats",
             test_name, burst_count, outputs, config_count, sample_total, expect_total);
  endtask

  // ====================================================================
  // Ring image fields
  // ====================================================================

  function automatic int image_limit(input logic [RING_LENGTH-1:0] image);
    int limit;
    limit = int'(image[187:179]);
    if (limit < MIN_SYMBOLS) begin
      limit = MIN_SYMBOLS;
    end
    if (limit > MAX_SYMBOLS) begin
      limit = MAX_SYMBOLS;
    end
    return limit;
  endfunction

  // ====================================================================
  // Ring write requests
  // ====================================================================

  function automatic bit write_requested(input logic [RING_LENGTH-1:0] image);
    if (write_request_valid && write_request_image === image) begin
      return 1'b1;
    end
    return host_op == OP_WRITE && (host_state == HOST_HOLD_WAIT || host_state == HOST_SHIFT) && host_image === image;
  endfunction

  function automatic bit write_coming();
    return write_request_valid
        || (host_op == OP_WRITE && (host_state == HOST_HOLD_WAIT || host_state == HOST_SHIFT));
  endfunction

  task automatic request_write(input logic [RING_LENGTH-1:0] image, input bit again);
    if ((image !== ring_content || again) && !write_requested(image) && !write_request_valid) begin
      write_request_valid = 1'b1;
      write_request_image = image;
      write_request_early = 1'b0;
    end
  endtask

  // The design blocks a start while it sees the hold, so under the hold
  // protocol a start is presented once the hold has passed the
  // synchronizer. Without the hold, bursts follow as soon as the shift
  // has begun, so that some start during it.
  task automatic config_ready(input int burst, output bit ready);
    logic [RING_LENGTH-1:0] image;
    image = config_image[burst_config[burst]];
    if (image !== ring_content) begin
      request_write(image, 1'b0);
    end
    if (hold_writes && write_coming()) begin
      ready = ring_hold && hold_samples >= HOLD_SETTLE && !write_request_valid && host_image === image;
    end else if (hold_writes) begin
      ready = image === ring_content;
    end else begin
      ready = image === ring_content
           || (host_state == HOST_SHIFT && host_op == OP_WRITE && host_early && host_image === image);
    end
  endtask

  // ====================================================================
  // Discarding on reset
  // ====================================================================

  task automatic discard_all();
    for (int position = order_head; position < order_tail; position++) begin
      burst_fate[order[position]] = FATE_DISCARDED;
    end
    order_head           = order_tail;
    writing_burst        = -1;
    held_deadline_active = 1'b0;
    stall_pending        = 1'b0;
    if (in_burst >= 0 && in_first_taken) begin
      next_burst = in_burst + 1;
      in_burst   = -1;
    end else if (in_burst >= 0) begin
      in_offset = 0;
    end
    in_first_taken = 1'b0;
    chan_valid     = 1'b0;
  endtask

  // ====================================================================
  // Transfers
  // ====================================================================

  task automatic accept_sample();
    int burst;
    int offset;
    int limit;
    int last;
    int policy;
    bit early;

    burst  = in_burst;
    offset = in_offset;
    chan_valid      = 1'b0;
    last_progress   = cycle;
    in_event        = 1'b1;
    in_event_burst  = burst;
    in_event_offset = offset;

    // burst start
    if (offset == 0) begin
      in_first_taken = 1'b1;
      limit = image_limit(ring_content);
      last  = SAMPLES_PER_SYMBOL * (limit + GUARD_SYMBOLS) - 1;
      burst_last_offset[burst] = (last < burst_sample_count[burst]) ? last : -1;
      writing_burst = burst;
      if (nohold_shift_active) begin
        burst_values_known[burst] = 1'b0;
        burst_length_known[burst] = 1'b0;
      end
      burst_fate[burst] = burst_dropped[burst] ? FATE_DROPPED : FATE_TAKEN;
      if (!burst_dropped[burst]) begin
        burst_position[burst] = order_tail;
        order[order_tail]     = burst;
        order_tail++;
      end
    end

    // burst end at its limit
    if (offset == burst_last_offset[burst]) begin
      writing_burst = -1;
      burst_end_cycle[burst] = cycle;
      burst_measured[burst]  = !burst_dropped[burst] && order_head == burst_position[burst];
    end

    // early ring write for the next burst
    if (burst + 1 < burst_count
        && config_image[burst_config[burst + 1]] !== config_image[burst_config[burst]]
        && config_image[burst_config[burst + 1]] !== ring_content
        && !write_requested(config_image[burst_config[burst + 1]]) && !write_request_valid && !gated) begin
      if (!hold_writes) begin
        policy = WRITE_AT_END;
      end else if (write_policy_fixed) begin
        policy = WRITE_AT_FIRST;
      end else begin
        policy = change_number % 3;
      end
      early = (policy == WRITE_AT_END && offset == burst_sample_count[burst] - 1)
           || (policy == WRITE_AT_FIRST && offset == 0)
           || (policy == WRITE_AT_MIDDLE && offset == burst_sample_count[burst] / 2);
      if (early) begin
        request_write(config_image[burst_config[burst + 1]], 1'b0);
        write_request_early = 1'b1;
        change_number++;
      end
    end

    in_offset++;
    if (in_offset == burst_sample_count[burst]) begin
      in_burst       = -1;
      in_first_taken = 1'b0;
      next_burst     = burst + 1;
    end
  endtask

  task automatic accept_beat();
    int burst;
    int beat;
    logic [16:0] model;

    last_progress = cycle;
    if (order_head == order_tail) begin
      report_error($sformatf("output beat %h (last %b) with no burst outstanding", sampled_data, sampled_last));
    end else begin
      burst = order[order_head];
      beat  = burst_beats_done[burst];
      model = expect_word[burst_expect_start[burst] + beat];
      out_event       = 1'b1;
      out_event_burst = burst;
      out_event_beat  = beat;

      if (!burst_length_known[burst]) begin
        if (sampled_last === 1'b1 && beat + 1 < MIN_BURST_BEATS) begin
          report_error($sformatf("burst %0d ends after %0d beats", burst, beat + 1));
        end else if (sampled_last !== 1'b1 && beat + 1 >= MAX_BURST_BEATS) begin
          report_error($sformatf("burst %0d has no soft_last after %0d beats", burst, beat + 1));
        end
      end else if (sampled_last !== model[16]) begin
        report_error($sformatf("burst %0d beat %0d: soft_last %b, model %b", burst, beat, sampled_last, model[16]));
      end
      if (burst_values_known[burst]) begin
        beats_compared++;
        if (sampled_data !== model[15:0]) begin
          report_error($sformatf("burst %0d beat %0d: soft_data %h, model %h (mismatch)",
                                 burst, beat, sampled_data, model[15:0]));
        end
      end else begin
        beats_unchecked++;
      end

      // header
      if (beat == 0) begin
        burst_header_seen[burst] = 1'b1;
        if (held_deadline_active && held_target == burst) begin
          held_deadline_active = 1'b0;
        end
        if (burst_measured[burst]) begin
          measured_bursts++;
          if (cycle - burst_end_cycle[burst] > burst_cycles_max) begin
            burst_cycles_max = cycle - burst_end_cycle[burst];
          end
        end
      end

      burst_beats_done[burst]++;
      if (burst_length_known[burst] ? burst_beats_done[burst] == burst_expect_count[burst]
                                    : sampled_last === 1'b1 || burst_beats_done[burst] >= MAX_BURST_BEATS) begin
        order_head++;
        burst_fate[burst] = burst_values_known[burst] ? FATE_COMPARED : FATE_FRAMING;
        if (burst_values_known[burst]) begin
          bursts_compared++;
        end
      end
    end
  endtask

  task automatic account();
    in_event  = 1'b0;
    out_event = 1'b0;
    if (random_start_active) begin
      reset_edge_for_account = 1'b0;
    end else if (reset_edge_for_account || reset_sampled) begin
      reset_edge_for_account = 1'b0;
      discard_all();
    end else begin
      if (cut_fire) begin
        writing_burst = -1;
      end
      if (in_fire) begin
        accept_sample();
      end
      if (out_fire) begin
        accept_beat();
      end
    end
  endtask

  // ====================================================================
  // Drivers
  // ====================================================================

  task automatic drive_idle_channel();
    chan_valid = 1'b0;
    chan_first = random_next() % 2;
    chan_i     = random_next();
    chan_q     = random_next();
  endtask

  task automatic drive_channel();
    bit ready;
    logic [32:0] word;

    // a presented sample stays until taken
    if (chan_valid && in_burst >= 0) begin
      return;
    end

    if (in_burst < 0) begin
      if (next_burst >= burst_count || (gated && next_burst > gate_burst)) begin
        drive_idle_channel();
        return;
      end
      config_ready(next_burst, ready);
      if (!ready) begin
        drive_idle_channel();
        return;
      end
      in_burst       = next_burst;
      in_offset      = 0;
      in_first_taken = 1'b0;
    end else if (in_offset == 0) begin
      config_ready(in_burst, ready);
      if (!ready) begin
        drive_idle_channel();
        return;
      end
    end

    if (gap_percent > 0 && random_below(100) < gap_percent) begin
      drive_idle_channel();
      return;
    end
    word       = sample_word[burst_sample_start[in_burst] + in_offset];
    chan_valid = 1'b1;
    chan_first = word[32];
    chan_i     = word[31:16];
    chan_q     = word[15:0];
  endtask

  task automatic drive_sink();
    if (stall_cycles_left > 0) begin
      soft_ready = 1'b0;
      stall_cycles_left--;
    end else begin
      soft_ready = random_below(100) < ready_percent;
    end
  endtask

  // ====================================================================
  // Resets
  // ====================================================================

  task automatic start_core_reset();
    rst_n = 1'b0;
    core_reset_release_cycle = cycle + CORE_RESET_CYCLES;
    last_progress = cycle;
  endtask

  task automatic start_both_resets();
    start_core_reset();
    ring_rst_n       = 1'b0;
    ring_reset_owned = 1'b1;
  endtask

  task automatic control_core_reset();
    if (!rst_n && cycle >= core_reset_release_cycle) begin
      rst_n = 1'b1;
    end
  endtask

  // ====================================================================
  // Scenarios
  // ====================================================================

  task automatic run_scenario();
    case (run_kind)

      // long output stall while later bursts arrive
      RUN_STALLS: begin
        if (scenario_step == 0 && out_event && out_event_burst == 0 && out_event_beat == 0) begin
          stall_cycles_left = 4000;
          scenario_step = 1;
        end
      end

      // Another write follows as soon as the first burst after a change
      // starts, so that the host re-asserts ring_hold once it has seen held
      // low. It repeats the image unless the next burst needs a new one.
      RUN_RING_HOLD: begin
        if (scenario_step == 0 && in_event && change_number > 0 && in_event_offset == 0
            && config_image[burst_config[in_event_burst]] !== config_image[burst_config[0]]) begin
          request_write(ring_content, 1'b1);
          scenario_step = 1;
        end
      end

      // Ring reset alone while the first burst is searched. The run ends
      // only after the next write has read back the reset image, which
      // checks that the shift edges around the reset were ignored.
      RUN_RING_RESET: begin
        if (scenario_step == 0 && in_event && in_event_burst == 1
            && in_event_offset == burst_sample_count[1] / 16) begin
          ring_reset_request = 1'b1;
          scenario_step = 1;
        end else if (scenario_step == 1 && !ring_reset_request && ring_rst_n && release_shifts_left == 0
                     && host_state == HOST_RELEASE_WAIT) begin
          scenario_step = 2;
        end
      end

      // core reset alone in mid-stream and mid-burst, then under a ring hold
      RUN_CORE_RESET: begin
        if (scenario_step == 0 && out_event && out_event_burst == 0 && out_event_beat == 10) begin
          start_core_reset();
          scenario_step = 1;
        end else if (scenario_step == 1 && in_event && in_event_burst == 2 && in_event_offset == 0) begin
          request_write(ring_content, 1'b1);
          scenario_step = 2;
        end else if (scenario_step == 2 && host_state == HOST_SHIFT && host_shift_index >= RING_LENGTH / 2) begin
          start_core_reset();
          scenario_step = 3;
        end
      end

      // both resets from a random state, then at a random point of traffic
      RUN_BOTH_RESETS: begin
        if (scenario_step == 0 && cycle >= scenario_target) begin
          random_start_active = 1'b0;
          start_both_resets();
          scenario_target = random_below(burst_sample_count[1]);
          scenario_step = 1;
        end else if (scenario_step == 1 && in_event && in_event_burst == 1 && in_event_offset == scenario_target) begin
          start_both_resets();
          scenario_step = 2;
        end
      end

      // core reset released in each cycle around both ring_hold edges
      RUN_RESET_SWEEP: run_sweep();

      default: ;
    endcase
  endtask

  // Place a core reset of minimum length so that it is released a given
  // number of cycles after the planned ring_hold edge.
  task automatic plan_sweep_reset();
    int first_after;
    first_after = 1;
    while ($realtime + first_after * clock_period_ns <= toggle_time) begin
      first_after++;
    end
    planned_release_cycle = cycle + first_after + scenario_burst % 8 - 2;
    planned_assert_cycle  = planned_release_cycle - CORE_RESET_CYCLES;
  endtask

  task automatic run_sweep();
    bit ready;

    case (scenario_step)

      // configuration for every burst
      0: begin
        config_ready(0, ready);
        if (ready && host_state == HOST_IDLE && !write_request_valid) begin
          scenario_burst = 0;
          scenario_step  = 1;
        end
      end

      // previous burst sent
      1: begin
        if (scenario_burst >= burst_count) begin
          scenario_step = 7;
        end else if (order_head == order_tail && in_burst < 0 && host_state == HOST_IDLE
                     && next_burst == scenario_burst) begin
          toggle_planned = 1'b0;
          sweep_request  = 1'b1;
          scenario_step  = 2;
          last_progress  = cycle;
        end
      end

      // rising edge planned
      2: begin
        if (toggle_planned) begin
          toggle_planned = 1'b0;
          plan_sweep_reset();
          scenario_step = 3;
        end
      end

      // reset around the rising edge, the burst start presented throughout
      3: begin
        if (cycle >= planned_assert_cycle) begin
          rst_n = 1'b0;
          core_reset_release_cycle = planned_release_cycle;
          gate_burst    = scenario_burst;
          scenario_step = 4;
        end
      end

      // falling edge planned
      4: begin
        if (toggle_planned) begin
          toggle_planned = 1'b0;
          plan_sweep_reset();
          scenario_step = 5;
        end
      end

      // reset around the falling edge
      5: begin
        if (cycle >= planned_assert_cycle) begin
          rst_n = 1'b0;
          core_reset_release_cycle = planned_release_cycle;
          scenario_step = 6;
        end
      end

      // burst sent
      6: begin
        if (burst_dropped[scenario_burst] ? next_burst > scenario_burst
                                          : burst_beats_done[scenario_burst] == burst_expect_count[scenario_burst]) begin
          scenario_burst++;
          scenario_step = 1;
        end
      end

      default: ;
    endcase
  endtask

  // ====================================================================
  // Sampling before each core edge
  // ====================================================================

  function automatic bit all_headers_seen();
    for (int position = order_head; position < order_tail; position++) begin
      if (!burst_header_seen[order[position]]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic sample_core();
    bit reset_now;
    bit edge_seen;

    reset_now = !rst_n || !ring_rst_n;
    edge_seen = reset_edge_for_sample;
    reset_edge_for_sample = 1'b0;

    if (random_start_active) begin
      reset_sampled = 1'b0;
      in_fire       = 1'b0;
      out_fire      = 1'b0;
      stall_pending = 1'b0;
      return;
    end

    // Outputs are judged once a reset has seen two edges, since a
    // synchronous path may need one edge to clear a random start.
    if (reset_now) begin
      reset_samples++;
      release_samples = 0;
      if (reset_samples >= 2) begin
        x_checks = 1'b1;
      end
      if (x_checks && chan_ready !== 1'b0) begin
        report_error("chan_ready is not low in reset");
      end
      if (x_checks && soft_valid !== 1'b0) begin
        report_error("soft_valid is not low in reset");
      end
    end else begin
      reset_samples = 0;
      if (x_checks && release_samples < START_GUARD && chan_ready !== 1'b0) begin
        report_error($sformatf("chan_ready is high %0d cycles after reset release", release_samples + 1));
      end
      release_samples++;
    end

    // unknown control outputs
    if (x_checks) begin
      if ($isunknown(chan_ready)) begin
        report_error("chan_ready is unknown");
      end
      if ($isunknown(soft_valid)) begin
        report_error("soft_valid is unknown");
      end
      if (soft_valid === 1'b1 && $isunknown({soft_last, soft_data})) begin
        report_error("soft_data or soft_last is unknown while soft_valid is high");
      end
    end

    // transfers at the next edge
    if (ring_hold === 1'b1) begin
      hold_samples++;
    end else begin
      hold_samples = 0;
    end
    reset_sampled = reset_now;
    in_fire  = !reset_now && chan_valid && chan_ready === 1'b1;
    out_fire = !reset_now && soft_valid === 1'b1 && soft_ready;
    sampled_data = soft_data;
    sampled_last = soft_last;

    // A first sample presented while a burst is open cuts that burst at
    // this edge, whether or not it is accepted.
    cut_fire = !reset_now && chan_valid && chan_first && writing_burst >= 0;

    if (in_fire && chan_first && hold_samples >= HOLD_SETTLE) begin
      report_error($sformatf("burst start taken %0d cycles after ring_hold was asserted", hold_samples));
    end

    // output held while stalled
    if (stall_pending && !reset_now && !edge_seen) begin
      if (soft_valid !== 1'b1 || soft_data !== stall_data || soft_last !== stall_last) begin
        report_error($sformatf("soft stream changed while stalled: valid %b data %h last %b, was data %h last %b",
                               soft_valid, soft_data, soft_last, stall_data, stall_last));
      end
    end
    stall_pending = !reset_now && soft_valid === 1'b1 && !soft_ready;
    stall_data    = soft_data;
    stall_last    = soft_last;

    // held reported before the bursts were searched
    if (held_deadline_active && cycle >= held_deadline) begin
      held_deadline_active = 1'b0;
      if (!burst_header_seen[held_target]) begin
        report_error($sformatf("held was reported before burst %0d was searched", held_target));
      end
    end

    // The hold is due once ring_hold and both reset releases have passed
    // their synchronizers, no burst is open and every burst taken has been
    // searched, which its header shows.
    if (!reset_now && release_samples >= HOLD_SETTLE && hold_samples >= HOLD_SETTLE
        && $realtime >= ring_release_time + IGNORED_SHIFTS * RING_PERIOD_NS
        && writing_burst < 0 && all_headers_seen()) begin
      if (!hold_due) begin
        hold_due_time = $realtime;
      end
      hold_due = 1'b1;
    end else begin
      hold_due = 1'b0;
    end

    // watchdogs
    if (cycle - last_progress > IDLE_LIMIT) begin
      stop_run($sformatf("timeout: no progress for %0d cycles (next burst %0d, %0d outstanding, ring host state %0d, step %0d)",
                         IDLE_LIMIT, next_burst, order_tail - order_head, host_state, scenario_step));
    end
    if (cycle > CYCLE_LIMIT) begin
      stop_run("timeout: cycle limit reached");
    end

    check_end();
  endtask

  // ====================================================================
  // End of run
  // ====================================================================

  task automatic check_end();
    if (!tail_started) begin
      if (next_burst >= burst_count && in_burst < 0 && order_head == order_tail && host_state == HOST_IDLE
          && !write_request_valid && rst_n && ring_rst_n && scenario_step >= scenario_steps_needed
          && (!gated || scenario_step == 7)) begin
        tail_started = 1'b1;
        tail_left    = TAIL_CYCLES;
      end
    end else begin
      if (soft_valid === 1'b1) begin
        stop_run($sformatf("output beat %h after the last burst", soft_data));
      end
      tail_left--;
      if (tail_left == 0) begin
        finish_checks();
      end
    end
  endtask

  task automatic finish_checks();
    string fates;
    fates = "";
    for (int burst = 0; burst < burst_count; burst++) begin
      fates = {fates, string'(burst_fate[burst])};
    end
    $display("run %s: %0d bursts compared, %0d beats compared, %0d beats framing only, %0d core cycles",
             test_name, bursts_compared, beats_compared, beats_unchecked, cycle);
    $display("run %s: bursts %s (C compared, F framing only, R reset, d dropped at a cut)", test_name, fates);
    if (bursts_compared == 0) begin
      report_error("no burst was compared");
    end
    if (run_kind == RUN_WORKLOAD) begin
      if (measured_bursts == 0) begin
        report_error("burst_cycles was never measured");
      end else begin
        $display("FIGURE burst_cycles %0d", burst_cycles_max);
        if (burst_cycles_max > BURST_CYCLES_GOAL) begin
          report_error($sformatf("burst_cycles %0d is over %0d", burst_cycles_max, BURST_CYCLES_GOAL));
        end
      end
    end
    if (run_kind == RUN_RING_HOLD) begin
      $display("run %s: %0d holds during traffic, at most %0d bursts outstanding at a hold",
               test_name, holds_in_traffic, most_outstanding_at_hold);
      if (holds_in_traffic < 2 || most_outstanding_at_hold < 2) begin
        report_error("the case did not reach a hold with two bursts outstanding");
      end
    end
    if (run_kind == RUN_RING_NOHOLD && nohold_shifts_in_traffic == 0) begin
      report_error("no ring shift overlapped a burst");
    end
    finish_run();
  endtask

  // ====================================================================
  // Clocks
  // ====================================================================

  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", clock_period_ns)) begin
      clock_period_ns = 12.12;
    end
    clk = 1'b0;
    forever begin
      #(clock_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin : ring_clock
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // reset assertion is asynchronous
  always @(negedge rst_n or negedge ring_rst_n) begin
    reset_edge_for_account = 1'b1;
    reset_edge_for_sample  = 1'b1;
    if (x_checks && !random_start_active) begin
      #(settle_ns);
      if (chan_ready !== 1'b0 || soft_valid !== 1'b0) begin
        report_error($sformatf("reset assertion left chan_ready %b soft_valid %b", chan_ready, soft_valid));
      end
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_low_posedges++;
    end else begin
      ring_low_posedges = 0;
    end
  end

  // ====================================================================
  // Core cycle
  // ====================================================================

  initial begin : core_cycle
    // pins before the first edge
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;
    chan_valid = 1'b0;
    chan_first = 1'b0;
    chan_i     = '0;
    chan_q     = '0;
    soft_ready = 1'b0;
    ring_hold  = 1'b0;
    ring_en    = 1'b0;
    ring_in    = 1'b0;

    read_settings();
    settle_ns = 1.0;

    // Most runs start in reset. One starts from whatever state the
    // design powers up in and is reset later.
    random_start_active = random_start;
    if (random_start) begin
      rst_n            = 1'b1;
      ring_rst_n       = 1'b1;
      ring_reset_owned = 1'b0;
      scenario_target  = 3 + random_below(30);
    end else begin
      rst_n            = 1'b0;
      ring_rst_n       = 1'b0;
      ring_reset_owned = 1'b1;
      core_reset_release_cycle = 8;
    end

    load_case();
    if (clock_period_ns / 4.0 < settle_ns) begin
      settle_ns = clock_period_ns / 4.0;
    end

    forever begin
      @(negedge clk);
      cycle++;
      account();
      control_core_reset();
      run_scenario();
      if (random_start_active) begin
        chan_valid = random_next() % 2;
        chan_first = random_next() % 2;
        chan_i     = random_next();
        chan_q     = random_next();
        soft_ready = random_next() % 2;
      end else begin
        drive_channel();
        drive_sink();
      end
      #(settle_ns);
      sample_core();
    end
  end

  // ====================================================================
  // Ring host
  // ====================================================================

  task automatic held_seen();
    int remaining;

    last_progress = cycle;
    if (writing_burst >= 0) begin
      report_error($sformatf("held was reported while burst %0d was being written", writing_burst));
    end

    // every burst taken so far must have been searched
    if (ready_percent == 100 && order_head != order_tail) begin
      remaining = 1;
      for (int position = order_head; position < order_tail - 1; position++) begin
        remaining += burst_expect_count[order[position]] - burst_beats_done[order[position]];
      end
      held_target          = order[order_tail - 1];
      held_deadline        = cycle + HEADER_MARGIN + 4 * remaining;
      held_deadline_active = !burst_header_seen[held_target];
    end
  endtask

  task automatic start_shift();
    host_state       = HOST_SHIFT;
    host_shift_index = 0;
    ring_en          = 1'b1;
    ring_in          = host_image[0];
    if (!hold_writes) begin
      nohold_shift_active = 1'b1;
      if (order_head != order_tail || writing_burst >= 0) begin
        nohold_shifts_in_traffic++;
      end
      for (int position = order_head; position < order_tail; position++) begin
        if (!burst_header_seen[order[position]]) begin
          burst_values_known[order[position]] = 1'b0;
        end
      end
    end
  endtask

  task automatic plan_toggle(input bit value);
    toggle_value   = value;
    toggle_cycle   = ring_cycle + 2;
    toggle_time    = $realtime + 2.0 * RING_PERIOD_NS;
    toggle_planned = 1'b1;
    host_state     = HOST_TOGGLE_WAIT;
  endtask

  task automatic host_abort();
    if (host_state != HOST_IDLE) begin
      last_progress = cycle;
    end
    host_state          = HOST_IDLE;
    ring_hold           = 1'b0;
    ring_en             = 1'b0;
    ring_in             = 1'b0;
    ring_content        = RESET_IMAGE;
    nohold_shift_active = 1'b0;
  endtask

  task automatic host_step();
    case (host_state)

      HOST_IDLE: begin
        if (sweep_request) begin
          sweep_request = 1'b0;
          host_op = OP_SWEEP;
          plan_toggle(1'b1);
        end else if (write_request_valid && (hold_writes || ring_cycles_since_release >= RING_RESET_CYCLES)) begin
          write_request_valid = 1'b0;
          host_op    = OP_WRITE;
          host_image = write_request_image;
          host_early = write_request_early;
          last_progress = cycle;
          if (hold_writes) begin
            ring_hold  = 1'b1;
            host_state = HOST_HOLD_WAIT;
            if (order_head != order_tail || writing_burst >= 0) begin
              holds_in_traffic++;
            end
            if (order_tail - order_head > most_outstanding_at_hold) begin
              most_outstanding_at_hold = order_tail - order_head;
            end
          end else begin
            start_shift();
          end
        end
      end

      // Held returns through two ring_clk flops and the output register,
      // so it must show within HELD_RING_CYCLES once the hold is due.
      HOST_HOLD_WAIT: begin
        if (!ring_en_seen && ring_sample === 1'b1) begin
          held_seen();
          if (host_op == OP_WRITE) begin
            start_shift();
          end else begin
            plan_toggle(1'b0);
          end
        end else if (hold_due && $realtime - hold_due_time > HELD_RING_CYCLES * RING_PERIOD_NS + clock_period_ns) begin
          stop_run($sformatf("held was not reported %0d ring cycles after the hold was due", HELD_RING_CYCLES));
        end
      end

      HOST_TOGGLE_WAIT: begin
        if (ring_cycle >= toggle_cycle) begin
          ring_hold  = toggle_value;
          host_state = toggle_value ? HOST_HOLD_WAIT : HOST_RELEASE_WAIT;
        end
      end

      // The bit shifted out at each edge is the old chain[0], so the
      // old image reads back in order.
      HOST_SHIFT: begin
        if (ring_sample !== ring_content[host_shift_index]) begin
          report_error($sformatf("ring read-back bit %0d is %b, the ring held %b",
                                 host_shift_index, ring_sample, ring_content[host_shift_index]));
        end
        host_shift_index++;
        if (host_shift_index == RING_LENGTH) begin
          ring_en      = 1'b0;
          ring_in      = 1'b0;
          ring_content = host_image;
          last_progress = cycle;
          if (hold_writes) begin
            ring_hold  = 1'b0;
            host_state = HOST_RELEASE_WAIT;
          end else begin
            nohold_shift_active = 1'b0;
            host_state = HOST_IDLE;
          end
        end else begin
          ring_in = host_image[host_shift_index];
        end
      end

      // a new hold only after held reads low
      HOST_RELEASE_WAIT: begin
        if (!ring_en_seen && ring_sample === 1'b0) begin
          host_state = HOST_IDLE;
          last_progress = cycle;
        end
      end

      default: ;
    endcase
  endtask

  initial begin : ring_cycle_loop
    forever begin
      @(negedge ring_clk);
      ring_cycle++;
      ring_sample  = ring_out;
      ring_en_seen = ring_en;

      // ring reset pin
      if (!ring_rst_n && ring_reset_owned && ring_low_posedges >= RING_RESET_CYCLES) begin
        ring_rst_n       = 1'b1;
        ring_reset_owned = 1'b0;
        ring_cycles_since_release = 0;
        ring_release_time         = $realtime;
      end else if (ring_reset_request && ring_rst_n) begin
        ring_reset_request  = 1'b0;
        ring_rst_n          = 1'b0;
        ring_reset_owned    = 1'b1;
        release_shifts_left = IGNORED_SHIFTS + 1;
      end

      // Shift edges in the ring reset and on the first two edges after its
      // release must be ignored, so ones are shifted in until then.
      if (random_start_active) begin
        ring_hold = random_next() % 2;
        ring_en   = random_next() % 2;
        ring_in   = random_next() % 2;
      end else if (!ring_rst_n) begin
        ring_x_checks = 1'b1;
        host_abort();
        if (release_shifts_left > 0) begin
          ring_en = 1'b1;
          ring_in = 1'b1;
        end
      end else begin
        if (release_shifts_left > 0) begin
          release_shifts_left--;
          if (release_shifts_left == 0) begin
            ring_en = 1'b0;
            ring_in = 1'b0;
          end
        end
        if (ring_x_checks && $isunknown(ring_sample)) begin
          report_error("ring_out is unknown");
        end
        host_step();
        ring_cycles_since_release++;
      end
    end
  end

endmodule
