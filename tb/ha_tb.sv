// Harmonic analyzer testbench
`timescale 1ns / 1ps

module ha_tb;

  // Sizes
  localparam int RECORDS_PER_WINDOW = 1208;
  localparam int RECORDS_PER_PAIR   = 302;
  localparam int WINDOW_INSTANTS    = 1536;
  localparam int MAX_WINDOWS        = 96;
  localparam int MAX_RECORDS        = MAX_WINDOWS * RECORDS_PER_WINDOW;
  localparam int MAX_STIMULUS_WORDS = 16384;
  localparam int MAX_EPOCHS         = 16;
  localparam int PRINTED_MISMATCHES = 8;

  // Timing
  localparam real ACQ_PERIOD_NS   = 10.172;
  localparam longint ACQ_DELAY_PS = 2300;
  localparam real SCAN_PERIOD_NS  = 40.0;
  localparam real STALL_LIMIT_NS  = 1.0e6;
  localparam real LATENCY_LIMIT_NS = 1.0e6;

  // Loop and ring checks
  localparam int          LOOP_CROSSINGS = 55;
  localparam int          FIRST_COUNT    = 9725;
  localparam int          SECOND_COUNT   = 9730;
  localparam int          SHORT_COUNT    = 8347;
  localparam int          THIRD_COUNT    = 11288;
  localparam int          FOURTH_COUNT   = 11294;
  localparam logic [23:0] NOMINAL_STEP   = 24'h64_0000;
  localparam int          SKIP_INSTANTS  = 1728;
  localparam int          STALL_CYCLES   = 2000;
  localparam int          EXTRA_LOOP     = 0;
  localparam int          EXTRA_SKIP     = 1;
  localparam int          EXTRA_ROUNDS   = 2;
  localparam int          EXTRA_LOCK     = 3;
  localparam int          SHORT_CROSSINGS = 4;
  localparam int          ROUND_CYCLES   = 8;
  localparam int          RESET_CYCLES   = 60;
  localparam int          HALT_CYCLES    = 400;

  // Register map
  localparam logic [11:0] ID_ADDRESS               = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS          = 12'h004;
  localparam logic [11:0] TABLES_ADDRESS           = 12'h008;
  localparam logic [11:0] STATUS_ADDRESS           = 12'h00C;
  localparam logic [11:0] FLL_STEP_ADDRESS         = 12'h010;
  localparam logic [11:0] FLL_PERIOD_ADDRESS       = 12'h014;
  localparam logic [11:0] WINDOWS_ADDRESS          = 12'h018;
  localparam logic [11:0] TRANSFORM_CYCLES_ADDRESS = 12'h01C;
  localparam logic [11:0] WRITEBACK_CYCLES_ADDRESS = 12'h020;
  localparam logic [11:0] EVENTS_ADDRESS           = 12'h024;
  localparam logic [11:0] REVISION_ADDRESS         = 12'h028;
  localparam logic [11:0] TWIDDLE_ADDRESS          = 12'h400;
  localparam logic [11:0] COEFFICIENT_ADDRESS      = 12'h800;
  localparam logic [31:0] ID_VALUE                 = 32'h4841_0102;
  localparam int          LAST_REVISION            = 2;
  localparam int          REPORT_REVISION          = 1;

  // Window events
  localparam logic [31:0] INVALID_WINDOW  = 32'h1;
  localparam logic [31:0] UNLOCKED_WINDOW = 32'h2;
  localparam logic [31:0] REPORT_WINDOW   = 32'h4;
  localparam int HOP_INSTANTS             = 128;
  localparam int HOPS_PER_WINDOW          = 12;
  localparam int EARLIEST_LOCK_INSTANT    = 2 * 8348;
  localparam int CLOSE_ACQ_EDGES          = 2;
  localparam int CLOSE_CORE_EDGES         = 6;
  localparam longint CLOSE_MARGIN_PS      = 100;
  localparam int EVENTS_SYSTEM_INSTANT    = 1700;
  localparam int FIRST_HOP_SYSTEM_INSTANT = 40;
  localparam int REPORT_POLL_CYCLES       = 500;

  // Reset cases
  localparam int LOST_WRITE_TRIALS  = 12;
  localparam int SHORT_PULSE_TRIALS = 6;
  localparam int ACQ_RESET_TRIALS   = 24;
  localparam int ACQ_RESET_KINDS    = 3;
  localparam int HANG_LIMIT         = 300;
  localparam int LATE_ANSWER_LIMIT  = 2000;
  localparam int ACQ_FALL_DELAY [0:7]   = '{0, 1, 2, 4, 4, 5, 6, 3};
  localparam int ACQ_FALL_ACCESS [0:7]  = '{30, 18, 10, 3, 3, 14, 3, 4};
  localparam int RESET_WAIT_LIMIT   = 200;
  localparam int SAMPLE_WAIT_LIMIT  = 1000;
  localparam int READY_RISE_LIMIT   = 200;
  localparam int CORE_FALL_AT_EDGE        = 0;
  localparam int CORE_FALL_IN_TEST_MODE   = 1;
  localparam int CORE_FALL_WRITE_WAITING  = 2;
  localparam int CORE_FALL_BETWEEN_ACQ    = 3;
  localparam int CORE_FALL_AT_ACKNOWLEDGE = 4;
  localparam int LOST_WRITE_CASE  = 0;
  localparam int CORE_FALL_CASE   = 1;
  localparam int SHORT_PULSE_CASE = 2;
  localparam int ACQ_RESET_CASE   = 3;

  // Responses
  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Ports
  logic         clk_core;
  logic         clk_acq;
  logic         clk_axi;
  logic         scan_clk;
  logic         rst_core_n;
  logic         rst_acq_n;
  logic         rst_axi_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         smp_valid;
  logic [2:0]   smp_channel;
  logic [23:0]  smp_data;
  logic         smp_ready;
  logic [159:0] wave_in;
  logic [159:0] wave_out;
  logic         rec_valid;
  logic [63:0]  rec_data;
  logic         rec_last;
  logic         rec_ready;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  harmonic_analyzer dut (.*);

  // Run options
  string       test_name;
  string       case_name;
  string       cases_directory;
  real         core_period_ns;
  logic [31:0] random_state;
  logic        options_ready = 1'b0;
  logic        failed;
  logic        backpressure;
  logic        keep_going;
  logic        overlap_tables;
  int          bad_windows;
  int          windows_to_check;
  real         run_limit_ns;
  real         last_progress;

  // Case files
  logic [15:0] sine_table [0:4095];
  logic [31:0] twiddle_table [0:192];
  logic [31:0] coefficient_table [0:511];
  logic [31:0] stimulus [0:MAX_STIMULUS_WORDS-1];
  logic [31:0] window_list [0:MAX_WINDOWS];
  logic [63:0] expected_records [0:MAX_RECORDS-1];
  int          segment_count;
  int          instant_total;
  int          window_total;

  // Record order within a pair
  logic [1:0]  header_type [0:RECORDS_PER_PAIR-1];
  logic [2:0]  header_offset [0:RECORDS_PER_PAIR-1];
  logic [5:0]  header_order [0:RECORDS_PER_PAIR-1];

  // Sample stream
  logic        stream_on;
  logic        stream_hold;
  int          stream_epoch;
  int          stream_instant;
  int          stream_channel;
  int          stream_segment;
  logic        instant_prepared;
  int          junk_remaining;
  logic [31:0] phase [0:31];
  logic [23:0] instant_samples [0:7];
  logic [3:0]  applied_control;
  logic [3:0]  pending_control;
  logic        pause_request;
  logic        stream_paused;
  int          next_stream_window;
  int          pause_ready_run;
  int          ready_low_run;
  longint      samples_accepted;
  longint      offered_cycles;
  longint      stalled_cycles;
  real         completion_time [0:MAX_EPOCHS-1][0:MAX_WINDOWS-1];

  // Record stream
  int          rx_window;
  int          rx_index;
  int          rx_epoch;
  logic [13:0] rx_header;
  int          window_mismatches;
  int          printed_mismatches;
  int          epoch_count;
  int          epoch_first_window [0:MAX_EPOCHS-1];
  int          epoch_first_count [0:MAX_EPOCHS-1];
  int          epoch_windows [0:MAX_EPOCHS-1];
  logic        record_held;
  logic [63:0] held_record;
  logic        held_last;
  int          stall_remaining;
  real         largest_latency;
  int          measured_windows;
  real         quiet_since;
  real         disturbance_start;

  // Port checks
  int          acq_low_edges;
  int          acq_high_edges;
  int          core_low_acq_edges;
  int          core_high_acq_edges;
  int          core_low_edges;
  int          core_high_edges;
  int          axi_low_edges;
  int          axi_high_edges;
  logic        acq_started;
  logic        core_started;
  logic        axi_started;
  logic        expect_ready_low;
  logic        test_quiet;
  int          acq_edges_after_test;
  logic        core_held;
  logic        rec_ready_low;
  logic        rec_ready_high;
  logic        response_held;
  logic [1:0]  held_bresp;
  logic        read_held;
  logic [31:0] held_rdata;
  logic [1:0]  held_rresp;
  logic [31:0] wave_state;
  logic [159:0] wave_driven [0:2];
  int          wave_count;
  real         axi_rise_time = -1.0;
  int          accept_edges;

  // Samples outside the case
  logic        extra_on;
  int          extra_kind;
  int          extra_next;
  int          extra_end;
  int          loop_crossing [0:LOOP_CROSSINGS-1];
  logic        stop_armed;
  int          stop_instant;
  int          stop_channel;
  int          swap_instant;
  logic        records_unchecked;
  int          lock_crossing [0:LOOP_CROSSINGS-1];
  int          lock_crossings;

  // Loop as the samples taken drive it
  logic        seen_below;
  logic        seen_counting;
  int          seen_crossings;
  int          seen_count;
  int          seen_period;

  // Window events
  longint      clock_ps;
  longint      close_sample_ps;
  longint      core_period_ps;
  longint      acq_period_ps;
  longint      axi_period_ps;
  logic        hold_armed;
  logic        hold_reached;
  int          hold_instant;
  int          hold_channel;
  logic        window_dirty [0:MAX_EPOCHS-1][0:MAX_WINDOWS-1];
  logic        epoch_dirty [0:MAX_EPOCHS-1];
  logic        invalid_seen;
  logic        unlocked_seen;
  logic        lock_unknown;
  logic        events_written;
  int          write_lag;
  int          read_lag;
  logic [31:0] revision;
  logic        revision_read;
  logic        report_enabled;
  logic        report_set;
  int          report_close_count;
  logic        scan_clock_on;

  // Reset cases
  string       case_names [0:3];
  int          case_failures [0:3];
  logic        watch_core_reset;
  int          watch_case;
  int          watch_core_edges;
  int          watch_first_edge;
  int          watch_core_rise_edges;
  longint      core_fall_ps;
  longint      axi_edge_count;

  // Clocks
  // Keep every rising edge at its period and move each falling edge onto a
  // rising or falling edge of the other clock where the high phase stays
  // between a quarter and three quarters of the period, because every time
  // step costs a full evaluation of the design and the design uses only
  // rising edges and latches that are open while a clock is low.
  function automatic longint falling_edge(input longint rise, input longint period,
                                          input longint other_first, input longint other_second);
    if (other_first >= rise + period / 4 && other_first <= rise + 3 * period / 4)
      return other_first;
    if (other_second >= rise + period / 4 && other_second <= rise + 3 * period / 4)
      return other_second;
    return rise + period / 2;
  endfunction

  initial begin
    longint core_period;
    longint acq_period;
    longint now;
    longint next;
    longint core_rise;
    longint core_fall;
    longint acq_rise;
    longint acq_fall;

    clk_core = 1'b0;
    clk_axi = 1'b0;
    clk_acq = 1'b0;
    clock_ps = 0;
    wait (options_ready);
    core_period = core_period_ps;
    acq_period = acq_period_ps;
    now = 0;
    core_rise = core_period / 2;
    acq_rise = ACQ_DELAY_PS + acq_period / 2;
    core_fall = -1;
    acq_fall = -1;
    forever begin
      next = core_rise < acq_rise ? core_rise : acq_rise;
      if (core_fall >= 0 && core_fall < next)
        next = core_fall;
      if (acq_fall >= 0 && acq_fall < next)
        next = acq_fall;
      #(real'(next - now) / 1000.0);
      now = next;
      clock_ps = now;
      if (core_fall == now) begin
        clk_core = 1'b0;
        core_fall = -1;
      end
      if (acq_fall == now) begin
        clk_acq = 1'b0;
        acq_fall = -1;
      end
      if (core_rise == now) begin
        if (!clk_axi)
          axi_rise_time = $realtime;
        clk_core = 1'b1;
        clk_axi = ~clk_axi;
        core_rise += core_period;
        core_fall = falling_edge(now, core_period, acq_rise, acq_fall);
      end
      if (acq_rise == now) begin
        clk_acq = 1'b1;
        acq_rise += acq_period;
        acq_fall = falling_edge(now, acq_period, core_rise, core_fall);
      end
    end
  end

  // Run scan_clk only in the first part of the register run, where it checks
  // that functional operation ignores it, because every edge costs simulation
  // time.
  initial begin
    scan_clk = 1'b0;
    wait (options_ready);
    if (test_name == "axi") begin
      while (scan_clock_on) begin
        #(SCAN_PERIOD_NS / 2.0);
        scan_clk = 1'b1;
        #(SCAN_PERIOD_NS / 2.0);
        scan_clk = 1'b0;
      end
    end
  end

  // Failure and finish
  function automatic void fail_now(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("[%0t] ERROR %s", $realtime, reason);
      $display("BENCH FAIL");
      $fatal(1, "test %s failed", test_name);
    end
  endfunction

  // Report a failed trial of a reset case and go on, so that one run shows
  // how many trials of each case fail. The run fails at its end.
  function automatic void fail_case(input int reset_case, input string reason);
    $display("[%0t] ERROR %s: %s", $realtime, case_names[reset_case], reason);
    case_failures[reset_case]++;
  endfunction

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic string response_name(input logic [1:0] response);
    case (response)
      2'b00:   return "OKAY";
      2'b01:   return "EXOKAY";
      2'b10:   return "SLVERR";
      2'b11:   return "DECERR";
      default: return "unknown";
    endcase
  endfunction

  function automatic string type_name(input logic [1:0] kind);
    case (kind)
      2'd0:    return "harmonic";
      2'd1:    return "interharmonic";
      2'd2:    return "active";
      2'd3:    return "reactive";
      default: return "unknown";
    endcase
  endfunction

  // Options
  task automatic read_options();
    int seed;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    core_period_ns = 9.864;
    if ($value$plusargs("period_ns=%f", core_period_ns))
      $display("clk_core period %0.3f ns from +period_ns", core_period_ns);
    core_period_ps = longint'(core_period_ns * 1000.0 + 0.5);
    acq_period_ps = longint'(ACQ_PERIOD_NS * 1000.0 + 0.5);
    axi_period_ps = 2 * core_period_ps;
    cases_directory = "tests/cases";
    if ($value$plusargs("cases=%s", cases_directory))
      $display("case files from %s", cases_directory);
    keep_going = $test$plusargs("keep_going");
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0)
      random_state = 32'h1;
    backpressure = 1'b0;
    overlap_tables = 1'b0;
    // Overlap the table writes with the first window, except where the run
    // acts on the stream before they would end: settings pauses at instant
    // 128 and reset_acq resets at instant 600
    case (test_name)
      "workload", "system60", "bypass", "fll_step": begin
        case_name = test_name;
        overlap_tables = 1'b1;
      end
      "settings":
        case_name = test_name;
      "backpressure": begin
        case_name = "bypass";
        backpressure = 1'b1;
        overlap_tables = 1'b1;
      end
      "reset_core", "reset_axi", "axi", "events", "events_reset": begin
        case_name = "bypass";
        overlap_tables = 1'b1;
      end
      "reset_acq":
        case_name = "bypass";
      default: begin
        case_name = "";
      end
    endcase
  endtask

  // Case loading
  function automatic logic file_exists(input string name);
    int descriptor;

    descriptor = $fopen(name, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic int segment_base(input int segment);
    return 34 + 66 * segment;
  endfunction

  function automatic int segment_instant(input int segment);
    return int'(stimulus[segment_base(segment)][28:0]);
  endfunction

  function automatic int segment_channel(input int segment);
    return int'(stimulus[segment_base(segment)][31:29]);
  endfunction

  task automatic load_case();
    string names [0:5];
    int    last_word;

    names[0] = {cases_directory, "/sine_table.hex"};
    names[1] = {cases_directory, "/twiddle_table.hex"};
    names[2] = {cases_directory, "/coefficient_table.hex"};
    names[3] = {cases_directory, "/", case_name, ".stimulus.hex"};
    names[4] = {cases_directory, "/", case_name, ".windows.hex"};
    names[5] = {cases_directory, "/", case_name, ".records.hex"};
    foreach (names[i])
      if (!file_exists(names[i]))
        fail_now($sformatf("cannot open %s", names[i]));

    // Fill with values that no file holds, to see short files
    foreach (stimulus[i])
      stimulus[i] = 32'hDEAD_BEEF;
    foreach (window_list[i])
      window_list[i] = 32'hFFFF_FFFF;
    foreach (expected_records[i])
      expected_records[i] = '1;
    foreach (twiddle_table[i])
      twiddle_table[i] = 32'hDEAD_BEEF;
    foreach (coefficient_table[i])
      coefficient_table[i] = 32'hDEAD_BEEF;
    foreach (sine_table[i])
      sine_table[i] = 16'h8000;

    $readmemh(names[0], sine_table);
    $readmemh(names[1], twiddle_table);
    $readmemh(names[2], coefficient_table);
    $readmemh(names[3], stimulus);
    $readmemh(names[4], window_list);
    $readmemh(names[5], expected_records);

    // Check the tables
    if (sine_table[1024] != 16'h7FFF || sine_table[0] != 16'h0000)
      fail_now($sformatf("%s does not hold the sine table", names[0]));
    if (twiddle_table[192] === 32'hDEAD_BEEF)
      fail_now($sformatf("%s holds fewer than 193 words", names[1]));
    if (coefficient_table[511] === 32'hDEAD_BEEF)
      fail_now($sformatf("%s holds fewer than 512 words", names[2]));

    // Check the stimulus
    segment_count = int'(stimulus[0]);
    instant_total = int'(stimulus[1]);
    if (segment_count < 1 || segment_base(segment_count) > MAX_STIMULUS_WORDS)
      fail_now($sformatf("%s: %0d segments do not fit the bench", names[3], segment_count));
    last_word = segment_base(segment_count) - 1;
    if (stimulus[last_word] === 32'hDEAD_BEEF)
      fail_now($sformatf("%s is shorter than %0d segments", names[3], segment_count));
    if (stimulus[segment_base(0)] != 0)
      fail_now($sformatf("%s: the first segment does not start at instant 0", names[3]));
    for (int segment = 0; segment < segment_count; segment++)
      for (int slot = 0; slot < 32; slot++)
        if (stimulus[segment_base(segment) + 2 + slot] > 32'd65535)
          fail_now($sformatf("%s: amplitude %0d of segment %0d is out of range", names[3], slot, segment));

    // A segment that starts within an instant keeps the waveform of the one before
    for (int segment = 1; segment < segment_count; segment++)
      if (segment_channel(segment) != 0)
        for (int slot = 2; slot < 66; slot++)
          if (stimulus[segment_base(segment) + slot] != stimulus[segment_base(segment - 1) + slot])
            fail_now($sformatf("%s: segment %0d starts within an instant and changes the waveform", names[3], segment));

    // Check the windows and records
    window_total = int'(window_list[0]);
    if (window_total < 1 || window_total > MAX_WINDOWS)
      fail_now($sformatf("%s: %0d windows do not fit the bench", names[4], window_total));
    if (window_list[window_total] === 32'hFFFF_FFFF)
      fail_now($sformatf("%s is shorter than %0d windows", names[4], window_total));
    if (expected_records[window_total * RECORDS_PER_WINDOW - 1] === '1)
      fail_now($sformatf("%s holds fewer than %0d records", names[5], window_total * RECORDS_PER_WINDOW));

    for (int slot = 0; slot < 32; slot++)
      phase[slot] = stimulus[2 + slot];
    $display("case %s: %0d segments, %0d instants, %0d windows", case_name, segment_count, instant_total, window_total);
  endtask

  // Record order
  task automatic build_headers();
    int index;

    index = 0;
    for (int order = 0; order <= 50; order++) begin
      header_type[index] = 2'd0;
      header_offset[index] = 3'd0;
      header_order[index] = 6'(order);
      header_type[index + 1] = 2'd0;
      header_offset[index + 1] = 3'd4;
      header_order[index + 1] = 6'(order);
      index += 2;
      if (order >= 1) begin
        header_type[index] = 2'd2;
        header_offset[index] = 3'd0;
        header_order[index] = 6'(order);
        header_type[index + 1] = 2'd3;
        header_offset[index + 1] = 3'd0;
        header_order[index + 1] = 6'(order);
        index += 2;
      end
      if (order <= 49) begin
        header_type[index] = 2'd1;
        header_offset[index] = 3'd0;
        header_order[index] = 6'(order);
        header_type[index + 1] = 2'd1;
        header_offset[index + 1] = 3'd4;
        header_order[index + 1] = 6'(order);
        index += 2;
      end
    end
    if (index != RECORDS_PER_PAIR)
      fail_now($sformatf("record order holds %0d records a pair", index));
  endtask

  // Bench state
  task automatic initialize();
    failed = 1'b0;
    bad_windows = 0;
    rst_core_n = 1'b0;
    rst_acq_n = 1'b0;
    rst_axi_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    smp_valid = 1'b0;
    smp_channel = '0;
    smp_data = '0;
    wave_in = '0;
    rec_ready = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_awprot = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_arprot = '0;
    axi_rready = 1'b0;

    run_limit_ns = 1.0e8;
    last_progress = 0.0;
    windows_to_check = 0;
    segment_count = 0;
    instant_total = 0;
    window_total = 0;

    stream_on = 1'b0;
    stream_hold = 1'b0;
    stream_epoch = 0;
    stream_instant = 0;
    stream_channel = 0;
    stream_segment = 0;
    instant_prepared = 1'b0;
    junk_remaining = 0;
    foreach (phase[i])
      phase[i] = '0;
    foreach (instant_samples[i])
      instant_samples[i] = '0;
    applied_control = '0;
    pending_control = '0;
    pause_request = 1'b0;
    stream_paused = 1'b0;
    next_stream_window = 0;
    pause_ready_run = 0;
    ready_low_run = 0;
    samples_accepted = 0;
    offered_cycles = 0;
    stalled_cycles = 0;
    foreach (completion_time[epoch, window])
      completion_time[epoch][window] = -1.0;

    rx_window = 0;
    rx_index = 0;
    rx_epoch = 0;
    rx_header = '0;
    window_mismatches = 0;
    printed_mismatches = 0;
    epoch_count = 1;
    foreach (epoch_first_window[i]) begin
      epoch_first_window[i] = 0;
      epoch_first_count[i] = 0;
      epoch_windows[i] = 0;
    end
    record_held = 1'b0;
    held_record = '0;
    held_last = 1'b0;
    stall_remaining = 0;
    largest_latency = 0.0;
    measured_windows = 0;
    quiet_since = 0.0;
    disturbance_start = -1.0;

    acq_low_edges = 0;
    acq_high_edges = 0;
    core_low_acq_edges = 0;
    core_high_acq_edges = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    axi_low_edges = 0;
    axi_high_edges = 0;
    acq_started = 1'b0;
    core_started = 1'b0;
    axi_started = 1'b0;
    expect_ready_low = 1'b0;
    test_quiet = 1'b0;
    acq_edges_after_test = 100;
    core_held = 1'b0;
    rec_ready_low = 1'b0;
    rec_ready_high = 1'b0;
    response_held = 1'b0;
    held_bresp = '0;
    read_held = 1'b0;
    held_rdata = '0;
    held_rresp = '0;
    wave_state = 32'h1357_9BDF;
    foreach (wave_driven[i])
      wave_driven[i] = '0;
    wave_count = 0;
    accept_edges = 0;

    extra_on = 1'b0;
    extra_kind = EXTRA_LOOP;
    extra_next = 0;
    extra_end = 0;
    foreach (loop_crossing[i])
      loop_crossing[i] = 0;
    stop_armed = 1'b0;
    stop_instant = 0;
    stop_channel = 0;
    swap_instant = -1;
    records_unchecked = 1'b0;
    foreach (lock_crossing[i])
      lock_crossing[i] = 0;
    lock_crossings = 0;
    seen_below = 1'b0;
    seen_counting = 1'b0;
    seen_crossings = 0;
    seen_count = 0;
    seen_period = 0;

    close_sample_ps = -1;
    hold_armed = 1'b0;
    hold_reached = 1'b0;
    hold_instant = 0;
    hold_channel = 0;
    foreach (window_dirty[epoch, window])
      window_dirty[epoch][window] = 1'b0;
    foreach (epoch_dirty[i])
      epoch_dirty[i] = 1'b0;
    invalid_seen = 1'b0;
    unlocked_seen = 1'b0;
    lock_unknown = 1'b0;
    events_written = 1'b0;
    write_lag = 0;
    read_lag = 0;
    revision = '0;
    revision_read = 1'b0;
    report_enabled = 1'b0;
    report_set = 1'b0;
    report_close_count = -1;
    scan_clock_on = 1'b1;

    case_names[LOST_WRITE_CASE] = "access after a lost coefficient write";
    case_names[CORE_FALL_CASE] = "rst_core_n at clk_acq";
    case_names[SHORT_PULSE_CASE] = "short rst_core_n pulse";
    case_names[ACQ_RESET_CASE] = "coefficient access with clk_acq in reset";
    foreach (case_failures[i])
      case_failures[i] = 0;
    watch_core_reset = 1'b0;
    watch_case = CORE_FALL_CASE;
    watch_core_edges = 0;
    watch_first_edge = 2;
    watch_core_rise_edges = 0;
    core_fall_ps = 0;
    axi_edge_count = 0;
  endtask

  // Sample generator
  function automatic logic [23:0] saturate24(input longint value);
    if (value > 64'sd8388607)
      return 24'h7F_FFFF;
    if (value < -64'sd8388608)
      return 24'h80_0000;
    return value[23:0];
  endfunction

  function automatic logic [3:0] segment_control(input int segment);
    return stimulus[segment_base(segment) + 1][3:0];
  endfunction

  // Move to the segment that holds the next sample, and ask for a pause when
  // its control word is new
  function automatic logic segment_ready();
    while (stream_segment + 1 < segment_count
           && (stream_instant > segment_instant(stream_segment + 1)
               || (stream_instant == segment_instant(stream_segment + 1)
                   && stream_channel >= segment_channel(stream_segment + 1))))
      stream_segment++;
    if (segment_control(stream_segment) == applied_control)
      return 1'b1;
    if (!pause_request) begin
      pending_control = segment_control(stream_segment);
      pause_request = 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void prepare_instant();
    int     base;
    longint sum;
    longint amplitude;
    longint sine;

    if (!segment_ready())
      return;

    // Make the eight samples and advance the phases
    base = segment_base(stream_segment);
    for (int channel = 0; channel < 8; channel++) begin
      sum = 0;
      for (int component = 0; component < 4; component++) begin
        amplitude = longint'(stimulus[base + 2 + channel * 4 + component]);
        sine = longint'($signed(sine_table[phase[channel * 4 + component][31:20]]));
        sum += (amplitude * sine) >>> 8;
        phase[channel * 4 + component] += stimulus[base + 34 + channel * 4 + component];
      end
      instant_samples[channel] = saturate24(sum);
    end
    instant_prepared = 1'b1;
  endfunction

  function automatic void rewind_stream(input int first_junk_channel);
    stream_hold = 1'b1;
    stream_epoch++;
    if (stream_epoch >= MAX_EPOCHS)
      fail_now("too many resets for the bench");
    stream_instant = 0;
    stream_channel = 0;
    stream_segment = 0;
    instant_prepared = 1'b0;
    next_stream_window = 0;
    hold_reached = 1'b0;
    junk_remaining = 8 - first_junk_channel;
    for (int slot = 0; slot < 32; slot++)
      phase[slot] = stimulus[2 + slot];
  endfunction

  // Samples outside the case
  // The loop samples go to the watched channel alone, as a square wave whose
  // positive crossings lie at loop_crossing. The skip samples give every
  // channel but channel 5.
  function automatic void plan_count(input int first, input int count, input int crossings);
    for (int crossing = 1; crossing <= crossings; crossing++)
      loop_crossing[first + crossing] = loop_crossing[first] + crossing * count / crossings;
  endfunction

  // Count at 50 Hz twice, restart and count at 60 Hz below the range, then
  // restart and count twice at the top of the range
  function automatic void plan_loop_crossings();
    loop_crossing[0] = 1;
    plan_count(0, FIRST_COUNT, 10);
    plan_count(10, SECOND_COUNT, 10);
    loop_crossing[21] = loop_crossing[20] + 500;
    plan_count(21, SHORT_COUNT, 12);
    loop_crossing[34] = loop_crossing[33] + 500;
    plan_count(34, THIRD_COUNT, 10);
    plan_count(44, FOURTH_COUNT, 10);
  endfunction

  function automatic logic loop_negative(input int index);
    if (index < loop_crossing[0])
      return 1'b1;
    for (int crossing = 0; crossing < LOOP_CROSSINGS - 1; crossing++)
      if (index < loop_crossing[crossing + 1])
        return index - loop_crossing[crossing] >= (loop_crossing[crossing + 1] - loop_crossing[crossing]) / 2;
    return 1'b0;
  endfunction

  // Start negative, then rise at each planned crossing after a negative half
  function automatic logic lock_negative(input int instant);
    if (instant < lock_crossing[0])
      return 1'b1;
    for (int crossing = 0; crossing < lock_crossings - 1; crossing++)
      if (instant < lock_crossing[crossing + 1])
        return instant - lock_crossing[crossing] >= (lock_crossing[crossing + 1] - lock_crossing[crossing]) / 2;
    return 1'b0;
  endfunction

  // Follow the loop's count on the watched channel, for 50 Hz alone
  function automatic void follow_loop(input logic [2:0] channel, input logic [23:0] data);
    logic crossing;

    if (channel != {1'b0, applied_control[3:2]})
      return;
    crossing = seen_below && !data[23];
    if (crossing && !seen_counting) begin
      seen_counting = 1'b1;
      seen_crossings = 0;
      seen_count = 1;
    end else if (crossing && seen_crossings == 9) begin
      seen_period = seen_count;
      seen_crossings = 0;
      seen_count = 1;
    end else if (seen_counting) begin
      if (crossing)
        seen_crossings++;
      seen_count++;
    end
    seen_below = data[23];
  endfunction

  function automatic logic [2:0] extra_channel(input int index);
    if (extra_kind == EXTRA_LOOP)
      return {1'b0, applied_control[3:2]};
    if (extra_kind == EXTRA_ROUNDS || extra_kind == EXTRA_LOCK)
      return 3'(index % 8);
    return (index % 7 < 5) ? 3'(index % 7) : 3'(index % 7 + 1);
  endfunction

  function automatic logic [23:0] extra_data(input int index);
    if (extra_kind == EXTRA_SKIP)
      return 24'h00_1000 + 24'(index % 4096);
    if (extra_kind == EXTRA_ROUNDS)
      return 24'h10_0000 + 24'((index * 7919) % 524288);
    if (extra_kind == EXTRA_LOCK && index % 8 == int'(applied_control[3:2]))
      return lock_negative(index / 8) ? 24'hF0_0000 : 24'h10_0000;
    if (extra_kind == EXTRA_LOCK)
      return 24'h08_0000 + 24'((index * 7919) % 262144);
    return loop_negative(index) ? 24'hFF_F000 : 24'h00_1000;
  endfunction

  function automatic void take_sample();
    samples_accepted++;
    last_progress = $realtime;
    if (extra_on) begin
      extra_next++;
      return;
    end
    if (junk_remaining > 0) begin
      junk_remaining--;
      return;
    end
    if (stream_channel == 7) begin
      if (next_stream_window < window_total
          && stream_instant == int'(window_list[next_stream_window + 1])) begin
        completion_time[stream_epoch][next_stream_window] = $realtime;
        close_sample_ps = clock_ps;
        if (window_reported(stream_epoch, next_stream_window))
          expect_report_close(next_stream_window);
        next_stream_window++;
      end
      stream_instant++;
      stream_channel = 0;
      instant_prepared = 1'b0;
    end else begin
      stream_channel++;
    end
  endfunction

  // Send channel 3 before channel 2 in the swapped instant
  function automatic int offered_channel();
    if (stream_instant == swap_instant && (stream_channel == 2 || stream_channel == 3))
      return 5 - stream_channel;
    return stream_channel;
  endfunction

  function automatic void offer_sample();
    if (extra_on) begin
      smp_valid <= extra_next < extra_end;
      smp_channel <= extra_channel(extra_next);
      smp_data <= extra_data(extra_next);
    end else if (!stream_on || stream_paused) begin
      smp_valid <= 1'b0;
    end else if (junk_remaining > 0) begin
      smp_valid <= 1'b1;
      smp_channel <= 3'(8 - junk_remaining);
      smp_data <= 24'h5A_0000 | 24'(junk_remaining * 24'h1111);
    end else if (stream_instant >= instant_total) begin
      smp_valid <= 1'b0;
    end else if (stop_armed && stream_instant == stop_instant && stream_channel == stop_channel) begin
      smp_valid <= 1'b0;
    end else if (hold_armed && stream_instant == hold_instant && stream_channel == hold_channel) begin
      smp_valid <= 1'b0;
      hold_reached = 1'b1;
    end else begin
      if (!instant_prepared)
        prepare_instant();
      if (instant_prepared && segment_ready()) begin
        smp_valid <= 1'b1;
        smp_channel <= 3'(offered_channel());
        smp_data <= instant_samples[offered_channel()];
      end else begin
        smp_valid <= 1'b0;
      end
    end
  endfunction

  // Drive samples and the waveform bus
  always @(posedge clk_acq) begin
    if (stream_on && smp_valid) begin
      offered_cycles++;
      if (smp_ready !== 1'b1)
        stalled_cycles++;
    end
    if (smp_valid && smp_ready !== 1'b1)
      ready_low_run++;
    else
      ready_low_run = 0;
    if ((pause_request || stream_paused || hold_reached) && smp_ready === 1'b1)
      pause_ready_run++;
    else
      pause_ready_run = 0;

    if (stream_hold) begin
      smp_valid <= 1'b0;
    end else begin
      if (smp_valid && smp_ready === 1'b1) begin
        follow_loop(smp_channel, smp_data);
        take_sample();
      end
      if (!smp_valid || smp_ready === 1'b1)
        offer_sample();
    end

    // Check the waveform bus two cycles on, except where test mode holds clk_acq
    if (test_mode !== 1'b0)
      acq_edges_after_test = 0;
    else if (acq_edges_after_test < 100)
      acq_edges_after_test++;
    test_quiet = acq_edges_after_test < 16;
    if (wave_count >= 3 && !test_quiet && wave_out !== wave_driven[2])
      fail_now($sformatf("wave_out is %h, wave_in two cycles earlier was %h", wave_out, wave_driven[2]));
    wave_state = wave_state ^ (wave_state << 13);
    wave_state = wave_state ^ (wave_state >> 17);
    wave_state = wave_state ^ (wave_state << 5);
    wave_driven[2] = wave_driven[1];
    wave_driven[1] = wave_driven[0];
    wave_driven[0] = {wave_state, ~wave_state, {wave_state[15:0], wave_state[31:16]},
                      wave_state ^ 32'hA5C3_0F96, {wave_state[7:0], wave_state[31:8]}};
    wave_in <= wave_driven[0];
    if (!acq_started || test_quiet)
      wave_count = 0;
    else if (wave_count < 3)
      wave_count++;
  end

  // Check smp_ready
  always @(posedge clk_acq) begin
    if (!rst_acq_n) begin
      acq_low_edges++;
      acq_high_edges = 0;
    end else begin
      acq_low_edges = 0;
    end
    if (!rst_core_n) begin
      core_low_acq_edges++;
      core_high_acq_edges = 0;
    end else begin
      core_low_acq_edges = 0;
    end

    if (rst_acq_n && rst_core_n && acq_started && $isunknown(smp_ready))
      fail_now("smp_ready is unknown");
    if (acq_low_edges >= 2 && smp_ready !== 1'b0)
      fail_now("smp_ready is high while rst_acq_n is low");
    if (core_low_acq_edges >= 4 && !test_quiet && smp_ready !== 1'b0)
      fail_now("smp_ready is high while rst_core_n is low");
    if (rst_acq_n && acq_high_edges == 0 && smp_ready !== 1'b0)
      fail_now("smp_ready is not low in the first cycle after rst_acq_n");
    if (rst_core_n && core_high_acq_edges == 0 && !test_quiet && smp_ready !== 1'b0)
      fail_now("smp_ready is not low in the first cycle after rst_core_n");
    if (expect_ready_low && smp_ready !== 1'b0)
      fail_now("smp_ready is high while ENABLE is clear");

    // Hold smp_ready low from the second clk_acq edge after the fall of
    // rst_core_n to the first edge after the core side leaves reset
    // The sample input takes the core reset through a clk_acq register, so a
    // sample taken at the first edge is legal, and at the second too where the
    // fall comes so close before the first that the register may resolve late.
    if (watch_core_reset) begin
      watch_core_edges++;
      if (watch_core_edges >= watch_first_edge) begin
        if (smp_ready !== 1'b0 && smp_valid)
          fail_case(watch_case, $sformatf("sample taken at clk_acq edge %0d after rst_core_n fell", watch_core_edges));
        else if (smp_ready !== 1'b0)
          fail_case(watch_case, $sformatf("smp_ready is %b at clk_acq edge %0d after rst_core_n fell",
                                          smp_ready, watch_core_edges));
        if (watch_core_rise_edges >= 2)
          watch_core_reset = 1'b0;
      end
    end

    if (rst_acq_n) begin
      acq_high_edges++;
      acq_started = 1'b1;
    end
    if (rst_core_n)
      core_high_acq_edges++;
  end

  // Count the clk_core edges after the rise of a watched rst_core_n
  always @(posedge clk_core)
    if (watch_core_reset && rst_core_n === 1'b1)
      watch_core_rise_edges++;

  // Record checks
  function automatic string describe(input logic [63:0] record);
    return $sformatf("type %s channel %0d order %0d window %0d report %0d invalid %0d system %0d value 0x%08h",
                     type_name(record[63:62]), record[61:59], record[58:53], record[52:42],
                     record[41], record[40], record[39], record[31:0]);
  endfunction

  function automatic void report_mismatch(input string what, input int file_window,
                                          input logic [63:0] expected, input logic [63:0] received);
    window_mismatches++;
    if (window_mismatches == 1)
      $display("[%0t] window %0d: last sample (instant %0d) taken at %0d ns, stream now at instant %0d",
               $realtime, rx_window, window_list[file_window + 1], $rtoi(completion_time[rx_epoch][file_window]),
               stream_instant);
    if (printed_mismatches < PRINTED_MISMATCHES) begin
      printed_mismatches++;
      $display("[%0t] MISMATCH %s: window %0d (epoch %0d, case window %0d) record %0d pair %0d",
               $realtime, what, rx_window, rx_epoch, file_window, rx_index, rx_index / RECORDS_PER_PAIR);
      $display("    expected %016h %s", expected, describe(expected));
      $display("    received %016h %s", received, describe(received));
    end
  endfunction

  function automatic logic window_invalid(input int epoch, input int file_window);
    return expected_records[file_window * RECORDS_PER_WINDOW][40] || window_dirty[epoch][file_window];
  endfunction

  // Restart the count of twelve at the first clean window after one that is not
  function automatic logic window_reported(input int epoch, input int file_window);
    int clean_run;

    clean_run = 0;
    for (int window = 0; window <= file_window; window++)
      clean_run = window_invalid(epoch, window) ? 0 : clean_run + 1;
    return clean_run > 0 && clean_run % 12 == 0;
  endfunction

  function automatic logic window_bypassed(input int file_window);
    int         segment;
    logic [3:0] control;

    segment = 0;
    while (segment + 1 < segment_count && segment_instant(segment + 1) <= int'(window_list[file_window + 1]))
      segment++;
    control = segment_control(segment);
    return control[0];
  endfunction

  // REPORT_WINDOW in the model
  // report_close_count is the WINDOWS count that the close of a report window
  // whose last sample has been taken will give, or -1.
  function automatic void expect_report_close(input int file_window);
    if (stream_epoch >= epoch_count)
      fail_now($sformatf("report window %0d completed before its epoch was counted", file_window));
    report_close_count = epoch_first_count[stream_epoch] + file_window + 1;
  endfunction

  function automatic void settle_report(input int windows);
    if (report_close_count >= 0 && windows >= report_close_count) begin
      report_set = 1'b1;
      report_close_count = -1;
    end
  endfunction

  function automatic void forget_report();
    report_set = 1'b0;
    report_close_count = -1;
  endfunction

  function automatic logic [31:0] report_flag();
    return report_enabled && report_set ? REPORT_WINDOW : 32'h0;
  endfunction

  function automatic void finish_window(input int file_window);
    real done;
    real latency;

    // Note the flags that this window must have set. A window through the
    // interpolators that closes within the first 16,696 samples cannot be
    // locked, because the loop needs two counts of at least 8,348 samples.
    if (window_invalid(rx_epoch, file_window))
      invalid_seen = 1'b1;
    if (!window_bypassed(file_window)) begin
      unlocked_seen = 1'b1;
      if (int'(window_list[file_window + 1]) >= EARLIEST_LOCK_INSTANT)
        lock_unknown = 1'b1;
    end
    settle_report(epoch_first_count[rx_epoch] + file_window + 1);

    // Measure the latency unless a deliberate stop overlaps it
    done = completion_time[rx_epoch][file_window];
    if (done < 0.0)
      fail_now($sformatf("records of window %0d arrived before its last sample was taken", rx_window));
    latency = $realtime - done;
    if (done >= quiet_since && done > disturbance_start) begin
      measured_windows++;
      if (latency > largest_latency)
        largest_latency = latency;
      if (latency >= LATENCY_LIMIT_NS)
        fail_now($sformatf("window %0d took %0d ns from its last sample to rec_last", rx_window, $rtoi(latency)));
      $display("[%0t] window %0d (epoch %0d, case window %0d): %0d records, %0d mismatching, latency %0d ns",
               $realtime, rx_window, rx_epoch, file_window, RECORDS_PER_WINDOW, window_mismatches, $rtoi(latency));
    end else begin
      $display("[%0t] window %0d (epoch %0d, case window %0d): %0d records, %0d mismatching",
               $realtime, rx_window, rx_epoch, file_window, RECORDS_PER_WINDOW, window_mismatches);
    end
    // With every sample offered and every record taken, the ring lets the writer
    // run 512 samples a channel past the window that the radix-3 pass still
    // reads, so the last sample of the window two on must already be taken
    if (test_name == "bypass" && file_window + 2 < window_total && next_stream_window < file_window + 3)
      fail_now($sformatf("the input is only %0d windows ahead at the rec_last of window %0d",
                         next_stream_window - file_window - 1, rx_window));
    if (window_mismatches > 0) begin
      bad_windows++;
      if (!keep_going)
        fail_now($sformatf("window %0d holds %0d mismatching records", rx_window, window_mismatches));
      window_mismatches = 0;
      printed_mismatches = 0;
    end
    epoch_windows[rx_epoch]++;
    rx_window++;
    rx_index = 0;
  endfunction

  function automatic void take_record(input logic [63:0] record, input logic last);
    int          file_window;
    int          slot;
    int          pair;
    logic [2:0]  channel;
    logic [63:0] expected;

    last_progress = $realtime;
    if (records_unchecked)
      return;
    while (rx_epoch + 1 < epoch_count && rx_window >= epoch_first_window[rx_epoch + 1])
      rx_epoch++;
    file_window = rx_window - epoch_first_window[rx_epoch];
    if (file_window >= window_total)
      fail_now($sformatf("window %0d is beyond the %0d windows of case %s", rx_window, window_total, case_name));

    // Expect the case record with this epoch's window count
    expected = expected_records[file_window * RECORDS_PER_WINDOW + rx_index];
    expected[52:42] = expected[52:42] + 11'(epoch_first_count[rx_epoch]);
    if (epoch_dirty[rx_epoch]) begin
      expected[40] = window_invalid(rx_epoch, file_window);
      expected[41] = window_reported(rx_epoch, file_window);
    end

    // Check the record's place in the window
    pair = rx_index / RECORDS_PER_PAIR;
    slot = rx_index % RECORDS_PER_PAIR;
    channel = (header_type[slot] < 2) ? 3'(pair) + header_offset[slot] : 3'(pair);
    if (record[63:62] !== header_type[slot] || record[61:59] !== channel || record[58:53] !== header_order[slot])
      report_mismatch("record out of order", file_window, expected, record);
    else if (record[38:32] !== 7'd0)
      report_mismatch("reserved bits set", file_window, expected, record);
    else if (last !== (rx_index == RECORDS_PER_WINDOW - 1))
      report_mismatch(last ? "rec_last early" : "rec_last missing", file_window, expected, record);
    else if (rx_index > 0 && record[52:39] !== rx_header)
      report_mismatch("window fields change within the window", file_window, expected, record);
    else if (record !== expected)
      report_mismatch("value", file_window, expected, record);
    if (rx_index == 0)
      rx_header = record[52:39];

    rx_index++;
    if (rx_index == RECORDS_PER_WINDOW)
      finish_window(file_window);
    else if (window_mismatches >= PRINTED_MISMATCHES && !keep_going)
      fail_now($sformatf("window %0d holds %0d mismatching records so far", rx_window, window_mismatches));
  endfunction

  function automatic logic next_rec_ready();
    logic [31:0] draw;

    if (!backpressure)
      return 1'b1;
    if (stall_remaining > 0) begin
      stall_remaining--;
      return 1'b0;
    end
    draw = next_random();
    if (draw[31:17] == 0)
      stall_remaining = 2000 + int'(draw[12:0]);
    return draw[7:0] >= 8'd80;
  endfunction

  // Take and check records
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_low_edges++;
      core_high_edges = 0;
      record_held = 1'b0;
      if (core_low_edges >= 2 && rec_valid !== 1'b0)
        fail_now("rec_valid is high while rst_core_n is low");
    end else begin
      core_low_edges = 0;
      if (core_high_edges == 0 && rec_valid !== 1'b0)
        fail_now("rec_valid is not low in the first cycle after rst_core_n");
      if (core_started && ($isunknown(rec_valid) || $isunknown(rec_last)))
        fail_now("rec_valid or rec_last is unknown");
      if (rec_valid === 1'b1 && $isunknown(rec_data))
        fail_now($sformatf("rec_data is unknown: %h", rec_data));
      if (core_held) begin
        if (rec_valid !== 1'b1 || rec_data !== held_record || rec_last !== held_last)
          fail_now($sformatf("record moved while test mode held clk_core: %016h last %0d became %016h valid %0d last %0d",
                             held_record, held_last, rec_data, rec_valid, rec_last));
      end else begin
        if (record_held && (rec_valid !== 1'b1 || rec_data !== held_record || rec_last !== held_last))
          fail_now($sformatf("record changed while rec_ready was low: %016h last %0d became %016h valid %0d last %0d",
                             held_record, held_last, rec_data, rec_valid, rec_last));
        if (rec_valid === 1'b1 && rec_ready)
          take_record(rec_data, rec_last);
        record_held = rec_valid === 1'b1 && !rec_ready;
        held_record = rec_data;
        held_last = rec_last;
      end
      core_high_edges++;
      core_started = 1'b1;
    end
    rec_ready <= rec_ready_low ? 1'b0 : rec_ready_high ? 1'b1 : next_rec_ready();
  end

  // Check the AXI outputs
  always @(posedge clk_axi) begin
    axi_edge_count++;
    if (!rst_axi_n) begin
      axi_low_edges++;
      axi_high_edges = 0;
      response_held = 1'b0;
      read_held = 1'b0;
      if (axi_low_edges >= 2 && {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
        fail_now("AXI ready or valid is high while rst_axi_n is low");
    end else begin
      axi_low_edges = 0;
      if (axi_high_edges == 0 && {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
        fail_now("AXI ready or valid is not low in the first cycle after rst_axi_n");
      if (axi_started && $isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
        fail_now("AXI ready or valid is unknown");
      if (axi_bvalid === 1'b1 && $isunknown(axi_bresp))
        fail_now("axi_bresp is unknown");
      if (axi_rvalid === 1'b1 && $isunknown({axi_rresp, axi_rdata}))
        fail_now("axi_rresp or axi_rdata is unknown");
      if (response_held && (axi_bvalid !== 1'b1 || axi_bresp !== held_bresp))
        fail_now("write response changed while axi_bready was low");
      if (read_held && (axi_rvalid !== 1'b1 || axi_rresp !== held_rresp || axi_rdata !== held_rdata))
        fail_now("read response changed while axi_rready was low");
      response_held = axi_bvalid === 1'b1 && !axi_bready;
      held_bresp = axi_bresp;
      read_held = axi_rvalid === 1'b1 && !axi_rready;
      held_rresp = axi_rresp;
      held_rdata = axi_rdata;
      axi_high_edges++;
      axi_started = 1'b1;
    end
  end

  // Watchdog
  initial begin
    wait (options_ready);
    forever begin
      #10000.0;
      if ($realtime > run_limit_ns)
        fail_now($sformatf("watchdog: the run passed its limit of %0d us", $rtoi(run_limit_ns / 1000.0)));
      if (stream_on && $realtime - last_progress > STALL_LIMIT_NS)
        fail_now($sformatf("watchdog: nothing moved for %0d us (instant %0d channel %0d smp_valid %0d smp_ready %0d window %0d record %0d rec_valid %0d)",
                           $rtoi(STALL_LIMIT_NS / 1000.0), stream_instant, stream_channel, smp_valid, smp_ready,
                           rx_window, rx_index, rec_valid));
    end
  end

  // AXI master
  // Drive the AXI inputs 1 ns after the clock edge and sample them at the edge,
  // because Verilator makes non-blocking assignments in initial blocks blocking.
  task automatic leave_axi_edge();
    if ($realtime == axi_rise_time)
      #1.0;
  endtask

  task automatic axi_access(
    input  logic        do_write,
    input  logic [11:0] write_address,
    input  logic [31:0] write_data,
    input  logic [3:0]  write_strobe,
    input  logic        do_read,
    input  logic [11:0] read_address,
    input  int          address_lag,
    input  int          data_lag,
    input  int          response_lag,
    output logic [1:0]  write_response,
    output logic [1:0]  read_response,
    output logic [31:0] read_data
  );
    logic address_done;
    logic data_done;
    logic write_done;
    logic read_address_done;
    logic read_done;
    int   write_wait;
    int   read_wait;
    int   cycle;
    logic accepted;

    address_done = !do_write;
    data_done = !do_write;
    write_done = !do_write;
    read_address_done = !do_read;
    read_done = !do_read;
    write_wait = 0;
    read_wait = 0;
    cycle = 0;
    accepted = 1'b0;
    write_response = OKAY;
    read_response = OKAY;
    read_data = '0;
    leave_axi_edge();
    axi_awaddr = write_address;
    axi_wdata = write_data;
    axi_wstrb = write_strobe;
    axi_araddr = read_address;
    while (!(address_done && data_done && write_done && read_address_done && read_done)) begin
      axi_awvalid = !address_done && cycle >= address_lag;
      axi_wvalid = !data_done && cycle >= data_lag;
      axi_arvalid = !read_address_done;
      axi_bready = !write_done && write_wait >= response_lag;
      axi_rready = !read_done && read_wait >= response_lag;
      @(posedge clk_axi);
      if (axi_bvalid === 1'b1 && !(address_done && data_done))
        fail_now($sformatf("write response for 0x%03h before its address and data were taken", write_address));
      if (axi_rvalid === 1'b1 && !read_address_done)
        fail_now($sformatf("read response for 0x%03h before its address was taken", read_address));
      if (axi_awvalid && axi_awready === 1'b1)
        address_done = 1'b1;
      if (axi_wvalid && axi_wready === 1'b1)
        data_done = 1'b1;
      if (axi_arvalid && axi_arready === 1'b1)
        read_address_done = 1'b1;

      // Count the clk_axi edges up to the acceptance
      if (!accepted && address_done && data_done && read_address_done) begin
        accepted = 1'b1;
        accept_edges = cycle + 1;
      end
      if (axi_bvalid === 1'b1) begin
        if (write_done)
          fail_now("write response without a write");
        if (axi_bready) begin
          write_done = 1'b1;
          write_response = axi_bresp;
        end else begin
          write_wait++;
        end
      end
      if (axi_rvalid === 1'b1) begin
        if (read_done)
          fail_now("read response without a read");
        if (axi_rready) begin
          read_done = 1'b1;
          read_response = axi_rresp;
          read_data = axi_rdata;
        end else begin
          read_wait++;
        end
      end
      cycle++;
      if (cycle > 5000)
        fail_now($sformatf("AXI access to 0x%03h / 0x%03h got no answer in 5000 cycles", write_address, read_address));
      #1.0;
    end
    last_progress = $realtime;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [1:0] expected, input string what);
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] read_data;

    axi_access(1'b1, address, data, 4'hF, 1'b0, '0, 0, 0, 0, write_response, read_response, read_data);
    if (write_response !== expected)
      fail_now($sformatf("%s: write of 0x%08h to 0x%03h answered %s, expected %s",
                         what, data, address, response_name(write_response), response_name(expected)));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               input logic [1:0] expected, input string what);
    logic [1:0] write_response;
    logic [1:0] read_response;

    axi_access(1'b0, '0, '0, '0, 1'b1, address, 0, 0, 0, write_response, read_response, data);
    if (read_response !== expected)
      fail_now($sformatf("%s: read of 0x%03h answered %s, expected %s",
                         what, address, response_name(read_response), response_name(expected)));
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected_data, input string what);
    logic [31:0] data;

    read_register(address, data, OKAY, what);
    if (data !== expected_data)
      fail_now($sformatf("%s: read of 0x%03h gave 0x%08h, expected 0x%08h", what, address, data, expected_data));
  endtask

  task automatic check_error_read(input logic [11:0] address, input logic check_zero, input string what);
    logic [31:0] data;

    read_register(address, data, SLVERR, what);
    if (check_zero && data !== 32'h0)
      fail_now($sformatf("%s: SLVERR read of 0x%03h gave data 0x%08h, expected 0", what, address, data));
  endtask

  function automatic logic [31:0] control_value(input logic [3:0] control);
    return {26'h0, control[3:2], 1'b0, control[1], control[0], 1'b1};
  endfunction

  function automatic logic [11:0] twiddle_address(input int entry);
    return TWIDDLE_ADDRESS + 12'(4 * entry);
  endfunction

  function automatic logic [11:0] coefficient_address(input int entry);
    return COEFFICIENT_ADDRESS + 12'(4 * entry);
  endfunction

  function automatic logic [31:0] coefficient_word(input int entry);
    return {16'h0, coefficient_table[entry][15:0]};
  endfunction

  task automatic wait_status(input int bit_index, input logic level, input int attempts, input string what);
    logic [31:0] status;

    for (int attempt = 0; attempt < attempts; attempt++) begin
      read_register(STATUS_ADDRESS, status, OKAY, what);
      if (status[bit_index] === level)
        return;
      repeat (20) @(posedge clk_axi);
    end
    fail_now($sformatf("%s: STATUS bit %0d did not become %0d", what, bit_index, level));
  endtask

  // Window events
  // Time the aimed accesses in ps from clock_ps, the time of the last clock
  // edge, because Verilator gives $realtime in whole ns.
  function automatic longint core_rise_after(input longint time_ps);
    longint half;

    half = core_period_ps / 2;
    if (time_ps < half)
      return half;
    return half + ((time_ps - half) / core_period_ps + 1) * core_period_ps;
  endfunction

  function automatic longint acq_rise_after(input longint time_ps);
    longint first;

    first = ACQ_DELAY_PS + acq_period_ps / 2;
    if (time_ps < first)
      return first;
    return first + ((time_ps - first) / acq_period_ps + 1) * acq_period_ps;
  endfunction

  function automatic logic at_axi_rise(input longint core_rise_ps);
    return ((core_rise_ps - core_period_ps / 2) / core_period_ps) % 2 == 0;
  endfunction

  // The last sample of a window, taken with the FIFO empty, is written into
  // the FIFO at the second clk_acq edge after the take, and the window closes
  // at the sixth clk_core edge after that write. How many clk_core edges
  // fall between the take and the write depends on the phase of the clocks.
  function automatic longint fifo_write_after_take(input longint take_ps);
    return take_ps + CLOSE_ACQ_EDGES * acq_period_ps;
  endfunction

  function automatic longint close_after_take(input longint take_ps);
    return core_rise_after(fifo_write_after_take(take_ps)) + (CLOSE_CORE_EDGES - 1) * core_period_ps;
  endfunction

  // Avoid a clk_core edge close to the FIFO write, where the close would
  // depend on the order in which the simulator takes two edges
  function automatic logic close_in_doubt(input longint take_ps);
    longint write_ps;
    longint next_ps;

    write_ps = fifo_write_after_take(take_ps);
    next_ps = core_rise_after(write_ps);
    return next_ps - write_ps < CLOSE_MARGIN_PS || write_ps - (next_ps - core_period_ps) < CLOSE_MARGIN_PS;
  endfunction

  function automatic void arm_hold(input int instant, input int channel);
    hold_instant = instant;
    hold_channel = channel;
    hold_reached = 1'b0;
    hold_armed = 1'b1;
  endfunction

  function automatic void release_hold();
    hold_armed = 1'b0;
    hold_reached = 1'b0;
  endfunction

  task automatic wait_for_hold();
    while (!hold_reached) begin
      if (junk_remaining == 0 && (stream_instant > hold_instant
                                  || (stream_instant == hold_instant && stream_channel > hold_channel)))
        fail_now($sformatf("the stream passed instant %0d channel %0d before it was held there",
                           hold_instant, hold_channel));
      @(posedge clk_acq);
    end
    wait_for_idle_input(100);
  endtask

  task automatic wait_for_window_count(input int count, input string what);
    logic [31:0] windows;

    for (int attempt = 0; attempt < 20000; attempt++) begin
      read_register(WINDOWS_ADDRESS, windows, OKAY, what);
      if (windows == count)
        return;
      if (windows > count)
        fail_now($sformatf("%s: WINDOWS reads %0d, the bench waited for %0d", what, windows, count));
      repeat (20) @(posedge clk_axi);
    end
    fail_now($sformatf("%s: WINDOWS did not reach %0d", what, count));
  endtask

  task automatic write_events(input logic [31:0] data, input logic [3:0] strobe, input string what);
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] read_data;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic        clears_report;

    // Bracket a clear of REPORT_WINDOW with reads of WINDOWS while a report
    // window may be closing, and refuse a close within the write, whose edge
    // only an aimed write knows
    events_written = 1'b1;
    clears_report = strobe[0] && data[2];
    count_before = '0;
    if (clears_report && report_close_count >= 0)
      read_register(WINDOWS_ADDRESS, count_before, OKAY, what);
    axi_access(1'b1, EVENTS_ADDRESS, data, strobe, 1'b0, '0, 0, 0, 0, write_response, read_response, read_data);
    if (write_response !== OKAY)
      fail_now($sformatf("%s: write of 0x%08h with strobes %b to EVENTS answered %s",
                         what, data, strobe, response_name(write_response)));
    if (clears_report && report_close_count >= 0) begin
      read_register(WINDOWS_ADDRESS, count_after, OKAY, what);
      if (int'(count_before) < report_close_count && int'(count_after) >= report_close_count)
        fail_now($sformatf("%s: report window %0d closed during a clearing write that was not aimed at it",
                           what, report_close_count - 1));
      settle_report(int'(count_before));
    end
    if (clears_report)
      report_set = 1'b0;
  endtask

  // Read EVENTS, bracketed by reads of WINDOWS while a report window may be
  // closing, so that the model knows whether the read saw the close
  task automatic read_events(output logic [31:0] data, input string what);
    logic [31:0] count_before;
    logic [31:0] count_after;

    for (int attempt = 0; attempt < 20; attempt++) begin
      if (report_close_count < 0) begin
        read_register(EVENTS_ADDRESS, data, OKAY, what);
        return;
      end
      read_register(WINDOWS_ADDRESS, count_before, OKAY, what);
      read_register(EVENTS_ADDRESS, data, OKAY, what);
      read_register(WINDOWS_ADDRESS, count_after, OKAY, what);
      if (int'(count_before) >= report_close_count || int'(count_after) < report_close_count) begin
        settle_report(int'(count_before));
        return;
      end
    end
    fail_now($sformatf("%s: report window %0d closed during 20 reads of EVENTS", what, report_close_count - 1));
  endtask

  // Check EVENTS, with REPORT_WINDOW added from the model
  task automatic check_events(input logic [31:0] flags, input string what);
    logic [31:0] data;

    read_events(data, what);
    if (data !== (flags | report_flag()))
      fail_now($sformatf("%s: read of 0x%03h gave 0x%08h, expected 0x%08h",
                         what, EVENTS_ADDRESS, data, flags | report_flag()));
  endtask

  // Read REVISION, which names the release and so whether EVENTS has
  // REPORT_WINDOW, and hold later reads to the first
  task automatic check_revision(input string what);
    logic [31:0] data;

    read_register(REVISION_ADDRESS, data, OKAY, what);
    if (!revision_read) begin
      if (data > 32'(LAST_REVISION))
        fail_now($sformatf("%s: read of 0x%03h gave 0x%08h, the bench knows revisions 0 to %0d",
                           what, REVISION_ADDRESS, data, LAST_REVISION));
      revision = data;
      revision_read = 1'b1;
      report_enabled = data >= 32'(REPORT_REVISION);
      $display("[%0t] REVISION %0d: REPORT_WINDOW %s", $realtime, data,
               report_enabled ? "expected at report windows" : "reads 0");
    end else if (data !== revision) begin
      fail_now($sformatf("%s: read of 0x%03h gave 0x%08h, expected 0x%08h", what, REVISION_ADDRESS, data, revision));
    end
  endtask

  // Read EVENTS with WINDOWS on both sides every few microseconds until
  // WINDOWS reaches count, checking REPORT_WINDOW at each count, and at least
  // once between the closes that give count - 1 and count
  task automatic watch_report_flag(input int count, input string what);
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] data;
    logic        seen_before_last;

    seen_before_last = 1'b0;
    count_before = '0;
    while (int'(count_before) < count) begin
      read_register(WINDOWS_ADDRESS, count_before, OKAY, what);
      read_register(EVENTS_ADDRESS, data, OKAY, what);
      read_register(WINDOWS_ADDRESS, count_after, OKAY, what);
      if (count_before == count_after) begin
        settle_report(int'(count_before));
        if (data[31:3] !== 29'h0 || data[2] !== report_flag()[2])
          fail_now($sformatf("%s: EVENTS reads 0x%08h with WINDOWS at %0d, expected REPORT_WINDOW %0d",
                             what, data, count_before, report_flag()[2]));
        if (int'(count_before) == count - 1)
          seen_before_last = 1'b1;
      end
      if (int'(count_before) < count)
        repeat (REPORT_POLL_CYCLES) @(posedge clk_axi);
    end
    if (!seen_before_last)
      fail_now($sformatf("%s: EVENTS was never read with WINDOWS at %0d", what, count - 1));
    $display("[%0t] %s: REPORT_WINDOW %0d with WINDOWS at %0d, 0 before", $realtime, what, report_flag()[2], count);
  endtask

  task automatic check_status_window(input logic [1:0] expected, input string what);
    logic [31:0] status;

    read_register(STATUS_ADDRESS, status, OKAY, what);
    if (status[7:6] !== expected)
      fail_now($sformatf("%s: STATUS is 0x%08h, expected bit 7 (clean) %0d and bit 6 (locked) %0d",
                         what, status, expected[1], expected[0]));
  endtask

  // Raise the valid signals 1 ns after the clk_axi edge at raise_ps and give
  // back the edge at which the ready signals rose
  task automatic aimed_access(input logic do_write, input logic [11:0] address, input logic [31:0] data,
                              input longint raise_ps, output longint accepted_ps, output logic [1:0] response,
                              output logic [31:0] read_data);
    longint edge_ps;
    logic   taken;
    logic   data_taken;
    logic   done;
    int     cycle;

    if (raise_ps <= clock_ps)
      fail_now($sformatf("an aimed access to 0x%03h would have to start after %0d ps, which has passed",
                         address, raise_ps));
    while (clock_ps < raise_ps)
      @(posedge clk_axi);
    if (clock_ps != raise_ps)
      fail_now($sformatf("an aimed access to 0x%03h should start after %0d ps, which is no clk_axi edge",
                         address, raise_ps));
    #1.0;
    accepted_ps = -1;
    response = OKAY;
    read_data = '0;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_araddr = address;
    axi_awvalid = do_write;
    axi_wvalid = do_write;
    axi_bready = do_write;
    axi_arvalid = !do_write;
    axi_rready = !do_write;
    done = 1'b0;
    cycle = 0;
    while (!done) begin
      @(posedge clk_axi);
      edge_ps = clock_ps;
      if (do_write) begin
        taken = axi_awvalid && axi_awready === 1'b1;
        data_taken = axi_wvalid && axi_wready === 1'b1;
        if (taken !== data_taken)
          fail_now($sformatf("axi_awready and axi_wready of a write to 0x%03h rose at different edges", address));
      end else begin
        taken = axi_arvalid && axi_arready === 1'b1;
      end
      if (taken)
        accepted_ps = edge_ps - axi_period_ps;
      if ((do_write ? axi_bvalid : axi_rvalid) === 1'b1) begin
        if (accepted_ps < 0 || edge_ps != accepted_ps + 2 * axi_period_ps)
          fail_now($sformatf("the %s response of 0x%03h came at %0d ps, the ready signals rose at %0d ps",
                             do_write ? "write" : "read", address, edge_ps - axi_period_ps, accepted_ps));
        response = do_write ? axi_bresp : axi_rresp;
        read_data = axi_rdata;
        done = 1'b1;
      end
      cycle++;
      if (cycle > 100)
        fail_now($sformatf("an aimed access to 0x%03h got no answer in 100 cycles", address));
      #1.0;
      if (taken) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_arvalid = 1'b0;
      end
    end
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    last_progress = $realtime;
  endtask

  // Measure how many clk_axi edges after its valid signals an idle slave
  // accepts a write and a read of EVENTS
  task automatic measure_lags();
    longint      edge_ps;
    longint      accepted_ps;
    logic [1:0]  response;
    logic [31:0] data;

    events_written = 1'b1;
    @(posedge clk_axi);
    edge_ps = clock_ps + axi_period_ps;
    aimed_access(1'b1, EVENTS_ADDRESS, 32'h0, edge_ps, accepted_ps, response, data);
    if (response !== OKAY)
      fail_now($sformatf("write of 0 to EVENTS answered %s", response_name(response)));
    write_lag = int'((accepted_ps - edge_ps) / axi_period_ps);

    repeat (4) @(posedge clk_axi);
    edge_ps = clock_ps + axi_period_ps;
    aimed_access(1'b0, EVENTS_ADDRESS, 32'h0, edge_ps, accepted_ps, response, data);
    if (response !== OKAY)
      fail_now($sformatf("read of EVENTS answered %s", response_name(response)));
    if (report_close_count >= 0)
      fail_now("the lags of EVENTS were measured while a report window could close");
    if (data[31:3] !== 29'h0 || data[2] !== report_flag()[2])
      fail_now($sformatf("read of EVENTS gave 0x%08h, expected REPORT_WINDOW %0d", data, report_flag()[2]));
    read_lag = int'((accepted_ps - edge_ps) / axi_period_ps);
    $display("[%0t] EVENTS accepts a write %0d and a read %0d clk_axi edges after the valid signals rise",
             $realtime, write_lag, read_lag);
  endtask

  // Release the held sample that closes a window at the clk_acq edge that
  // puts the close on a clk_core edge at a clk_axi rise, or at a clk_axi fall
  task automatic release_for_close(input logic at_rise, output longint take_ps, output longint close_ps);
    longint edge_ps;
    logic   released;

    released = 1'b0;
    while (!released) begin
      @(posedge clk_acq);
      edge_ps = clock_ps;
      #1.0;
      take_ps = edge_ps + 2 * acq_period_ps;
      close_ps = close_after_take(take_ps);
      if (at_axi_rise(close_ps) == at_rise && !close_in_doubt(take_ps)) begin
        release_hold();
        released = 1'b1;
      end
    end
  endtask

  function automatic void check_aim(input int window, input longint take_ps, input longint accept_ps,
                                    input longint accepted_ps);
    if (next_stream_window != window + 1 || close_sample_ps != take_ps)
      fail_now($sformatf("aim missed: the sample that closes window %0d was taken at %0d ps, not at %0d ps",
                         window, close_sample_ps, take_ps));
    if (accepted_ps != accept_ps)
      fail_now($sformatf("aim missed: the access to EVENTS was accepted at %0d ps, not at %0d ps",
                         accepted_ps, accept_ps));
  endfunction

  // Check a predicted close with a read of WINDOWS, which returns the count
  // after the clk_core edge that follows the read's acceptance. A close aimed
  // at a clk_axi fall must show in a read accepted one edge before it, and
  // one aimed at a clk_axi rise must not show in a read accepted two edges
  // before it. WINDOWS is read because no write to EVENTS can change it.
  task automatic check_close_edge(input int window, input logic at_rise);
    longint      take_ps;
    longint      close_ps;
    longint      accept_ps;
    longint      accepted_ps;
    logic [1:0]  response;
    logic [31:0] data;

    wait_for_record(window - 1, 1);
    wait_for_hold();
    check_read(WINDOWS_ADDRESS, window, "WINDOWS before a close aimed at a read");
    release_for_close(at_rise, take_ps, close_ps);
    accept_ps = close_ps - (at_rise ? 2 : 1) * core_period_ps;
    aimed_access(1'b0, WINDOWS_ADDRESS, 32'h0, accept_ps - read_lag * axi_period_ps, accepted_ps, response, data);
    check_aim(window, take_ps, accept_ps, accepted_ps);
    if (response !== OKAY)
      fail_now($sformatf("read of WINDOWS at the close of window %0d answered %s", window, response_name(response)));
    if (!at_rise && data != window + 1)
      fail_now($sformatf("aim missed: window %0d closed after %0d ps, the clk_core edge given by its take at %0d ps",
                         window, close_ps, take_ps));
    if (at_rise && data != window)
      fail_now($sformatf("aim missed: window %0d closed before %0d ps, the clk_core edge given by its take at %0d ps",
                         window, close_ps, take_ps));
    settle_report(int'(data));
    check_read(WINDOWS_ADDRESS, window + 1, "WINDOWS after a close aimed at a read");
    $display("[%0t] window %0d closed at %0d ps as aimed, %0d clk_core edges after its last sample, WINDOWS %0d in a read accepted at %0d ps",
             $realtime, window, close_ps, (close_ps - core_rise_after(take_ps)) / core_period_ps + 1, data,
             accepted_ps);
  endtask

  // Close a window edges_after clk_core edges after the edge that accepts a
  // write that clears flags, then read the flags
  task automatic aim_clearing_write(input int window, input int edges_after, input logic [31:0] flags,
                                    input logic [31:0] expected, input string what);
    longint      take_ps;
    longint      close_ps;
    longint      accept_ps;
    longint      accepted_ps;
    logic [1:0]  response;
    logic [31:0] data;

    wait_for_record(window - 1, 1);
    wait_for_hold();
    check_read(WINDOWS_ADDRESS, window, "WINDOWS before an aimed close");
    release_for_close(edges_after != 1, take_ps, close_ps);
    accept_ps = close_ps - edges_after * core_period_ps;
    aimed_access(1'b1, EVENTS_ADDRESS, flags, accept_ps - write_lag * axi_period_ps, accepted_ps, response, data);
    check_aim(window, take_ps, accept_ps, accepted_ps);
    if (response !== OKAY)
      fail_now($sformatf("%s: clearing write answered %s", what, response_name(response)));

    // Clear REPORT_WINDOW in the model at the middle edge, after a close at
    // the accepting edge and before a later one
    if (flags[2]) begin
      settle_report(epoch_first_count[epoch_count - 1] + window + (edges_after == 0 ? 1 : 0));
      report_set = 1'b0;
    end
    check_read(WINDOWS_ADDRESS, window + 1, "WINDOWS after an aimed close");
    settle_report(epoch_first_count[epoch_count - 1] + window + 1);
    check_events(expected, what);
    $display("[%0t] window %0d closed at %0d ps, clearing write accepted at %0d ps: EVENTS 0x%08h",
             $realtime, window, close_ps, accepted_ps, expected | report_flag());
  endtask

  // Close an invalid window at the middle edge or at the edge that ends the
  // cycle in which axi_arready of a read of EVENTS is high
  task automatic aim_read(input int window, input int edges_after, input logic [31:0] expected,
                          input logic [31:0] expected_next, input string what);
    longint      take_ps;
    longint      close_ps;
    longint      accept_ps;
    longint      accepted_ps;
    logic [1:0]  response;
    logic [31:0] data;

    wait_for_record(window - 1, 1);
    wait_for_hold();
    check_read(WINDOWS_ADDRESS, window, "WINDOWS before an aimed close");
    release_for_close(edges_after != 1, take_ps, close_ps);
    accept_ps = close_ps - edges_after * core_period_ps;
    aimed_access(1'b0, EVENTS_ADDRESS, 32'h0, accept_ps - read_lag * axi_period_ps, accepted_ps, response, data);
    check_aim(window, take_ps, accept_ps, accepted_ps);
    settle_report(epoch_first_count[epoch_count - 1] + window + (edges_after == 1 ? 1 : 0));
    if (response !== OKAY || data !== (expected | report_flag()))
      fail_now($sformatf("%s: read answered %s with 0x%08h, expected 0x%08h",
                         what, response_name(response), data, expected | report_flag()));
    check_read(WINDOWS_ADDRESS, window + 1, "WINDOWS after an aimed close");
    settle_report(epoch_first_count[epoch_count - 1] + window + 1);
    check_events(expected_next, {what, ", next read"});
    $display("[%0t] window %0d closed at %0d ps, read accepted at %0d ps: EVENTS 0x%08h, then 0x%08h",
             $realtime, window, close_ps, accepted_ps, expected, expected_next);
  endtask

  // Switch to 60 Hz and back two instants later, both within one hop, and
  // mark the windows that hold that hop as not clean
  task automatic change_system_in_hop(input int instant);
    int hop;

    arm_hold(instant, 0);
    wait_for_hold();
    write_register(CONTROL_ADDRESS, control_value(applied_control | 4'b0010), OKAY, "CONTROL with SYSTEM_60HZ");
    repeat (100) @(posedge clk_acq);
    arm_hold(instant + 2, 0);
    wait_for_hold();
    write_register(CONTROL_ADDRESS, control_value(applied_control), OKAY, "CONTROL back to 50 Hz");
    repeat (100) @(posedge clk_acq);
    release_hold();

    hop = instant / HOP_INSTANTS;
    for (int window = hop - HOPS_PER_WINDOW + 1; window <= hop; window++)
      if (window >= 0 && window < MAX_WINDOWS)
        window_dirty[epoch_count - 1][window] = 1'b1;
    epoch_dirty[epoch_count - 1] = 1'b1;
    $display("[%0t] SYSTEM_60HZ set at instant %0d and cleared at instant %0d", $realtime, instant, instant + 2);
  endtask

  // Disturbances that stop the block on purpose
  function automatic void start_disturbance();
    disturbance_start = $realtime;
    quiet_since = 1.0e30;
  endfunction

  function automatic void end_disturbance();
    quiet_since = $realtime;
  endfunction

  function automatic void open_epoch(input int first_window, input int first_count);
    if (epoch_count >= MAX_EPOCHS)
      fail_now("too many epochs for the bench");
    epoch_first_window[epoch_count] = first_window;
    epoch_first_count[epoch_count] = first_count;
    epoch_count++;
  endfunction

  // Waits
  task automatic wait_for_idle_input(input int cycles);
    int waited;

    waited = 0;
    while (pause_ready_run < cycles) begin
      @(posedge clk_acq);
      waited++;
      if (waited > 400000)
        fail_now($sformatf("smp_ready did not stay high for %0d cycles during a pause", cycles));
    end
  endtask

  task automatic serve_pause();
    $display("[%0t] pause at instant %0d for control word %h", $realtime, stream_instant, pending_control);
    wait_for_idle_input(600);
    write_register(CONTROL_ADDRESS, control_value(pending_control), OKAY, "CONTROL during a pause");
    repeat (100) @(posedge clk_acq);
    applied_control = pending_control;
    pause_request = 1'b0;
  endtask

  task automatic wait_for_windows(input int count);
    int received;

    while (epoch_windows[epoch_count - 1] < count) begin
      received = rx_window;
      wait (rx_window != received || pause_request);
      if (pause_request)
        serve_pause();
    end
  endtask

  task automatic wait_for_record(input int window, input int index);
    while (rx_window - epoch_first_window[epoch_count - 1] < window
           || (rx_window - epoch_first_window[epoch_count - 1] == window && rx_index < index))
      @(posedge clk_core);
  endtask

  task automatic wait_for_stream_window(input int window);
    while (next_stream_window <= window)
      @(posedge clk_acq);
  endtask

  task automatic wait_for_samples(input longint count);
    longint target;

    target = samples_accepted + count;
    while (samples_accepted < target)
      @(posedge clk_acq);
  endtask

  task automatic wait_for_full_fifo(input int cycles);
    int waited;

    waited = 0;
    while (ready_low_run < cycles) begin
      @(posedge clk_acq);
      waited++;
      if (waited > 100000)
        fail_now($sformatf("smp_ready never stayed low for %0d cycles", cycles));
    end
  endtask

  // Start of every run
  task automatic release_resets();
    repeat (6) @(posedge clk_acq);
    #2.0;
    rst_acq_n = 1'b1;
    repeat (6) @(posedge clk_core);
    #2.0;
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_axi);
    #2.0;
    rst_axi_n = 1'b1;
  endtask

  task automatic set_up_block();
    // Check reset values
    wait_status(0, 1'b1, 50, "ACQ_READY after reset");
    wait_status(1, 1'b1, 50, "CORE_READY after reset");
    check_read(ID_ADDRESS, ID_VALUE, "ID");
    // Leave the workload's register traffic as it was, since sign-off measures its power
    if (test_name != "workload")
      check_revision("REVISION after reset");
    check_read(CONTROL_ADDRESS, 32'h0, "CONTROL after reset");
    check_read(TABLES_ADDRESS, 32'h0, "TABLES after reset");
    check_read(WINDOWS_ADDRESS, 32'h0, "WINDOWS after reset");

    // Start the stream as soon as the table that it needs first is written,
    // so that the other table is written while the first window fills. Bypass
    // needs no coefficients and the first transform waits for TWIDDLES_VALID.
    applied_control = segment_control(0);
    if (!overlap_tables) begin
      write_twiddle_table();
      write_coefficient_table();
      write_register(TABLES_ADDRESS, 32'h3, OKAY, "TABLES");
      start_engines();
    end else if (applied_control[0]) begin
      start_engines();
      stream_on = 1'b1;
      write_twiddle_table();
      write_register(TABLES_ADDRESS, 32'h2, OKAY, "TABLES");
      write_coefficient_table();
      write_register(TABLES_ADDRESS, 32'h3, OKAY, "TABLES");
    end else begin
      write_coefficient_table();
      write_register(TABLES_ADDRESS, 32'h1, OKAY, "TABLES");
      start_engines();
      if (test_name == "system60")
        check_tables_in_round();
      stream_on = 1'b1;
      write_twiddle_table();
      write_register(TABLES_ADDRESS, 32'h3, OKAY, "TABLES");
    end
    $display("[%0t] tables written, CONTROL 0x%08h", $realtime, control_value(applied_control));
  endtask

  task automatic write_twiddle_table();
    for (int entry = 0; entry < 193; entry++)
      write_register(twiddle_address(entry), twiddle_table[entry], OKAY, "twiddle table");
    check_read(twiddle_address(0), twiddle_table[0], "twiddle read-back");
    check_read(twiddle_address(192), twiddle_table[192], "twiddle read-back");
  endtask

  task automatic write_coefficient_table();
    for (int entry = 0; entry < 512; entry++)
      write_register(coefficient_address(entry), coefficient_table[entry], OKAY, "coefficient table");
    check_read(coefficient_address(0), coefficient_word(0), "coefficient read-back");
    check_read(coefficient_address(511), coefficient_word(511), "coefficient read-back");
  endtask

  task automatic start_engines();
    logic [31:0] data;

    write_register(CONTROL_ADDRESS, control_value(applied_control), OKAY, "CONTROL");
    read_register(CONTROL_ADDRESS, data, OKAY, "CONTROL");
    if (data !== control_value(applied_control))
      fail_now($sformatf("CONTROL reads 0x%08h after writing 0x%08h", data, control_value(applied_control)));
  endtask

  // Resets in mid-traffic
  task automatic pulse_acq_reset(input int first_junk_channel, input logic write_in_flight);
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] data;
    logic [31:0] old_word;
    logic [31:0] new_word;
    int          entry;

    start_disturbance();
    entry = 100 + first_junk_channel;
    old_word = coefficient_word(entry);
    new_word = old_word ^ 32'h0000_5A5A;

    // Assert the reset, with a coefficient write on its way if asked
    if (write_in_flight) begin
      fork
        axi_access(1'b1, coefficient_address(entry), new_word, 4'hF, 1'b0, '0, 0, 0, 0,
                   write_response, read_response, data);
        begin
          repeat (2) @(posedge clk_axi);
          @(posedge clk_acq);
          #3.0;
          rst_acq_n = 1'b0;
          rewind_stream(first_junk_channel);
        end
      join
      $display("[%0t] coefficient write across rst_acq_n answered %s", $realtime, response_name(write_response));
    end else begin
      @(posedge clk_acq);
      #3.0;
      rst_acq_n = 1'b0;
      rewind_stream(first_junk_channel);
    end
    $display("[%0t] rst_acq_n low, restart with junk from channel %0d", $realtime, first_junk_channel);

    // Access the table during the reset
    repeat (3) @(posedge clk_axi);
    check_error_read(coefficient_address(7), 1'b0, "coefficient read during rst_acq_n");
    repeat (12) @(posedge clk_acq);

    // Release the reset and access the table in the first cycle after
    @(posedge clk_acq);
    #3.0;
    rst_acq_n = 1'b1;
    stream_hold = 1'b0;
    check_error_read(coefficient_address(8), 1'b0, "coefficient read in the first cycle after rst_acq_n");
    repeat (12) @(posedge clk_axi);
    check_read(coefficient_address(9), coefficient_word(9), "coefficient read after rst_acq_n");
    check_revision("REVISION after rst_acq_n");

    // Check that the word was written whole or not at all
    if (write_in_flight) begin
      read_register(coefficient_address(entry), data, OKAY, "coefficient written across rst_acq_n");
      if (data !== new_word && (write_response === OKAY || data !== old_word))
        fail_now($sformatf("coefficient %0d reads 0x%08h after a write of 0x%08h answered %s (old 0x%08h)",
                           entry, data, new_word, response_name(write_response), old_word));
      write_register(coefficient_address(entry), old_word, OKAY, "coefficient restore");
    end

    // Count the windows of the old stream once the FIFO has passed new samples,
    // because the ring writer can close one more with a sample it already held.
    wait_for_samples(64);
    repeat (8) @(posedge clk_core);
    read_register(WINDOWS_ADDRESS, data, OKAY, "WINDOWS after rst_acq_n");
    $display("[%0t] %0d windows closed before rst_acq_n", $realtime, data);
    open_epoch(epoch_first_window[epoch_count - 1] + int'(data) - epoch_first_count[epoch_count - 1], int'(data));
    end_disturbance();
  endtask

  // Switch test_mode while clk_axi and scan_clk are low, because the clk_axi
  // multiplexer is a plain one and would pass a glitch
  task automatic set_test_mode(input logic level);
    @(negedge clk_axi);
    #2.0;
    test_mode = level;
  endtask

  task automatic pulse_scan_clock(input int pulses);
    for (int pulse = 0; pulse < pulses; pulse++) begin
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b0;
    end
  endtask

  // Hold a record at the port, raise test_mode with scan_en low and check
  // that clk_core and clk_acq stand still while scan_clk runs: the held
  // record stays although rec_ready rises, and wave_out stays. Then assert
  // rst_core_n, which must act at once through the test-mode bypass.
  task automatic assert_core_reset_in_test_mode();
    logic [159:0] wave_held;
    int           waited;

    rec_ready_low = 1'b1;
    waited = 0;
    while (!record_held) begin
      @(posedge clk_core);
      #1.0;
      waited++;
      if (waited > 20000)
        fail_now("no record came to hold before test mode");
    end
    stream_hold = 1'b1;
    repeat (2) @(posedge clk_acq);

    set_test_mode(1'b1);
    repeat (12) @(posedge clk_core);
    #1.0;
    $display("[%0t] test_mode high with a record held, scan_en low", $realtime);
    core_held = 1'b1;
    wave_held = wave_out;
    rec_ready_low = 1'b0;
    rec_ready_high = 1'b1;
    for (int pulse = 0; pulse < 16; pulse++) begin
      pulse_scan_clock(1);
      if (wave_out !== wave_held)
        fail_now($sformatf("wave_out moved after %0d scan_clk pulses with scan_en low", pulse + 1));
    end
    rec_ready_high = 1'b0;
    rec_ready_low = 1'b1;
    repeat (2) @(posedge clk_core);
    #1.0;
    core_held = 1'b0;

    @(posedge clk_core);
    #2.0;
    rst_core_n = 1'b0;
    #1.0;
    if (rec_valid !== 1'b0)
      fail_now("rec_valid stayed high after rst_core_n fell in test mode");
  endtask

  // Assert rst_core_n half a clk_core cycle after the edge at which the core
  // side raises the acknowledge of a twiddle write, while the clk_axi side
  // still waits for it. The slave raises its request one clk_axi edge after
  // the edge at which the write is seen taken, and the core side answers
  // four clk_core edges later.
  task automatic assert_core_reset_at_acknowledge();
    int waited;

    waited = 0;
    do begin
      @(posedge clk_axi);
      waited++;
      if (waited > 100)
        fail_now("the twiddle write was not taken");
    end while (!(axi_awvalid && axi_awready === 1'b1));
    core_fall_ps = clock_ps + 3 * axi_period_ps + core_period_ps / 2;
    #(3.0 * real'(axi_period_ps) / 1000.0 + core_period_ns / 2.0);
    rst_core_n = 1'b0;
  endtask

  // Watch smp_ready after a fall of rst_core_n at fall_ps
  function automatic void watch_core_fall(input int reset_case, input longint fall_ps);
    watch_case = reset_case;
    watch_core_edges = 0;
    watch_core_rise_edges = 0;
    watch_first_edge = acq_rise_after(fall_ps) - fall_ps < CLOSE_MARGIN_PS ? 3 : 2;
    watch_core_reset = 1'b1;
  endfunction

  task automatic pulse_core_reset(input int first_junk_channel, input logic twiddles_cleared,
                                  input int fall = CORE_FALL_AT_EDGE);
    logic [31:0] data;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic        write_in_flight;
    int          entry;
    logic [31:0] old_word;
    logic [31:0] new_word;
    longint      edge_ps;
    int          waited;

    start_disturbance();
    write_in_flight = fall == CORE_FALL_WRITE_WAITING || fall == CORE_FALL_AT_ACKNOWLEDGE;
    entry = fall == CORE_FALL_AT_ACKNOWLEDGE ? 241 : 240;
    old_word = fall == CORE_FALL_AT_ACKNOWLEDGE ? 32'h0241_0241 : 32'h0240_0240;
    new_word = fall == CORE_FALL_AT_ACKNOWLEDGE ? 32'hA5A5_5A5A : 32'h5A5A_A5A5;

    // Assert the reset and drop the partial window, with a twiddle write
    // waiting for the core or in test mode if asked
    if (fall == CORE_FALL_IN_TEST_MODE) begin
      assert_core_reset_in_test_mode();
    end else if (write_in_flight) begin
      write_register(twiddle_address(entry), old_word, OKAY, "twiddle entry before rst_core_n");
      fork
        axi_access(1'b1, twiddle_address(entry), new_word, 4'hF, 1'b0, '0, 0, 0, 0,
                   write_response, read_response, data);
        begin
          if (fall == CORE_FALL_AT_ACKNOWLEDGE) begin
            assert_core_reset_at_acknowledge();
            watch_core_fall(CORE_FALL_CASE, core_fall_ps);
          end else begin
            @(posedge clk_axi);
            @(posedge clk_core);
            #2.0;
            rst_core_n = 1'b0;
          end
        end
      join
      $display("[%0t] twiddle write across rst_core_n answered %s", $realtime, response_name(write_response));
    end else if (fall == CORE_FALL_BETWEEN_ACQ) begin
      // Fall half a clk_acq cycle after an edge, in a cycle with a sample offered and smp_ready high
      waited = 0;
      do begin
        @(posedge clk_acq);
        edge_ps = clock_ps;
        #(real'(acq_period_ps / 2) / 1000.0);
        waited++;
        if (waited > 5000)
          fail_now("no clk_acq cycle with a sample offered and smp_ready high");
      end while (!(smp_valid === 1'b1 && smp_ready === 1'b1));
      rst_core_n = 1'b0;
      watch_core_fall(CORE_FALL_CASE, edge_ps + acq_period_ps / 2);
    end else begin
      @(posedge clk_core);
      #2.0;
      rst_core_n = 1'b0;
    end
    if (rx_index > 0)
      $display("[%0t] rst_core_n low, %0d records of window %0d are lost", $realtime, rx_index, rx_window);
    else
      $display("[%0t] rst_core_n low", $realtime);
    rx_index = 0;
    record_held = 1'b0;
    open_epoch(rx_window, 0);
    invalid_seen = 1'b0;
    unlocked_seen = 1'b0;
    lock_unknown = 1'b0;
    forget_report();
    @(posedge clk_acq);
    #3.0;
    rewind_stream(first_junk_channel);

    // Leave test mode with the reset still asserted, so that the reset
    // synchronizer holds the domain until rst_core_n rises
    if (fall == CORE_FALL_IN_TEST_MODE) begin
      repeat (4) @(posedge clk_core);
      set_test_mode(1'b0);
      rec_ready_low = 1'b0;
      if (rec_valid !== 1'b0)
        fail_now("rec_valid rose when test_mode fell with rst_core_n low");
    end

    // Access the table during the reset
    repeat (3) @(posedge clk_axi);
    check_error_read(twiddle_address(11), 1'b0, "twiddle read during rst_core_n");
    repeat (16) @(posedge clk_core);

    // Release the reset and access the table in the first cycle after
    @(posedge clk_core);
    #2.0;
    rst_core_n = 1'b1;
    stream_hold = 1'b0;
    check_error_read(twiddle_address(12), 1'b0, "twiddle read in the first cycle after rst_core_n");
    repeat (10) @(posedge clk_axi);
    if (twiddles_cleared) begin
      check_read(twiddle_address(13), twiddle_table[13], "twiddle read after rst_core_n");

      // Check that a write answered with SLVERR left the entry alone. Once the
      // core side has raised its acknowledge, SLVERR may also come with the
      // entry written before the reset.
      if (write_in_flight) begin
        read_register(twiddle_address(entry), data, OKAY, "twiddle entry written across rst_core_n");
        if (write_response === SLVERR ? data !== old_word && (fall == CORE_FALL_WRITE_WAITING || data !== new_word)
                                      : data !== new_word)
          fail_now($sformatf("twiddle entry %0d reads 0x%08h after a write answered %s",
                             entry, data, response_name(write_response)));
      end
      write_register(twiddle_address(250), 32'h1234_8765, OKAY, "unused twiddle entry");
      check_read(twiddle_address(250), 32'h1234_8765, "unused twiddle entry");
      write_register(TABLES_ADDRESS, 32'h3, OKAY, "TABLES after rst_core_n");
    end else begin
      check_error_read(twiddle_address(13), 1'b1, "twiddle read with TWIDDLES_VALID set");
    end
    check_read(WINDOWS_ADDRESS, 32'h0, "WINDOWS after rst_core_n");
    check_revision("REVISION after rst_core_n");

    end_disturbance();
  endtask

  // Pulse rst_core_n for 0.1 ns, 0.2 ns after a clk_acq edge that a clk_core
  // edge follows within 0.4 to 1.2 ns. At the fast grade the core side then
  // leaves reset before the next clk_acq edge, so only a path that reaches
  // clk_acq at once can catch the pulse, drop smp_ready and clear the FIFO.
  task automatic pulse_core_reset_short(input int first_junk_channel, input int trial);
    longint earliest;
    longint latest;
    longint lead;
    longint edge_ps;
    int     waited;

    earliest = 400 + trial * 800 / SHORT_PULSE_TRIALS;
    latest = earliest + 800 / SHORT_PULSE_TRIALS;

    // Find the phase with the stream at full rate
    wait_for_samples(64);
    waited = 0;
    do begin
      @(posedge clk_acq);
      lead = core_rise_after(clock_ps) - clock_ps;
      waited++;
      if (waited > 5000)
        fail_now($sformatf("no clk_acq edge with a clk_core edge %0d to %0d ps after it", earliest, latest));
    end while (!(lead >= earliest && lead < latest && smp_valid && ready_low_run == 0));
    edge_ps = clock_ps;

    // Pulse the reset and drop the partial window
    start_disturbance();
    #0.2;
    rst_core_n = 1'b0;
    watch_core_fall(SHORT_PULSE_CASE, edge_ps + 200);
    #0.1;
    rst_core_n = 1'b1;
    $display("[%0t] rst_core_n pulsed for 0.1 ns, %0d ps before a clk_core edge, %0d records of window %0d lost",
             $realtime, lead - 300, rx_index, rx_window);
    rx_index = 0;
    record_held = 1'b0;
    open_epoch(rx_window, 0);
    invalid_seen = 1'b0;
    unlocked_seen = 1'b0;
    lock_unknown = 1'b0;
    forget_report();

    // Count a sample taken at the first clk_acq edge, which is legal, then
    // rewind and release the stream after the second edge and wait for smp_ready
    @(posedge clk_acq);
    #3.0;
    rewind_stream(first_junk_channel);
    @(posedge clk_acq);
    #3.0;
    stream_hold = 1'b0;
    waited = 0;
    while (smp_ready !== 1'b1 && waited <= READY_RISE_LIMIT) begin
      @(posedge clk_acq);
      waited++;
    end
    if (smp_ready !== 1'b1)
      fail_case(SHORT_PULSE_CASE, $sformatf("smp_ready did not rise within %0d clk_acq cycles", READY_RISE_LIMIT));
    end_disturbance();
  endtask

  // Loop and ring checks with samples outside the case
  task automatic drive_extra(input int kind, input int first, input int last);
    int waited;

    extra_kind = kind;
    extra_next = first;
    extra_end = last;
    extra_on = 1'b1;
    waited = 0;
    while (extra_next < extra_end) begin
      @(posedge clk_acq);
      waited++;
      if (waited > 4 * (last - first) + 10000)
        fail_now($sformatf("only %0d of %0d samples outside the case were taken", extra_next - first, last - first));
    end
    @(posedge clk_acq);
    extra_on = 1'b0;
  endtask

  function automatic logic [23:0] loop_step(input int count);
    return 24'((longint'(count) * 2048) / 3);
  endfunction

  task automatic check_loop(input logic locked, input int period, input logic [23:0] step, input string what);
    logic [31:0] status;
    logic [31:0] period_read;
    logic [31:0] step_read;

    repeat (100) @(posedge clk_acq);
    read_register(STATUS_ADDRESS, status, OKAY, what);
    read_register(FLL_PERIOD_ADDRESS, period_read, OKAY, what);
    read_register(FLL_STEP_ADDRESS, step_read, OKAY, what);
    $display("[%0t] %s: LOCKED %0d, FLL_PERIOD %0d, FLL_STEP 0x%08h", $realtime, what, status[2], period_read, step_read);
    if (status[2] !== locked || (period >= 0 && period_read !== 32'(period)) || step_read !== {8'h0, step})
      fail_now($sformatf("%s: expected LOCKED %0d, FLL_PERIOD %0d, FLL_STEP 0x%08h", what, locked, period, {8'h0, step}));
  endtask

  // Lock the loop on the watched channel alone and restart it with
  // SYSTEM_60HZ, offer instants without channel 5, which must close no window,
  // and reset clk_axi while clk_acq is in reset with the loop locked, which
  // must clear the snapshot registers
  task automatic check_loop_and_hops();
    logic [31:0] status;

    check_loop(1'b0, 0, NOMINAL_STEP, "loop after reset");
    plan_loop_crossings();
    drive_extra(EXTRA_LOOP, 0, loop_crossing[10] + 1);
    check_loop(1'b0, FIRST_COUNT, loop_step(FIRST_COUNT), "loop after one count");
    drive_extra(EXTRA_LOOP, loop_crossing[10] + 1, loop_crossing[20] + 1);
    check_loop(1'b1, SECOND_COUNT, loop_step(SECOND_COUNT), "loop after two steady counts");

    // Restart the loop and count twelve crossings
    write_register(CONTROL_ADDRESS, control_value(applied_control | 4'b0010), OKAY, "CONTROL with SYSTEM_60HZ");
    check_loop(1'b0, SECOND_COUNT, NOMINAL_STEP, "loop after SYSTEM_60HZ was set");
    drive_extra(EXTRA_LOOP, loop_crossing[20] + 1, loop_crossing[33] + 1);
    check_loop(1'b0, SHORT_COUNT, NOMINAL_STEP, "loop after a short count of twelve crossings");
    write_register(CONTROL_ADDRESS, control_value(applied_control), OKAY, "CONTROL without SYSTEM_60HZ");
    check_loop(1'b0, SHORT_COUNT, NOMINAL_STEP, "loop after SYSTEM_60HZ was cleared");
    drive_extra(EXTRA_LOOP, loop_crossing[33] + 1, loop_crossing[54] + 1);
    check_loop(1'b1, FOURTH_COUNT, loop_step(FOURTH_COUNT), "loop after two counts at the top of the range");

    // Skip channel 5, with samples that cross no zero
    drive_extra(EXTRA_SKIP, 0, 7 * SKIP_INSTANTS);
    repeat (100) @(posedge clk_acq);
    check_read(WINDOWS_ADDRESS, 32'h0, "WINDOWS after instants without channel 5");
    $display("[%0t] %0d instants without channel 5 closed no window", $realtime, SKIP_INSTANTS);
    check_loop(1'b1, FOURTH_COUNT, loop_step(FOURTH_COUNT), "loop after instants without channel 5");

    // Reset clk_axi within rst_acq_n
    @(posedge clk_acq);
    #3.0;
    rst_acq_n = 1'b0;
    repeat (4) @(posedge clk_axi);
    #2.0;
    rst_axi_n = 1'b0;
    repeat (6) @(posedge clk_axi);
    #3.0;
    rst_axi_n = 1'b1;
    repeat (20) @(posedge clk_axi);
    read_register(STATUS_ADDRESS, status, OKAY, "STATUS after rst_axi_n within rst_acq_n");
    if (status[2] !== 1'b0)
      fail_now($sformatf("STATUS is 0x%08h after rst_axi_n within rst_acq_n, LOCKED should be clear", status));
    check_read(FLL_STEP_ADDRESS, 32'h0, "FLL_STEP after rst_axi_n within rst_acq_n");
    check_read(FLL_PERIOD_ADDRESS, 32'h0, "FLL_PERIOD after rst_axi_n within rst_acq_n");
    $display("[%0t] rst_axi_n within rst_acq_n cleared LOCKED, FLL_STEP and FLL_PERIOD", $realtime);

    // Release rst_acq_n and write the registers again
    @(posedge clk_acq);
    #3.0;
    rst_acq_n = 1'b1;
    wait_status(0, 1'b1, 50, "ACQ_READY after rst_acq_n");
    check_loop(1'b0, -1, NOMINAL_STEP, "loop after rst_acq_n");
    start_engines();
    write_register(TABLES_ADDRESS, 32'h3, OKAY, "TABLES after rst_axi_n");
  endtask

  // Wait until an interpolator round has held smp_ready low for some cycles
  // with a sample offered, since a round takes no sample for 128 cycles
  task automatic wait_for_round(input int cycles, input string what);
    int waited;

    waited = 0;
    while (ready_low_run > 0) begin
      @(posedge clk_acq);
      waited++;
      if (waited > 20000)
        fail_now($sformatf("%s: smp_ready stayed low", what));
    end
    while (ready_low_run < cycles) begin
      @(posedge clk_acq);
      waited++;
      if (waited > 20000)
        fail_now($sformatf("%s: no interpolator round started", what));
    end
  endtask

  // Access both tables while an interpolator round runs on samples outside
  // the case, then reset clk_acq in the middle of a round. A coefficient
  // access waits for the round and starts in the cycle after its last tap.
  task automatic check_tables_in_round();
    logic [31:0] new_word;

    extra_kind = EXTRA_ROUNDS;
    extra_next = 0;
    extra_end = 1 << 30;
    extra_on = 1'b1;

    // Read a coefficient during a round
    wait_for_round(ROUND_CYCLES, "coefficient read in a round");
    write_register(TABLES_ADDRESS, 32'h0, OKAY, "TABLES cleared in a round");
    check_read(coefficient_address(300), coefficient_word(300), "coefficient read in a round");
    write_register(TABLES_ADDRESS, 32'h1, OKAY, "TABLES after a coefficient read in a round");

    // Write one during the next round
    new_word = coefficient_word(301) ^ 32'h0000_3C3C;
    wait_for_round(ROUND_CYCLES, "coefficient write in a round");
    write_register(TABLES_ADDRESS, 32'h0, OKAY, "TABLES cleared in a round");
    write_register(coefficient_address(301), new_word, OKAY, "coefficient write in a round");
    check_read(coefficient_address(301), new_word, "coefficient written in a round");
    check_read(coefficient_address(300), coefficient_word(300), "coefficient next to one written in a round");
    for (int entry = 0; entry < 16; entry++)
      check_read(coefficient_address(entry), coefficient_word(entry), "coefficient of phase 0 after a write in a round");
    write_register(coefficient_address(301), coefficient_table[301], OKAY, "coefficient restore");
    write_register(TABLES_ADDRESS, 32'h1, OKAY, "TABLES after a coefficient write in a round");

    // Access the twiddle table during a round
    wait_for_round(ROUND_CYCLES, "twiddle access in a round");
    write_register(twiddle_address(201), 32'h2010_0201, OKAY, "twiddle write in a round");
    check_read(twiddle_address(201), 32'h2010_0201, "twiddle written in a round");
    $display("[%0t] coefficient read and write and twiddle access during interpolator rounds", $realtime);

    // Reset clk_acq in the middle of a round
    wait_for_round(RESET_CYCLES, "rst_acq_n in a round");
    start_disturbance();
    stream_hold = 1'b1;
    @(posedge clk_acq);
    #3.0;
    rst_acq_n = 1'b0;
    extra_on = 1'b0;
    $display("[%0t] rst_acq_n low in the middle of a round", $realtime);
    repeat (12) @(posedge clk_acq);
    #3.0;
    rst_acq_n = 1'b1;
    stream_hold = 1'b0;
    wait_status(0, 1'b1, 50, "ACQ_READY after rst_acq_n in a round");
    check_revision("REVISION after rst_acq_n");
    check_read(TABLES_ADDRESS, 32'h1, "TABLES after rst_acq_n");
    check_loop(1'b0, -1, NOMINAL_STEP, "loop after rst_acq_n in a round");
    end_disturbance();
  endtask

  // Hold the records at the first one, which must leave the input running up
  // to the sample that completes window 2, then close window 3 with no window
  // left in the FFT
  task automatic run_backpressure();
    int waited;

    stop_instant = int'(window_list[4]);
    stop_channel = 7;
    stop_armed = 1'b1;
    rec_ready_low = 1'b1;
    start_disturbance();
    stream_on = 1'b1;
    wait (record_held);
    waited = 0;
    while (ready_low_run < STALL_CYCLES && !(stream_instant == stop_instant && stream_channel == stop_channel)) begin
      @(posedge clk_acq);
      waited++;
      if (waited > 200000)
        fail_now("smp_ready did not stay low while the records were held");
    end
    if (stream_instant < int'(window_list[3]) || (stream_instant == int'(window_list[3]) && stream_channel < 7))
      fail_now($sformatf("with the first record of window 0 held, the input stopped at instant %0d channel %0d, before the sample that completes window 2 (instant %0d channel 7)",
                         stream_instant, stream_channel, window_list[3]));
    $display("[%0t] first record held, input stopped at instant %0d channel %0d", $realtime, stream_instant, stream_channel);
    rec_ready_low = 1'b0;
    end_disturbance();

    wait (rx_window >= 3);
    stop_armed = 1'b0;
    $display("[%0t] sample that completes window 3 offered after the rec_last of window 2", $realtime);
    wait_for_windows(windows_to_check);

    // Restart behind a closed window at window_end 2 and 1
    // Leave the latency unmeasured from here on, because each restart queues
    // the first windows of the new stream behind the stalled ones.
    start_disturbance();
    restart_behind_close(6, 30, 3);
    restart_behind_close(5, 1, 5);
  endtask

  // Restart the stream with the sample that completes a window held
  // Holding the first record of window - 2 leaves window - 1 waiting for the
  // FFT, so the ring writer holds the channel 7 sample that completes the
  // window. After the pulse of rst_acq_n the start sample of the new stream
  // waits in the FIFO right behind it, and the window must still give the
  // records of its own samples.
  task automatic restart_behind_close(input int window, input int reset_cycles, input int first_junk_channel);
    int          epoch;
    int          last_instant;
    int          window_end;
    logic [31:0] windows;

    epoch = epoch_count - 1;
    last_instant = int'(window_list[window + 1]);
    window_end = (HOPS_PER_WINDOW + window) % 16;

    // Hold the records until the input stalls
    wait_for_record(window - 2, 0);
    rec_ready_low = 1'b1;
    wait (record_held);
    wait_for_full_fifo(STALL_CYCLES);
    if (next_stream_window != window + 1 || stream_instant > last_instant + 4)
      fail_now($sformatf("with window %0d held in the FFT, the input stopped at instant %0d channel %0d, not just after the sample that completes window %0d (instant %0d channel 7)",
                         window - 2, stream_instant, stream_channel, window, last_instant));
    read_register(WINDOWS_ADDRESS, windows, OKAY, "WINDOWS with the input stalled");
    if (int'(windows) != epoch_first_count[epoch] + window)
      fail_now($sformatf("WINDOWS reads %0d with the sample that completes window %0d held, expected %0d",
                         windows, window, epoch_first_count[epoch] + window));
    $display("[%0t] sample that completes window %0d (window_end %0d) held, window %0d waiting, input stopped at instant %0d channel %0d",
             $realtime, window, window_end, window - 1, stream_instant, stream_channel);

    // Pulse rst_acq_n, offering junk from the first edge in the reset on
    @(posedge clk_acq);
    #3.0;
    rst_acq_n = 1'b0;
    rewind_stream(first_junk_channel);
    @(posedge clk_acq);
    #3.0;
    stream_hold = 1'b0;
    if (reset_cycles > 1) begin
      repeat (reset_cycles - 1) @(posedge clk_acq);
      #3.0;
    end
    rst_acq_n = 1'b1;

    // Let the new stream fill the FIFO behind the held sample
    while (junk_remaining > 0 || (stream_instant == 0 && stream_channel == 0))
      @(posedge clk_acq);
    wait_for_full_fifo(200);
    $display("[%0t] rst_acq_n low for %0d cycles, new stream stopped at instant %0d channel %0d",
             $realtime, reset_cycles, stream_instant, stream_channel);

    // Release the records and count the windows of the old stream
    rec_ready_low = 1'b0;
    rec_ready_high = 1'b1;
    wait_for_samples(64);
    repeat (8) @(posedge clk_core);
    read_register(WINDOWS_ADDRESS, windows, OKAY, "WINDOWS after the restart");
    if (int'(windows) != epoch_first_count[epoch] + window + 1)
      fail_now($sformatf("WINDOWS reads %0d after the restart behind window %0d, expected %0d",
                         windows, window, epoch_first_count[epoch] + window + 1));
    open_epoch(epoch_first_window[epoch] + window + 1, int'(windows));
    while (rx_window < epoch_first_window[epoch_count - 1])
      @(posedge clk_core);
    rec_ready_high = 1'b0;
  endtask

  // Runs
  task automatic run_stream();
    stream_on = 1'b1;
    wait_for_windows(windows_to_check);
  endtask

  function automatic int first_report_window();
    for (int window = 0; window < window_total; window++)
      if (window_reported(epoch_count - 1, window))
        return window;
    fail_now($sformatf("case %s holds no report window", case_name));
    return -1;
  endfunction

  // Swap channels 2 and 3 in one instant ahead of the stream, which must
  // leave the records of every window that holds it unchanged. Meanwhile
  // follow REPORT_WINDOW up to the first report window.
  task automatic run_bypass();
    int window;
    int report;

    report = first_report_window();
    fork
      watch_report_flag(report + 1, "bypass windows");
      begin
        run_stream();
        swap_instant = stream_instant + 2;
        window = 0;
        while (window < window_total && int'(window_list[window + 1]) < swap_instant)
          window++;
        if (window == window_total)
          fail_now($sformatf("no window of the case holds instant %0d", swap_instant));
        $display("[%0t] channels 2 and 3 swapped at instant %0d, compared up to window %0d",
                 $realtime, swap_instant, window);
        wait_for_windows(window + 1);
      end
    join
    check_events(32'h0, "EVENTS after the bypass windows");
  endtask

  task automatic run_reset_acq();
    check_loop_and_hops();

    // Let the stream run without the coefficient table
    write_register(TABLES_ADDRESS, 32'h2, OKAY, "TABLES");
    stream_on = 1'b1;
    check_read(coefficient_address(10), coefficient_word(10), "coefficient read in bypass");

    // Reset with the FIFO flowing
    while (stream_instant < 600)
      @(posedge clk_acq);
    pulse_acq_reset(3, 1'b0);

    // Reset with the FIFO part full, the third window's last sample held in it
    wait_for_stream_window(2);
    wait_for_samples(8);
    pulse_acq_reset(6, 1'b1);

    // Reset with the FIFO full
    wait_for_stream_window(2);
    wait_for_full_fifo(60);
    pulse_acq_reset(1, 1'b0);

    wait_for_windows(windows_to_check);
  endtask

  task automatic run_reset_core();
    logic [31:0] status;

    stream_on = 1'b1;

    // Reset while a window is being sent, asserted in test mode
    wait_for_record(0, 500);
    pulse_core_reset(5, 1'b0, CORE_FALL_IN_TEST_MODE);

    // Reset during a transform, with the twiddle table released
    wait_for_record(1, 0);
    wait_status(3, 1'b1, 500, "FFT_BUSY before rst_core_n");
    write_register(TABLES_ADDRESS, 32'h1, OKAY, "TABLES");
    read_register(STATUS_ADDRESS, status, OKAY, "STATUS");
    if (status[3])
      check_error_read(twiddle_address(10), 1'b0, "twiddle read during a transform");
    pulse_core_reset(2, 1'b1);

    // Reset with the FIFO full
    wait_for_stream_window(1);
    wait_for_full_fifo(60);
    pulse_core_reset(7, 1'b0);

    // Reset with a twiddle write waiting for the core
    wait_for_record(0, 100);
    write_register(TABLES_ADDRESS, 32'h1, OKAY, "TABLES");
    wait_status(3, 1'b0, 2000, "FFT_BUSY after TABLES");
    pulse_core_reset(4, 1'b1, CORE_FALL_WRITE_WAITING);

    // Reset between two clk_acq edges with a sample offered in every cycle
    wait_for_samples(64);
    pulse_core_reset(6, 1'b0, CORE_FALL_BETWEEN_ACQ);

    // Reset half a clk_core cycle after the core side acknowledges a twiddle write
    write_register(TABLES_ADDRESS, 32'h1, OKAY, "TABLES");
    wait_status(3, 1'b0, 2000, "FFT_BUSY after TABLES");
    pulse_core_reset(1, 1'b1, CORE_FALL_AT_ACKNOWLEDGE);

    // Pulse the reset for 0.1 ns at six phases, and reset the core side in
    // full where a pulse was missed, so that the windows can be compared
    for (int trial = 0; trial < SHORT_PULSE_TRIALS; trial++)
      pulse_core_reset_short((3 * trial + 2) % 8, trial);
    if (case_failures[SHORT_PULSE_CASE] > 0)
      pulse_core_reset(3, 1'b0);

    wait_for_windows(windows_to_check);
  endtask

  task automatic stop_by_axi_reset(input logic write_pending);
    logic address_taken;
    logic data_taken;
    int   waited;

    // Let the acquisition side go idle, so that it never sees BYPASS fall
    stream_paused = 1'b1;
    wait_for_idle_input(100);
    start_disturbance();

    // Leave a response waiting
    leave_axi_edge();
    if (write_pending) begin
      axi_awaddr = CONTROL_ADDRESS;
      axi_wdata = control_value(applied_control);
      axi_wstrb = 4'hF;
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
      axi_bready = 1'b0;
      waited = 0;
      while (axi_awvalid || axi_wvalid || axi_bvalid !== 1'b1) begin
        @(posedge clk_axi);
        address_taken = axi_awvalid && axi_awready === 1'b1;
        data_taken = axi_wvalid && axi_wready === 1'b1;
        #1.0;
        if (address_taken)
          axi_awvalid = 1'b0;
        if (data_taken)
          axi_wvalid = 1'b0;
        waited++;
        if (waited > 200)
          fail_now("write to CONTROL got no response");
      end
    end else begin
      axi_araddr = STATUS_ADDRESS;
      axi_arvalid = 1'b1;
      axi_rready = 1'b0;
      waited = 0;
      while (axi_arvalid || axi_rvalid !== 1'b1) begin
        @(posedge clk_axi);
        address_taken = axi_arvalid && axi_arready === 1'b1;
        #1.0;
        if (address_taken)
          axi_arvalid = 1'b0;
        waited++;
        if (waited > 200)
          fail_now("read of STATUS got no response");
      end
    end

    // Reset the register clock domain with the response pending
    #2.0;
    rst_axi_n = 1'b0;
    if (write_pending)
      $display("[%0t] rst_axi_n low at instant %0d with a write response pending", $realtime, stream_instant);
    else
      $display("[%0t] rst_axi_n low at instant %0d with a read response pending", $realtime, stream_instant);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    repeat (6) @(posedge clk_axi);
    #3.0;
    rst_axi_n = 1'b1;
  endtask

  task automatic resume_after_axi_reset();
    logic [31:0] data;

    // Count the windows of the old stream and offer the case again from instant 0,
    // because the change of BYPASS restarts the windows at the next channel 0.
    read_register(WINDOWS_ADDRESS, data, OKAY, "WINDOWS after rst_axi_n");
    $display("[%0t] %0d windows closed before the restart", $realtime, data);
    open_epoch(epoch_first_window[epoch_count - 1] + int'(data) - epoch_first_count[epoch_count - 1], int'(data));
    rewind_stream(stream_channel == 0 ? 8 : stream_channel);
    stream_hold = 1'b0;
    write_register(CONTROL_ADDRESS, control_value(applied_control), OKAY, "CONTROL after rst_axi_n");
    repeat (20) @(posedge clk_acq);
    stream_paused = 1'b0;
    end_disturbance();
  endtask

  // The two-stage synchronizer holds the clk_axi domain for two more edges,
  // so an access in the first cycle after rst_axi_n is taken two edges later
  // than the same access to the idle slave
  function automatic void check_reset_lag(input int idle_edges, input string what);
    if (accept_edges != idle_edges + 2)
      fail_now($sformatf("%s was taken at clk_axi edge %0d, expected %0d (idle slave %0d, synchronizer 2)",
                         what, accept_edges, idle_edges + 2, idle_edges));
  endfunction

  // Accesses that a reset of clk_axi cuts off
  // Raise a write or a read and return once the slave has taken it, with its
  // response left waiting.
  task automatic send_access(input logic do_write, input logic [11:0] address, input logic [31:0] data);
    logic taken;
    int   waited;

    leave_axi_edge();
    axi_awaddr = address;
    axi_araddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = do_write;
    axi_wvalid = do_write;
    axi_arvalid = !do_write;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    taken = 1'b0;
    waited = 0;
    while (!taken) begin
      @(posedge clk_axi);
      taken = do_write ? axi_awready === 1'b1 && axi_wready === 1'b1 : axi_arready === 1'b1;
      waited++;
      if (waited > 200)
        fail_now($sformatf("access to 0x%03h was not taken", address));
    end
    #1.0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
  endtask

  // Hold rst_axi_n low for two clk_axi cycles from now and drop the master's signals
  task automatic pulse_axi_reset(input string what);
    rst_axi_n = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    $display("[%0t] rst_axi_n low %s", $realtime, what);
    #(2.0 * real'(axi_period_ps) / 1000.0);
    rst_axi_n = 1'b1;
  endtask

  // Reset clk_axi half a clk_core cycle after the edge at which the slave
  // raises the request of a twiddle read, one edge after the read is seen
  // taken, so that the reset falls while the core side starts the access
  task automatic reset_axi_at_twiddle_start();
    send_access(1'b0, twiddle_address(97), '0);
    @(posedge clk_axi);
    #(core_period_ns / 2.0);
    pulse_axi_reset("half a clk_core cycle after the twiddle request rose");
  endtask

  // Set TWIDDLES_VALID with a transform waiting for it, and reset clk_axi half
  // a clk_core cycle after the edge at which the write is seen taken, which
  // is the edge at which TABLES changes and the core side can accept
  task automatic reset_axi_at_transform_accept();
    send_access(1'b1, TABLES_ADDRESS, 32'h3);
    #(axi_rise_time + core_period_ns / 2.0 - $realtime);
    pulse_axi_reset("half a clk_core cycle after TWIDDLES_VALID was set with a transform waiting");
  endtask

  // Reset clk_axi while a write of coefficient A waits for the end of an
  // interpolator round, then write coefficient B or CONTROL at once. The
  // acknowledge of the lost write must not answer the new access, which may
  // wait until the acquisition side has answered the reset but must not end
  // with SLVERR.
  task automatic check_access_after_lost_write(input int trial);
    string       what;
    logic        control_write;
    int          edges;
    real         phase;
    int          word_a;
    int          word_b;
    logic [31:0] value_a;
    logic [31:0] value_b;
    logic        waiting;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] data;
    longint      start;
    longint      taken;
    int          waited;

    control_write = trial >= LOST_WRITE_TRIALS / 2;
    edges = 3 + trial % 6;
    phase = 0.18 + 0.142 * real'((trial + trial / 6) % 6);
    word_a = 400 + trial;
    word_b = 420 + trial;
    value_a = coefficient_word(word_a) ^ 32'h0000_0F0F;
    value_b = coefficient_word(word_b) ^ 32'h0000_5A5A;
    what = $sformatf("%s, trial %0d", case_names[LOST_WRITE_CASE], trial);

    // Run a round through the interpolators and clear COEFFICIENTS_VALID in it
    write_register(TABLES_ADDRESS, 32'h3, OKAY, what);
    write_register(CONTROL_ADDRESS, 32'h1, OKAY, what);
    wait_for_round(ROUND_CYCLES, what);
    write_register(TABLES_ADDRESS, 32'h2, OKAY, what);

    // Send word A, which waits for the round, and reset clk_axi
    send_access(1'b1, coefficient_address(word_a), value_a);
    repeat (edges) @(posedge clk_axi);
    #(phase * real'(axi_period_ps) / 1000.0);
    waiting = axi_bvalid !== 1'b1;
    pulse_axi_reset($sformatf("%0d.%02d clk_axi cycles after coefficient %0d was taken", edges,
                              $rtoi(phase * 100.0), word_a));

    // Write CONTROL or word B at once
    start = axi_edge_count;
    if (control_write)
      axi_access(1'b1, CONTROL_ADDRESS, 32'h3, 4'hF, 1'b0, '0, 0, 0, 0, write_response, read_response, data);
    else
      axi_access(1'b1, coefficient_address(word_b), value_b, 4'hF, 1'b0, '0, 0, 0, 0,
                 write_response, read_response, data);
    waited = int'(axi_edge_count - start);
    if (write_response !== OKAY || waited > RESET_WAIT_LIMIT)
      fail_case(LOST_WRITE_CASE, $sformatf("trial %0d: write of 0x%08h to 0x%03h answered %s after %0d clk_axi cycles",
                                           trial, control_write ? 32'h3 : value_b,
                                           control_write ? CONTROL_ADDRESS : coefficient_address(word_b),
                                           response_name(write_response), waited));

    // Expect bypass samples, or word B to read back
    if (control_write) begin
      taken = samples_accepted;
      waited = 0;
      while (samples_accepted == taken && waited < SAMPLE_WAIT_LIMIT) begin
        @(posedge clk_acq);
        waited++;
      end
      if (samples_accepted == taken)
        fail_case(LOST_WRITE_CASE, $sformatf("trial %0d: no sample taken in %0d clk_acq cycles after CONTROL = 0x3",
                                             trial, SAMPLE_WAIT_LIMIT));
    end else begin
      axi_access(1'b0, '0, '0, '0, 1'b1, coefficient_address(word_b), 0, 0, 0, write_response, read_response, data);
      if (read_response !== OKAY || data !== value_b)
        fail_case(LOST_WRITE_CASE, $sformatf("trial %0d: coefficient %0d reads 0x%08h (%s) after a write of 0x%08h",
                                             trial, word_b, data, response_name(read_response), value_b));
    end

    // Check that word A was written whole or not at all, and restore both words
    read_register(coefficient_address(word_a), data, OKAY, what);
    if (data !== value_a && data !== coefficient_word(word_a))
      fail_case(LOST_WRITE_CASE, $sformatf("trial %0d: coefficient %0d reads 0x%08h after a lost write of 0x%08h",
                                           trial, word_a, data, value_a));
    write_register(coefficient_address(word_a), coefficient_table[word_a], OKAY, what);
    write_register(coefficient_address(word_b), coefficient_table[word_b], OKAY, what);
    if (waiting)
      $display("[%0t] %s done, coefficient %0d still waiting at the reset", $realtime, what, word_a);
    else
      $display("[%0t] %s done, coefficient %0d answered before the reset", $realtime, what, word_a);
  endtask

  // Run the lost-write trials on samples outside the case, with the stream paused
  task automatic check_lost_writes();
    extra_kind = EXTRA_ROUNDS;
    extra_next = 0;
    extra_end = 1 << 30;
    extra_on = 1'b1;
    for (int trial = 0; trial < LOST_WRITE_TRIALS; trial++)
      check_access_after_lost_write(trial);

    // Withdraw the last sample once ENABLE is clear, and leave BYPASS clear for the restart
    write_register(CONTROL_ADDRESS, 32'h0, OKAY, "CONTROL after the lost writes");
    write_register(TABLES_ADDRESS, 32'h3, OKAY, "TABLES after the lost writes");
    repeat (20) @(posedge clk_acq);
    stream_hold = 1'b1;
    repeat (2) @(posedge clk_acq);
    #3.0;
    extra_on = 1'b0;
    stream_hold = 1'b0;
  endtask

  // Coefficient accesses with clk_acq in reset
  // Raise a coefficient read or write with the response ready already high
  task automatic raise_table_access(input logic do_write, input logic [11:0] address, input logic [31:0] data);
    leave_axi_edge();
    axi_awaddr = address;
    axi_araddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = do_write;
    axi_wvalid = do_write;
    axi_arvalid = !do_write;
    axi_bready = do_write;
    axi_rready = !do_write;
  endtask

  // Wait up to limit clk_axi edges for the access to be taken and answered,
  // and give the numbers of those edges, or -1 for an edge not reached
  task automatic wait_table_access(input logic do_write, input int limit, inout longint taken,
                                   inout longint answered, inout logic [1:0] response);
    logic taken_now;
    logic answered_now;
    logic [1:0] response_now;

    for (int waited = 0; waited < limit && answered < 0; waited++) begin
      @(posedge clk_axi);
      taken_now = do_write ? axi_awvalid && axi_awready === 1'b1 && axi_wready === 1'b1
                           : axi_arvalid && axi_arready === 1'b1;
      answered_now = do_write ? axi_bvalid === 1'b1 : axi_rvalid === 1'b1;
      response_now = do_write ? axi_bresp : axi_rresp;
      #1.0;
      if (taken_now) begin
        taken = axi_edge_count;
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_arvalid = 1'b0;
      end
      if (answered_now) begin
        answered = axi_edge_count;
        response = response_now;
        axi_bready = 1'b0;
        axi_rready = 1'b0;
      end
    end
  endtask

  // Reset clk_axi with rst_acq_n low in one of three orders, then read or
  // write a coefficient. The SLVERR window opens at the second clk_axi edge
  // after rst_acq_n falls, or the third where the synchronizer resolves late.
  // An access waiting at that edge is seen to end one edge later and answered
  // at the next, and an access taken inside the window is answered one edge
  // after it is taken. With F the last edge before the fall and A the edge at
  // which the access is taken, the answer is due by edge max(A + 1, F + 5).
  task automatic check_access_in_acq_reset(input int trial);
    int          kind;
    int          index;
    int          acq_delay;
    int          access_delay;
    int          axi_low;
    int          entry;
    logic        do_write;
    real         phase;
    logic [31:0] value;
    logic [31:0] data;
    longint      fall_edge;
    longint      taken;
    longint      answered;
    longint      limit;
    longint      rise_edge;
    logic [1:0]  response;
    string       order;
    string       access;
    string       what;
    string       reasons;

    kind = trial % ACQ_RESET_KINDS;
    index = trial / ACQ_RESET_KINDS;
    do_write = (index + kind) % 2 == 1;
    if (do_write)
      access = "write";
    else
      access = "read";
    access_delay = 3 + (index * 3 % 8) * 27 / 7;
    phase = 0.25 + 0.6 * real'(index * 5 % 8) / 7.0;
    entry = 150 + trial;
    value = coefficient_word(entry) ^ 32'h0000_C3A5;
    what = $sformatf("%s, trial %0d", case_names[ACQ_RESET_CASE], trial);
    taken = -1;
    answered = -1;
    response = OKAY;
    fall_edge = -1;
    acq_delay = 0;
    axi_low = 2;

    // Drive the resets in the trial's order and raise the access
    @(posedge clk_axi);
    case (kind)
      0: begin
        acq_delay = 5 + 5 * index;
        #(phase * real'(axi_period_ps) / 1000.0);
        rst_acq_n = 1'b0;
        fall_edge = axi_edge_count;
        repeat (acq_delay) @(posedge clk_axi);
        #3.0;
        rst_axi_n = 1'b0;
        #(2.0 * real'(axi_period_ps) / 1000.0);
        rst_axi_n = 1'b1;
        repeat (2 + access_delay) @(posedge clk_axi);
        raise_table_access(do_write, coefficient_address(entry), value);
        wait_table_access(do_write, HANG_LIMIT, taken, answered, response);
        order = $sformatf("rst_axi_n %0d cycles into rst_acq_n", acq_delay);
      end
      1: begin
        acq_delay = ACQ_FALL_DELAY[index];
        access_delay = ACQ_FALL_ACCESS[index];
        #3.0;
        rst_axi_n = 1'b0;
        #(2.0 * real'(axi_period_ps) / 1000.0);
        rst_axi_n = 1'b1;
        fork
          begin
            if (acq_delay == 0) begin
              #(phase * real'(axi_period_ps) / 1000.0 - 3.0);
            end else begin
              repeat (acq_delay) @(posedge clk_axi);
              #(phase * real'(axi_period_ps) / 1000.0);
            end
            rst_acq_n = 1'b0;
            fall_edge = axi_edge_count;
          end
          begin
            repeat (2 + access_delay) @(posedge clk_axi);
            raise_table_access(do_write, coefficient_address(entry), value);
            wait_table_access(do_write, HANG_LIMIT, taken, answered, response);
          end
        join
        order = $sformatf("rst_acq_n %0d cycles after rst_axi_n rose", acq_delay);
      end
      default: begin
        axi_low = 2 + index;
        #(phase * real'(axi_period_ps) / 1000.0);
        rst_acq_n = 1'b0;
        rst_axi_n = 1'b0;
        fall_edge = axi_edge_count;
        repeat (axi_low) @(posedge clk_axi);
        #3.0;
        rst_axi_n = 1'b1;
        repeat (2 + access_delay) @(posedge clk_axi);
        raise_table_access(do_write, coefficient_address(entry), value);
        wait_table_access(do_write, HANG_LIMIT, taken, answered, response);
        order = $sformatf("both low, rst_axi_n released after %0d cycles", axi_low);
      end
    endcase

    // Judge the answer
    limit = taken + 1 > fall_edge + 5 ? taken + 1 : fall_edge + 5;
    reasons = "";
    if (answered < 0)
      reasons = $sformatf("no answer in %0d clk_axi cycles", HANG_LIMIT);
    else if (taken < 0 || answered <= taken)
      reasons = "answered before it was taken";
    else if (response !== SLVERR)
      reasons = $sformatf("answered %s", response_name(response));
    else if (answered > limit)
      reasons = $sformatf("answered at clk_axi edge %0d after the fall of rst_acq_n, due by edge %0d",
                          answered - fall_edge, limit - fall_edge);

    // Release rst_acq_n and take an answer that came late
    repeat (4) @(posedge clk_axi);
    #3.0;
    rst_acq_n = 1'b1;
    rise_edge = axi_edge_count;
    if (answered < 0) begin
      wait_table_access(do_write, LATE_ANSWER_LIMIT, taken, answered, response);
      if (answered < 0)
        fail_now($sformatf("%s: no answer %0d clk_axi cycles after rst_acq_n rose", what, LATE_ANSWER_LIMIT));
      reasons = {reasons, $sformatf(", then %s %0d clk_axi cycles after rst_acq_n rose",
                                    response_name(response), answered - rise_edge)};
    end

    // Read the word back once the acquisition side is ready, and restore it
    wait_status(0, 1'b1, 50, what);
    read_register(coefficient_address(entry), data, OKAY, what);
    if (data !== coefficient_word(entry)) begin
      reasons = {reasons, reasons == "" ? "" : ", ",
                 $sformatf("coefficient %0d reads 0x%08h, expected 0x%08h", entry, data, coefficient_word(entry))};
      write_register(coefficient_address(entry), coefficient_table[entry], OKAY, what);
    end

    if (reasons != "")
      fail_case(ACQ_RESET_CASE, $sformatf("trial %0d (%s, %s of coefficient %0d): %s", trial, order,
                                          access, entry, reasons));
    else
      $display("[%0t] %s: %s, %s taken at clk_axi edge %0d after the fall of rst_acq_n, SLVERR at edge %0d (due by %0d)",
               $realtime, what, order, access, taken - fall_edge, answered - fall_edge,
               limit - fall_edge);
  endtask

  // Run the trials with TABLES = 2 and leave both tables valid for the restart
  task automatic check_acq_reset_accesses();
    write_register(TABLES_ADDRESS, 32'h2, OKAY, "TABLES before the accesses in rst_acq_n");
    for (int trial = 0; trial < ACQ_RESET_TRIALS; trial++)
      check_access_in_acq_reset(trial);
    write_register(TABLES_ADDRESS, 32'h3, OKAY, "TABLES after the accesses in rst_acq_n");
  endtask

  task automatic run_reset_axi();
    logic [31:0] data;
    int          read_edges;
    int          write_edges;

    stream_on = 1'b1;

    // Time a read and a write of the idle slave
    check_read(ID_ADDRESS, ID_VALUE, "ID");
    read_edges = accept_edges;
    write_register(CONTROL_ADDRESS, control_value(applied_control), OKAY, "CONTROL");
    write_edges = accept_edges;
    $display("[%0t] the idle slave takes a read at clk_axi edge %0d and a write at edge %0d",
             $realtime, read_edges, write_edges);

    // Stop with a write response pending, then read in the first cycle after
    wait_for_record(0, 300);
    stop_by_axi_reset(1'b1);
    check_read(CONTROL_ADDRESS, 32'h0, "CONTROL in the first cycle after rst_axi_n");
    check_reset_lag(read_edges, "a read in the first cycle after rst_axi_n");
    check_read(TABLES_ADDRESS, 32'h0, "TABLES after rst_axi_n");
    check_read(ID_ADDRESS, ID_VALUE, "ID after rst_axi_n");
    check_revision("REVISION after rst_axi_n");
    repeat (10) @(posedge clk_acq);
    expect_ready_low = 1'b1;

    // Check that the transform in progress ends and no other starts
    wait_status(3, 1'b0, 600, "FFT_BUSY after rst_axi_n");
    for (int check = 0; check < 30; check++) begin
      repeat (20) @(posedge clk_axi);
      read_register(STATUS_ADDRESS, data, OKAY, "STATUS after rst_axi_n");
      if (data[3])
        fail_now("a transform started with TWIDDLES_VALID clear");
    end
    reset_axi_at_twiddle_start();
    wait_status(1, 1'b1, 50, "CORE_READY after rst_axi_n");
    check_read(twiddle_address(0), twiddle_table[0], "twiddle read after rst_axi_n");
    check_read(twiddle_address(96), twiddle_table[96], "twiddle read after rst_axi_n");
    check_read(coefficient_address(300), coefficient_word(300), "coefficient read after rst_axi_n");
    reset_axi_at_transform_accept();

    // Restart
    expect_ready_low = 1'b0;
    write_register(TABLES_ADDRESS, 32'h3, OKAY, "TABLES after rst_axi_n");
    resume_after_axi_reset();

    // Stop with a read response pending, then write in the first cycle after
    wait_for_record(2, 100);
    stop_by_axi_reset(1'b0);
    write_register(TABLES_ADDRESS, 32'h3, OKAY, "TABLES in the first cycle after rst_axi_n");
    check_reset_lag(write_edges, "a write in the first cycle after rst_axi_n");
    check_read(TABLES_ADDRESS, 32'h3, "TABLES after rst_axi_n");
    check_read(CONTROL_ADDRESS, 32'h0, "CONTROL after rst_axi_n");
    check_lost_writes();
    check_acq_reset_accesses();
    resume_after_axi_reset();

    wait_for_windows(windows_to_check);
  endtask

  task automatic run_axi();
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] data;
    logic [11:0] read_only [0:7];
    logic [11:0] unmapped [0:3];
    logic [31:0] control;
    int          report;

    stream_on = 1'b1;
    control = control_value(applied_control);

    // Make window 0 not clean, so that the report window is window 12, and
    // hold its last sample for an aimed close
    change_system_in_hop(FIRST_HOP_SYSTEM_INSTANT);
    report = first_report_window();
    arm_hold(int'(window_list[report + 1]), 7);

    read_only = '{ID_ADDRESS, STATUS_ADDRESS, FLL_STEP_ADDRESS, FLL_PERIOD_ADDRESS, WINDOWS_ADDRESS,
                  TRANSFORM_CYCLES_ADDRESS, WRITEBACK_CYCLES_ADDRESS, REVISION_ADDRESS};
    unmapped = '{12'h02C, 12'h0FC, 12'h200, 12'h3FC};

    // Write to read-only registers
    foreach (read_only[i])
      write_register(read_only[i], 32'hFFFF_FFFF, SLVERR, "write to a read-only register");
    check_read(ID_ADDRESS, ID_VALUE, "ID after writes");
    check_revision("REVISION after writes");
    read_register(STATUS_ADDRESS, data, OKAY, "STATUS");
    if (data[1:0] !== 2'b11)
      fail_now($sformatf("STATUS is 0x%08h, ACQ_READY and CORE_READY should be set", data));

    // Access unmapped addresses
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'h0000_0000, SLVERR, "write to an unmapped address");
      check_error_read(unmapped[i], 1'b0, "read of an unmapped address");
    end
    check_read(CONTROL_ADDRESS, control, "CONTROL after unmapped writes");

    // Write and read one register in the same cycle
    axi_access(1'b1, CONTROL_ADDRESS, control | 32'h20, 4'hF, 1'b1, CONTROL_ADDRESS, 0, 0, 0,
               write_response, read_response, data);
    if (write_response !== OKAY || read_response !== OKAY || data !== (control | 32'h20))
      fail_now($sformatf("write and read of CONTROL in one cycle: %s, %s, read 0x%08h, expected 0x%08h",
                         response_name(write_response), response_name(read_response), data, control | 32'h20));
    axi_access(1'b1, CONTROL_ADDRESS, control, 4'hF, 1'b1, CONTROL_ADDRESS, 0, 0, 3,
               write_response, read_response, data);
    if (write_response !== OKAY || read_response !== OKAY || data !== control)
      fail_now($sformatf("write and read of CONTROL in one cycle: %s, %s, read 0x%08h, expected 0x%08h",
                         response_name(write_response), response_name(read_response), data, control));
    axi_access(1'b1, TABLES_ADDRESS, 32'h3, 4'hF, 1'b1, ID_ADDRESS, 0, 0, 0,
               write_response, read_response, data);
    if (write_response !== OKAY || read_response !== OKAY || data !== ID_VALUE)
      fail_now("write of TABLES and read of ID in one cycle failed");

    // Try byte strobes and channel orders
    axi_access(1'b1, CONTROL_ADDRESS, 32'h0, 4'h0, 1'b0, '0, 0, 2, 0, write_response, read_response, data);
    if (write_response !== OKAY)
      fail_now("write of CONTROL without strobes failed");
    check_read(CONTROL_ADDRESS, control, "CONTROL after a write without strobes");
    axi_access(1'b1, CONTROL_ADDRESS, 32'hFFFF_FF00, 4'hE, 1'b0, '0, 3, 0, 2, write_response, read_response, data);
    if (write_response !== OKAY)
      fail_now("write of CONTROL upper bytes failed");
    check_read(CONTROL_ADDRESS, control, "CONTROL after a write of its unused bytes");

    // Access the tables while their valid bits are set
    check_error_read(twiddle_address(5), 1'b1, "twiddle read with TWIDDLES_VALID set");
    write_register(twiddle_address(5), ~twiddle_table[5], SLVERR, "twiddle write with TWIDDLES_VALID set");
    check_error_read(coefficient_address(5), 1'b1, "coefficient read with COEFFICIENTS_VALID set");
    write_register(coefficient_address(5), ~coefficient_table[5], SLVERR, "coefficient write with COEFFICIENTS_VALID set");

    // Access the coefficient table with its valid bit clear
    write_register(TABLES_ADDRESS, 32'h2, OKAY, "TABLES");
    check_read(coefficient_address(5), coefficient_word(5), "coefficient after a refused write");
    axi_access(1'b1, coefficient_address(6), 32'hABCD_1234, 4'h0, 1'b0, '0, 0, 0, 0, write_response, read_response, data);
    if (write_response !== OKAY)
      fail_now("coefficient write without strobes failed");
    check_read(coefficient_address(6), 32'h0000_1234, "coefficient written without strobes");
    write_register(coefficient_address(6), coefficient_table[6], OKAY, "coefficient restore");
    check_read(coefficient_address(6), coefficient_word(6), "coefficient restored");
    write_register(TABLES_ADDRESS, 32'h3, OKAY, "TABLES");

    // Access the twiddle table while a transform runs
    wait_status(3, 1'b1, 500, "FFT_BUSY");
    start_disturbance();
    write_register(TABLES_ADDRESS, 32'h1, OKAY, "TABLES");
    check_error_read(twiddle_address(5), 1'b0, "twiddle read during a transform");
    write_register(twiddle_address(6), ~twiddle_table[6], SLVERR, "twiddle write during a transform");
    wait_status(3, 1'b0, 600, "FFT_BUSY with TWIDDLES_VALID clear");
    check_read(twiddle_address(5), twiddle_table[5], "twiddle after a refused write");
    check_read(twiddle_address(6), twiddle_table[6], "twiddle after a refused write");
    write_register(twiddle_address(7), 32'h0BAD_F00D, OKAY, "twiddle write");
    check_read(twiddle_address(7), 32'h0BAD_F00D, "twiddle write");
    write_register(twiddle_address(7), twiddle_table[7], OKAY, "twiddle restore");
    check_read(twiddle_address(7), twiddle_table[7], "twiddle restored");
    write_register(twiddle_address(200), 32'hC0DE_0200, OKAY, "unused twiddle entry");
    check_read(twiddle_address(200), 32'hC0DE_0200, "unused twiddle entry");
    write_register(TABLES_ADDRESS, 32'h3, OKAY, "TABLES");
    end_disturbance();

    wait_for_windows(2);
    scan_clock_on = 1'b0;

    // Check the closes of windows 6 and 7 before the aimed close of the
    // report window relies on them. The transforms hold the stream within
    // two windows of the records, so neither last sample has been taken yet.
    measure_lags();
    arm_hold(int'(window_list[7]), 7);
    check_close_edge(6, 1'b0);
    arm_hold(int'(window_list[8]), 7);
    check_close_edge(7, 1'b1);
    arm_hold(int'(window_list[report + 1]), 7);
    check_report_writes(report);
    wait_for_windows(windows_to_check);
  endtask

  // Follow REPORT_WINDOW across the window that is not clean, close the
  // report window at the middle edge of a write that clears the flag, which
  // must leave it set, then try writes and resets of clk_acq and clk_axi that
  // must keep it, and clear it
  task automatic check_report_writes(input int report);
    watch_report_flag(report, "windows after one that is not clean");
    aim_clearing_write(report, 1, INVALID_WINDOW | REPORT_WINDOW, 32'h0,
                       "EVENTS after a report window closed at the middle edge of a clearing write");
    wait_for_windows(report + 1);

    // Try writes that must leave the flag
    write_events(32'h0, 4'hF, "EVENTS with no bit set");
    check_events(32'h0, "EVENTS after writing 0");
    write_events(~REPORT_WINDOW, 4'hF, "EVENTS with every bit but REPORT_WINDOW set");
    check_events(32'h0, "EVENTS after writing 1 to every other bit");
    write_events(32'hFFFF_FFFF, 4'hE, "EVENTS with axi_wstrb[0] low");
    check_events(32'h0, "EVENTS after a write with axi_wstrb[0] low");
    write_events(REPORT_WINDOW, 4'h0, "EVENTS without strobes");
    check_events(32'h0, "EVENTS after a write without strobes");
    $display("[%0t] REPORT_WINDOW 0x%08h kept by writes without a set bit 2 or strobe", $realtime, report_flag());

    // Pulse rst_acq_n and read in the first cycle after, then offer the case
    // again until the ring writer has restarted its windows
    start_disturbance();
    @(posedge clk_acq);
    #3.0;
    rst_acq_n = 1'b0;
    rewind_stream(8);
    repeat (12) @(posedge clk_acq);
    #3.0;
    rst_acq_n = 1'b1;
    stream_hold = 1'b0;
    check_events(32'h0, "EVENTS in the first cycle after rst_acq_n");
    wait_for_samples(64);
    repeat (8) @(posedge clk_core);
    check_events(32'h0, "EVENTS after the acquisition restarted");

    // Stop the stream, pulse rst_axi_n and read in the first cycle after
    stream_paused = 1'b1;
    wait_for_idle_input(100);
    @(posedge clk_axi);
    #2.0;
    rst_axi_n = 1'b0;
    repeat (6) @(posedge clk_axi);
    #3.0;
    rst_axi_n = 1'b1;
    check_events(32'h0, "EVENTS in the first cycle after rst_axi_n");
    end_disturbance();
    $display("[%0t] REPORT_WINDOW 0x%08h kept by rst_acq_n, the restart after it and rst_axi_n", $realtime,
             report_flag());

    // Clear it
    write_events(REPORT_WINDOW, 4'hF, "clear REPORT_WINDOW");
    check_events(32'h0, "EVENTS after clearing REPORT_WINDOW");
    $display("[%0t] REPORT_WINDOW cleared", $realtime);
  endtask

  task automatic run_fll_step();
    stream_on = 1'b1;

    // Keep the first window from the FFT, so that the ring writer stops at
    // the sample that closes the second one and the interpolator's results
    // fill the FIFO until one waits and halts the issue
    write_register(TABLES_ADDRESS, 32'h1, OKAY, "TABLES without TWIDDLES_VALID");
    start_disturbance();

    // Check the flags of the first window, which is neither clean nor locked
    wait_for_stream_window(0);
    wait_for_window_count(1, "WINDOWS after the first window");
    check_status_window(2'b00, "STATUS after an unlocked window");
    check_events(INVALID_WINDOW | UNLOCKED_WINDOW, "EVENTS after an unlocked window");

    // Clear UNLOCKED_WINDOW alone, then INVALID_WINDOW
    write_events(UNLOCKED_WINDOW, 4'hF, "clear UNLOCKED_WINDOW");
    check_events(INVALID_WINDOW, "EVENTS after clearing UNLOCKED_WINDOW");
    write_events(32'hFFFF_FFFF, 4'hE, "EVENTS with axi_wstrb[0] low");
    check_events(INVALID_WINDOW, "EVENTS after a write with axi_wstrb[0] low");
    write_events(INVALID_WINDOW, 4'hF, "clear INVALID_WINDOW");
    check_events(32'h0, "EVENTS after clearing INVALID_WINDOW");
    check_read(WINDOWS_ADDRESS, 32'd1, "WINDOWS after the writes to EVENTS");
    $display("[%0t] first window unlocked: EVENTS set both flags, UNLOCKED_WINDOW cleared alone", $realtime);

    // Release the FFT once a waiting result has stopped the input
    wait_for_stream_window(1);
    wait_for_full_fifo(HALT_CYCLES);
    check_read(WINDOWS_ADDRESS, 32'd1, "WINDOWS with the ring writer stopped");
    write_register(TABLES_ADDRESS, 32'h3, OKAY, "TABLES with TWIDDLES_VALID");
    end_disturbance();
    $display("[%0t] input stopped for %0d cycles at instant %0d with the first window held, FFT released",
             $realtime, HALT_CYCLES, stream_instant);

    // Set both again with the second window and clear INVALID_WINDOW alone
    wait_for_stream_window(1);
    wait_for_window_count(2, "WINDOWS after the second window");
    check_status_window(2'b00, "STATUS after the second unlocked window");
    check_events(INVALID_WINDOW | UNLOCKED_WINDOW, "EVENTS after the second unlocked window");
    write_events(INVALID_WINDOW, 4'hF, "clear INVALID_WINDOW");
    check_events(UNLOCKED_WINDOW, "EVENTS after clearing INVALID_WINDOW");
    write_events(32'h0, 4'hF, "EVENTS with no bit set");
    write_events(UNLOCKED_WINDOW, 4'h0, "EVENTS without strobes");
    check_events(UNLOCKED_WINDOW, "EVENTS after writes that clear nothing");
    write_events(UNLOCKED_WINDOW, 4'hF, "clear UNLOCKED_WINDOW");
    check_events(32'h0, "EVENTS after clearing UNLOCKED_WINDOW");
    $display("[%0t] second window unlocked: EVENTS set both flags, INVALID_WINDOW cleared alone", $realtime);

    wait_for_windows(windows_to_check);
    check_lock_loss();
  endtask

  // Lock the loop through the interpolators with a second count equal to the
  // first, lose the lock with a short count, and check that the windows after
  // the loss carry the next configuration number
  task automatic check_lock_loss();
    logic [31:0] status;
    logic [31:0] windows;
    logic [1:0]  number;
    int          measure;
    int          loss;
    int          first_period;
    int          remaining;

    // Plan the crossings from where the count stands
    first_period = seen_period;
    check_loop(1'b0, first_period, loop_step(first_period), "loop after the case");
    if (first_period < 8348 || first_period > 11294)
      fail_now($sformatf("the first count of %0d samples lies outside the loop's range", first_period));
    measure = first_period - seen_count;
    remaining = 10 - seen_crossings;
    for (int crossing = 1; crossing <= remaining; crossing++)
      lock_crossing[crossing - 1] = measure * crossing / remaining;
    for (int crossing = 1; crossing <= 10; crossing++)
      lock_crossing[remaining + crossing - 1] = measure + SHORT_CROSSINGS * crossing;
    lock_crossings = remaining + 10;
    loss = lock_crossing[lock_crossings - 1];
    read_register(STATUS_ADDRESS, status, OKAY, "STATUS before the lock");
    number = status[5:4];
    $display("[%0t] count of %0d samples at %0d, %0d crossings: lock planned at extra instant %0d, loss at %0d",
             $realtime, first_period, seen_count, seen_crossings, measure, loss);

    // Lock with a steady count, then lose the lock
    records_unchecked = 1'b1;
    extra_kind = EXTRA_LOCK;
    extra_next = 0;
    extra_end = 1 << 30;
    extra_on = 1'b1;
    while (extra_next <= 8 * measure + 8)
      @(posedge clk_acq);
    check_loop(1'b1, first_period, loop_step(first_period), "loop after a steady count through the interpolators");
    while (extra_next <= 8 * loss + 8)
      @(posedge clk_acq);
    check_loop(1'b0, SHORT_CROSSINGS * 10, NOMINAL_STEP, "loop after a short count");

    // Wait for a window whose last hop opens after the loss, since a hop
    // takes the number of its first sample
    while (extra_next <= 8 * (loss + 50))
      @(posedge clk_acq);
    read_register(WINDOWS_ADDRESS, windows, OKAY, "WINDOWS after the loss of lock");
    wait_for_window_count(int'(windows) + 2, "WINDOWS after the loss of lock");
    read_register(STATUS_ADDRESS, status, OKAY, "STATUS after the loss of lock");
    extra_on = 1'b0;
    if (status[5:4] !== number + 2'd1 || status[7] !== 1'b0)
      fail_now($sformatf("STATUS is 0x%08h after the loss of lock, expected configuration number %0d and bit 7 (clean) 0",
                         status, number + 2'd1));
    $display("[%0t] loss of lock stepped the configuration number from %0d to %0d", $realtime, number, status[5:4]);
  endtask

  task automatic run_events();
    // Check that clean windows set no flag, and the close of window 1 at a
    // clk_axi fall
    check_events(32'h0, "EVENTS after reset");
    stream_on = 1'b1;
    measure_lags();
    check_close_edge(1, 1'b0);
    arm_hold(EVENTS_SYSTEM_INSTANT, 0);
    wait_for_hold();
    wait_for_window_count(2, "WINDOWS after two clean windows");
    check_status_window(2'b11, "STATUS after a clean window");
    check_events(32'h0, "EVENTS after clean windows");
    $display("[%0t] two clean windows closed, EVENTS 0", $realtime);

    // Change SYSTEM_60HZ within hop 13, so that windows 2 to 13 are not
    // clean, and check the close of window 2 at a clk_axi rise
    change_system_in_hop(EVENTS_SYSTEM_INSTANT);
    arm_hold(int'(window_list[3]), 7);
    check_close_edge(2, 1'b1);
    arm_hold(int'(window_list[4]), 7);
    wait_for_window_count(3, "WINDOWS after the first invalid window");
    check_status_window(2'b01, "STATUS after an invalid window");
    check_events(INVALID_WINDOW, "EVENTS after an invalid window");

    // Try writes that must leave the flag, then clear it
    write_events(32'h0, 4'hF, "EVENTS with no bit set");
    check_events(INVALID_WINDOW, "EVENTS after writing 0");
    write_events(INVALID_WINDOW, 4'h0, "EVENTS without strobes");
    check_events(INVALID_WINDOW, "EVENTS after a write without strobes");
    write_events(32'hFFFF_FFFF, 4'hE, "EVENTS with axi_wstrb[0] low");
    check_events(INVALID_WINDOW, "EVENTS after a write with axi_wstrb[0] low");
    write_events(~INVALID_WINDOW, 4'hF, "EVENTS with every other bit set");
    check_events(INVALID_WINDOW, "EVENTS after writing 1 to every other bit");
    write_events(INVALID_WINDOW, 4'hF, "clear INVALID_WINDOW");
    check_events(32'h0, "EVENTS after clearing INVALID_WINDOW");
    check_read(WINDOWS_ADDRESS, 32'd3, "WINDOWS after the writes to EVENTS");
    $display("[%0t] window 2 not clean: INVALID_WINDOW set, kept by writes without a set bit 0 or strobe, then cleared",
             $realtime);

    // Close windows in the clk_axi cycle of a clearing write, the middle edge first
    aim_clearing_write(3, 1, INVALID_WINDOW, INVALID_WINDOW, "EVENTS after a close at the middle edge of a clearing write");
    arm_hold(int'(window_list[5]), 7);
    aim_clearing_write(4, 2, INVALID_WINDOW, INVALID_WINDOW, "EVENTS after a close at the edge that ends a clearing write");
    arm_hold(int'(window_list[6]), 7);
    aim_clearing_write(5, 0, INVALID_WINDOW, 32'h0, "EVENTS after a close at the edge that accepts a clearing write");

    // Close windows in the cycle of a read
    arm_hold(int'(window_list[7]), 7);
    aim_read(6, 1, INVALID_WINDOW, INVALID_WINDOW, "EVENTS read with a close at its middle edge");
    write_events(INVALID_WINDOW, 4'hF, "clear INVALID_WINDOW");
    check_events(32'h0, "EVENTS after clearing INVALID_WINDOW");
    arm_hold(int'(window_list[8]), 7);
    aim_read(7, 2, 32'h0, INVALID_WINDOW, "EVENTS read with a close at its last edge");

    wait_for_windows(windows_to_check);
  endtask

  // Pulse rst_core_n with the flags set and access EVENTS during the reset
  // and in the first cycle after, with a read or with a write
  task automatic pulse_core_reset_events(input int first_junk_channel, input logic write_first);
    start_disturbance();
    @(posedge clk_core);
    #2.0;
    rst_core_n = 1'b0;
    $display("[%0t] rst_core_n low with EVENTS set", $realtime);
    rx_index = 0;
    record_held = 1'b0;
    open_epoch(rx_window, 0);
    invalid_seen = 1'b0;
    unlocked_seen = 1'b0;
    lock_unknown = 1'b0;
    forget_report();
    @(posedge clk_acq);
    #3.0;
    rewind_stream(first_junk_channel);

    // Access EVENTS during the reset
    repeat (3) @(posedge clk_axi);
    check_events(32'h0, "EVENTS during rst_core_n");
    write_events(INVALID_WINDOW | UNLOCKED_WINDOW, 4'hF, "EVENTS during rst_core_n");
    check_events(32'h0, "EVENTS after a write during rst_core_n");
    repeat (16) @(posedge clk_core);

    // Release the reset and access EVENTS in the first cycle after
    @(posedge clk_core);
    #2.0;
    rst_core_n = 1'b1;
    stream_hold = 1'b0;
    if (write_first)
      write_events(INVALID_WINDOW | UNLOCKED_WINDOW, 4'hF, "EVENTS in the first cycle after rst_core_n");
    check_events(32'h0, "EVENTS in the first cycle after rst_core_n");
    repeat (10) @(posedge clk_axi);
    check_events(32'h0, "EVENTS after rst_core_n");
    check_read(WINDOWS_ADDRESS, 32'h0, "WINDOWS after rst_core_n");
    $display("[%0t] rst_core_n released, EVENTS 0 with a %s in the first cycle after", $realtime,
             write_first ? "write" : "read");
    end_disturbance();
  endtask

  task automatic run_events_reset();
    // Set INVALID_WINDOW with a change of SYSTEM_60HZ in the first hop
    check_events(32'h0, "EVENTS after reset");
    stream_on = 1'b1;
    change_system_in_hop(FIRST_HOP_SYSTEM_INSTANT);
    wait_for_window_count(1, "WINDOWS after the first window");
    check_events(INVALID_WINDOW, "EVENTS before rst_core_n");
    $display("[%0t] window 0 not clean: INVALID_WINDOW set", $realtime);

    // Clear the flags with rst_core_n, twice, and hold the new stream where
    // SYSTEM_60HZ changes again
    arm_hold(FIRST_HOP_SYSTEM_INSTANT, 0);
    pulse_core_reset_events(3, 1'b0);
    pulse_core_reset_events(6, 1'b1);

    // Set the flag again
    change_system_in_hop(FIRST_HOP_SYSTEM_INSTANT);
    wait_for_window_count(1, "WINDOWS after the first window following rst_core_n");
    check_events(INVALID_WINDOW, "EVENTS after an invalid window following rst_core_n");

    // Keep it through rst_axi_n, read in the first cycle after
    stop_by_axi_reset(1'b1);
    check_events(INVALID_WINDOW, "EVENTS in the first cycle after rst_axi_n");
    check_read(CONTROL_ADDRESS, 32'h0, "CONTROL after rst_axi_n");
    $display("[%0t] rst_axi_n released, INVALID_WINDOW kept", $realtime);

    // Pulse rst_axi_n again and clear the flag in the first cycle after
    @(posedge clk_axi);
    #2.0;
    rst_axi_n = 1'b0;
    $display("[%0t] rst_axi_n low with EVENTS set", $realtime);
    repeat (6) @(posedge clk_axi);
    #3.0;
    rst_axi_n = 1'b1;
    write_events(INVALID_WINDOW, 4'hF, "EVENTS in the first cycle after rst_axi_n");
    check_events(32'h0, "EVENTS after clearing INVALID_WINDOW");
    $display("[%0t] rst_axi_n released, INVALID_WINDOW cleared in the first cycle after", $realtime);

    // Restart and check that clean windows leave the flags clear
    write_register(TABLES_ADDRESS, 32'h3, OKAY, "TABLES after rst_axi_n");
    resume_after_axi_reset();
    wait_for_windows(windows_to_check);
    check_events(32'h0, "EVENTS after clean windows");
  endtask

  // Figures
  task automatic report_figures();
    logic [31:0] transform_cycles;
    logic [31:0] writeback_cycles;
    logic [31:0] windows;
    logic [31:0] events;

    read_register(TRANSFORM_CYCLES_ADDRESS, transform_cycles, OKAY, "TRANSFORM_CYCLES");
    read_register(WRITEBACK_CYCLES_ADDRESS, writeback_cycles, OKAY, "WRITEBACK_CYCLES");
    read_register(WINDOWS_ADDRESS, windows, OKAY, "WINDOWS");
    if (int'(windows) < epoch_windows[epoch_count - 1])
      fail_now($sformatf("WINDOWS reads %0d after %0d windows were received", windows, epoch_windows[epoch_count - 1]));
    $display("transforms: last %0d cycles, largest %0d cycles", transform_cycles[15:0], transform_cycles[31:16]);

    // Hold the flags to the windows received since the reset of clk_core,
    // INVALID_WINDOW and UNLOCKED_WINDOW unless the run has written EVENTS
    read_events(events, "EVENTS");
    if (events[31:3] !== 29'h0 || events[2] !== report_flag()[2])
      fail_now($sformatf("EVENTS reads 0x%08h, expected REPORT_WINDOW %0d", events, report_flag()[2]));
    if (!events_written && (events[0] !== invalid_seen || (!lock_unknown && events[1] !== unlocked_seen)))
      fail_now($sformatf("EVENTS reads 0x%08h, expected INVALID_WINDOW %0d and UNLOCKED_WINDOW %0d",
                         events, invalid_seen, unlocked_seen));
    $display("EVENTS 0x%08h at the end of the run", events);

    // Hold the counters to the schedule: at least 1,024 + 5 x 768 cycles a
    // transform, at most the goal of 6,000, and every write-back after exactly 11
    if (transform_cycles[15:0] < 16'd4864 || transform_cycles[31:16] > 16'd6000
        || transform_cycles[31:16] < transform_cycles[15:0])
      fail_now($sformatf("TRANSFORM_CYCLES reads last %0d, largest %0d", transform_cycles[15:0], transform_cycles[31:16]));
    if (writeback_cycles[7:0] != 8'd11)
      fail_now($sformatf("WRITEBACK_CYCLES reads %0d", writeback_cycles[7:0]));
    $display("smp_ready low in %0d of %0d cycles with a sample offered", stalled_cycles, offered_cycles);
    $display("FIGURE transform_cycles %0d", transform_cycles[31:16]);
    $display("FIGURE writeback_cycles %0d", writeback_cycles[7:0]);
    if (measured_windows > 0)
      $display("FIGURE record_latency_ns %0d", $rtoi(largest_latency + 0.5));
  endtask

  // Fail the run on a failed trial of a reset case
  task automatic check_reset_cases();
    string failures;

    failures = "";
    foreach (case_failures[i]) begin
      if (case_failures[i] > 0 && failures != "")
        failures = {failures, ", "};
      if (case_failures[i] > 0)
        failures = {failures, $sformatf("%s %0d", case_names[i], case_failures[i])};
    end
    if (failures != "")
      fail_now($sformatf("failed reset cases: %s", failures));
  endtask

  // Main sequence
  initial begin
    $timeformat(-9, 0, " ns", 12);
    initialize();
    read_options();
    options_ready = 1'b1;
    if (case_name == "")
      fail_now($sformatf("unknown or missing +test=%s", test_name));
    $display("test %s", test_name);
    load_case();
    build_headers();
    case (test_name)
      "reset_acq":  windows_to_check = 3;
      "reset_core": windows_to_check = 2;
      "reset_axi":  windows_to_check = 2;
      "events":     windows_to_check = 8;
      "events_reset": windows_to_check = 1;
      "bypass":     windows_to_check = 8;
      "backpressure": windows_to_check = 4;
      default:      windows_to_check = window_total;
    endcase
    if (windows_to_check > window_total)
      windows_to_check = window_total;
    run_limit_ns = 3.0e6 + real'(instant_total) * 8.0 * 60.0 + real'(window_total) * 5.0e5;
    if (test_name.substr(0, 5) == "reset_")
      run_limit_ns = run_limit_ns * 3.0;

    // Hold the stream where events closes window 1, and where the other
    // event runs change SYSTEM_60HZ
    if (test_name == "events")
      arm_hold(int'(window_list[2]), 7);
    if (test_name == "events_reset" || test_name == "axi")
      arm_hold(FIRST_HOP_SYSTEM_INSTANT, 0);

    release_resets();
    set_up_block();
    last_progress = $realtime;
    case (test_name)
      "bypass":     run_bypass();
      "reset_acq":  run_reset_acq();
      "reset_core": run_reset_core();
      "reset_axi":  run_reset_axi();
      "axi":        run_axi();
      "backpressure": run_backpressure();
      "fll_step":   run_fll_step();
      "events":     run_events();
      "events_reset": run_events_reset();
      default:      run_stream();
    endcase
    check_reset_cases();
    report_figures();

    // Clear REPORT_WINDOW with rst_core_n after the figures, because the
    // reset also clears the counters that they read
    if (test_name == "bypass")
      pulse_core_reset_events(3, 1'b0);
    if (bad_windows > 0)
      fail_now($sformatf("%0d windows hold mismatching records", bad_windows));
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
