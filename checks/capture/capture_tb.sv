// Capture clock testbench
`timescale 1ps/1ps
module capture_tb;

  // Half of the clk_core period of the grade, which the check sets from the design description
  parameter longint CORE_HALF = 4932;
  localparam longint ACQ_HALF = 5086;
  localparam longint SCAN_HALF = 20000;
  localparam longint SCAN_PERIOD = 2 * SCAN_HALF;

  // Keep scan_en and test_mode this far from a scan_clk edge, so that zero-delay races cannot decide a count
  localparam longint EDGE_GUARD = 500;

  logic clk_core = 1'b0;
  logic clk_acq = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic active = 1'b0;
  wire core_clock;
  wire acq_clock;

  capture_dut u_dut (
    .clk_core   (clk_core),
    .clk_acq    (clk_acq),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .core_clock (core_clock),
    .acq_clock  (acq_clock)
  );

  capture_monitor #(.NAME("u_core_clock"), .HALF_PERIOD(CORE_HALF), .SCAN_HALF_PERIOD(SCAN_HALF)) u_core_monitor (
    .functional_clock (clk_core),
    .scan_clock       (scan_clk),
    .test_mode        (test_mode),
    .scan_enable      (scan_en),
    .active           (active),
    .clock_out        (core_clock)
  );

  capture_monitor #(.NAME("u_acq_clock"), .HALF_PERIOD(ACQ_HALF), .SCAN_HALF_PERIOD(SCAN_HALF)) u_acq_monitor (
    .functional_clock (clk_acq),
    .scan_clock       (scan_clk),
    .test_mode        (test_mode),
    .scan_enable      (scan_en),
    .active           (active),
    .clock_out        (acq_clock)
  );

  // Draw numbers from a seeded xorshift, so that every simulator sees the same run
  int unsigned random_state = 32'h1234_5678;

  function automatic longint draw(longint low, longint high);
    longint span;
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    span = high - low + 1;
    return low + longint'(random_state) % span;
  endfunction

  // Start each clock at its own phase
  longint core_start;
  longint acq_start;
  longint scan_start;

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state ^= seed * 32'h9E37_79B9;
    core_start = draw(1, 2 * CORE_HALF);
    acq_start = draw(1, 2 * ACQ_HALF);
    scan_start = draw(1, SCAN_PERIOD);
  end

  initial begin
    #1;
    #(core_start);
    forever #(CORE_HALF) clk_core = ~clk_core;
  end

  initial begin
    #1;
    #(acq_start);
    forever #(ACQ_HALF) clk_acq = ~clk_acq;
  end

  initial begin
    #1;
    #(scan_start);
    forever #(SCAN_HALF) scan_clk = ~scan_clk;
  end

  // Wait a random time, then step off any nearby scan_clk edge
  task automatic wait_random(longint low, longint high);
    longint since;
    #(draw(low, high));
    since = ($time - 1 - scan_start) % SCAN_HALF;
    if (since < EDGE_GUARD || SCAN_HALF - since < EDGE_GUARD) begin
      #(2 * EDGE_GUARD);
    end
  endtask

  // Run the mode sequence
  initial begin
    int iterations;
    int captures;
    int errors;
    if (!$value$plusargs("iterations=%d", iterations)) begin
      iterations = 60;
    end
    $display("capture: %0d iterations, scan_clk %0d ps, clk_core %0d ps, clk_acq %0d ps", iterations,
             SCAN_PERIOD, 2 * CORE_HALF, 2 * ACQ_HALF);
    wait_random(2_000_000, 3_000_000);
    active = 1'b1;

    for (int iteration = 0; iteration < iterations; iteration++) begin
      // Functional mode, where scan_en means nothing
      if (draw(0, 1) == 1) begin
        wait_random(100_000, 400_000);
        scan_en = ~scan_en;
      end
      wait_random(300_000, 1_000_000);

      // Enter shift with scan_en before, with or after test_mode
      if (scan_en) begin
        test_mode = 1'b1;
      end else begin
        test_mode = 1'b1;
        wait_random(0, 3 * SCAN_PERIOD);
        scan_en = 1'b1;
      end
      wait_random(8 * SCAN_PERIOD, 20 * SCAN_PERIOD);

      // Capture and shift again
      captures = int'(draw(1, 4));
      for (int capture = 0; capture < captures; capture++) begin
        scan_en = 1'b0;
        wait_random(5 * SCAN_PERIOD, 12 * SCAN_PERIOD);
        if (capture == captures - 1 && draw(0, 3) == 0) begin
          break;
        end
        scan_en = 1'b1;
        wait_random(3 * SCAN_PERIOD, 20 * SCAN_PERIOD);
      end

      // Leave test mode
      test_mode = 1'b0;
      if ((iteration + 1) % 10 == 0) begin
        $display("capture: %0d iterations done at %0d ns", iteration + 1, $time / 1000);
      end
    end

    wait_random(1_000_000, 1_000_000);
    errors = u_core_monitor.report() + u_acq_monitor.report();
    if (errors != 0) begin
      $display("capture: FAIL, %0d errors", errors);
      $fatal(1, "capture failed");
    end
    $display("capture: PASS");
    $finish;
  end

endmodule
