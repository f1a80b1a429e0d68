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
  localparam int MAX_EPOCHS         = 8;
  localparam int PRINTED_MISMATCHES = 8;

  // Timing
  localparam real ACQ_PERIOD_NS   = 10.172;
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
  localparam logic [11:0] TWIDDLE_ADDRESS          = 12'h400;
  localparam logic [11:0] COEFFICIENT_ADDRESS      = 12'h800;
  localparam logic [31:0] ID_VALUE                 = 32'h4841_0100;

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
    wait (options_ready);
    core_period = longint'(core_period_ns * 1000.0 + 0.5);
    acq_period = longint'(ACQ_PERIOD_NS * 1000.0 + 0.5);
    now = 0;
    core_rise = core_period / 2;
    acq_rise = 2300 + acq_period / 2;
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

  // Run scan_clk only in the register run, where it checks that functional
  // operation ignores it, because every edge costs simulation time.
  initial begin
    scan_clk = 1'b0;
    wait (options_ready);
    if (test_name == "axi") begin
      forever begin
        #(SCAN_PERIOD_NS / 2.0);
        scan_clk = ~scan_clk;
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
      "reset_core", "reset_axi", "axi": begin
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

  function automatic logic [2:0] extra_channel(input int index);
    if (extra_kind == EXTRA_LOOP)
      return {1'b0, applied_control[3:2]};
    return (index % 7 < 5) ? 3'(index % 7) : 3'(index % 7 + 1);
  endfunction

  function automatic logic [23:0] extra_data(input int index);
    if (extra_kind == EXTRA_SKIP)
      return 24'h00_1000 + 24'(index % 4096);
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
        next_stream_window++;
      end
      stream_instant++;
      stream_channel = 0;
      instant_prepared = 1'b0;
    end else begin
      stream_channel++;
    end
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
    end else begin
      if (!instant_prepared)
        prepare_instant();
      if (instant_prepared && segment_ready()) begin
        smp_valid <= 1'b1;
        smp_channel <= 3'(stream_channel);
        smp_data <= instant_samples[stream_channel];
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
    if ((pause_request || stream_paused) && smp_ready === 1'b1)
      pause_ready_run++;
    else
      pause_ready_run = 0;

    if (stream_hold) begin
      smp_valid <= 1'b0;
    end else begin
      if (smp_valid && smp_ready === 1'b1)
        take_sample();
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

    if (rst_acq_n) begin
      acq_high_edges++;
      acq_started = 1'b1;
    end
    if (rst_core_n)
      core_high_acq_edges++;
  end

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

  function automatic void finish_window(input int file_window);
    real done;
    real latency;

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
    while (rx_epoch + 1 < epoch_count && rx_window >= epoch_first_window[rx_epoch + 1])
      rx_epoch++;
    file_window = rx_window - epoch_first_window[rx_epoch];
    if (file_window >= window_total)
      fail_now($sformatf("window %0d is beyond the %0d windows of case %s", rx_window, window_total, case_name));

    // Expect the case record with this epoch's window count
    expected = expected_records[file_window * RECORDS_PER_WINDOW + rx_index];
    expected[52:42] = expected[52:42] + 11'(epoch_first_count[rx_epoch]);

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

  task automatic pulse_core_reset(input int first_junk_channel, input logic twiddles_cleared,
                                  input logic write_in_flight = 1'b0, input logic in_test_mode = 1'b0);
    logic [31:0] data;
    logic [1:0]  write_response;
    logic [1:0]  read_response;

    start_disturbance();

    // Assert the reset and drop the partial window, with a twiddle write
    // waiting for the core or in test mode if asked
    if (in_test_mode) begin
      assert_core_reset_in_test_mode();
    end else if (write_in_flight) begin
      write_register(twiddle_address(240), 32'h0240_0240, OKAY, "twiddle entry before rst_core_n");
      fork
        axi_access(1'b1, twiddle_address(240), 32'h5A5A_A5A5, 4'hF, 1'b0, '0, 0, 0, 0,
                   write_response, read_response, data);
        begin
          @(posedge clk_axi);
          @(posedge clk_core);
          #2.0;
          rst_core_n = 1'b0;
        end
      join
      $display("[%0t] twiddle write across rst_core_n answered %s", $realtime, response_name(write_response));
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
    @(posedge clk_acq);
    #3.0;
    rewind_stream(first_junk_channel);

    // Leave test mode with the reset still asserted, so that the reset
    // synchronizer holds the domain until rst_core_n rises
    if (in_test_mode) begin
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

      // Check that a write answered with SLVERR left the entry alone
      if (write_in_flight) begin
        read_register(twiddle_address(240), data, OKAY, "twiddle entry written across rst_core_n");
        if (write_response === SLVERR ? data !== 32'h0240_0240 : data !== 32'h5A5A_A5A5)
          fail_now($sformatf("twiddle entry 240 reads 0x%08h after a write answered %s",
                             data, response_name(write_response)));
      end
      write_register(twiddle_address(250), 32'h1234_8765, OKAY, "unused twiddle entry");
      check_read(twiddle_address(250), 32'h1234_8765, "unused twiddle entry");
      write_register(TABLES_ADDRESS, 32'h3, OKAY, "TABLES after rst_core_n");
    end else begin
      check_error_read(twiddle_address(13), 1'b1, "twiddle read with TWIDDLES_VALID set");
    end
    check_read(WINDOWS_ADDRESS, 32'h0, "WINDOWS after rst_core_n");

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
  endtask

  // Runs
  task automatic run_stream();
    stream_on = 1'b1;
    wait_for_windows(windows_to_check);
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
    pulse_core_reset(5, 1'b0, 1'b0, 1'b1);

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
    pulse_core_reset(4, 1'b1, 1'b1);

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
    check_read(twiddle_address(0), twiddle_table[0], "twiddle read after rst_axi_n");
    check_read(twiddle_address(96), twiddle_table[96], "twiddle read after rst_axi_n");
    check_read(coefficient_address(300), coefficient_word(300), "coefficient read after rst_axi_n");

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
    resume_after_axi_reset();

    wait_for_windows(windows_to_check);
  endtask

  task automatic run_axi();
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] data;
    logic [11:0] read_only [0:6];
    logic [11:0] unmapped [0:4];
    logic [31:0] control;

    stream_on = 1'b1;
    control = control_value(applied_control);
    read_only = '{ID_ADDRESS, STATUS_ADDRESS, FLL_STEP_ADDRESS, FLL_PERIOD_ADDRESS, WINDOWS_ADDRESS,
                  TRANSFORM_CYCLES_ADDRESS, WRITEBACK_CYCLES_ADDRESS};
    unmapped = '{12'h024, 12'h028, 12'h0FC, 12'h200, 12'h3FC};

    // Write to read-only registers
    foreach (read_only[i])
      write_register(read_only[i], 32'hFFFF_FFFF, SLVERR, "write to a read-only register");
    check_read(ID_ADDRESS, ID_VALUE, "ID after writes");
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

    wait_for_windows(windows_to_check);
  endtask

  // Figures
  task automatic report_figures();
    logic [31:0] transform_cycles;
    logic [31:0] writeback_cycles;
    logic [31:0] windows;

    read_register(TRANSFORM_CYCLES_ADDRESS, transform_cycles, OKAY, "TRANSFORM_CYCLES");
    read_register(WRITEBACK_CYCLES_ADDRESS, writeback_cycles, OKAY, "WRITEBACK_CYCLES");
    read_register(WINDOWS_ADDRESS, windows, OKAY, "WINDOWS");
    if (int'(windows) < epoch_windows[epoch_count - 1])
      fail_now($sformatf("WINDOWS reads %0d after %0d windows were received", windows, epoch_windows[epoch_count - 1]));
    $display("transforms: last %0d cycles, largest %0d cycles", transform_cycles[15:0], transform_cycles[31:16]);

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
      "axi":        windows_to_check = 2;
      "bypass":     windows_to_check = 8;
      "backpressure": windows_to_check = 4;
      default:      windows_to_check = window_total;
    endcase
    if (windows_to_check > window_total)
      windows_to_check = window_total;
    run_limit_ns = 3.0e6 + real'(instant_total) * 8.0 * 60.0 + real'(window_total) * 5.0e5;
    if (test_name.substr(0, 5) == "reset_")
      run_limit_ns = run_limit_ns * 3.0;

    release_resets();
    set_up_block();
    last_progress = $realtime;
    case (test_name)
      "reset_acq":  run_reset_acq();
      "reset_core": run_reset_core();
      "reset_axi":  run_reset_axi();
      "axi":        run_axi();
      "backpressure": run_backpressure();
      default:      run_stream();
    endcase
    report_figures();
    if (bad_windows > 0)
      fail_now($sformatf("%0d windows hold mismatching records", bad_windows));
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
