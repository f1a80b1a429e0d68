// Clock root controller
module ha_clock_controller (
  input  logic functional_clock,
  input  logic scan_clock,
  input  logic test_mode,
  input  logic scan_enable,
  output logic clock_out
);

  // Each clock passes through its own gate and an OR joins the two. The
  // functional gate is a clock-gate cell driven from functional_clock
  // registers. The scan gate is a latch that is open while scan_clock is low,
  // followed by an AND, so that its state can be read back. A gate opens only
  // after the other gate has been seen shut through a two-stage synchronizer,
  // so the branches never pulse together and every pulse is a whole one.

  logic functional_shut;
  logic functional_gated;
  logic scan_open;
  logic scan_gated;

  // Synchronize the mode and the scan gate state to functional_clock
  logic test_mode_functional;
  logic scan_enable_functional;
  logic scan_open_functional;

  ha_sync #(.WIDTH(3)) u_functional_sync (
    .clock    (functional_clock),
    .reset_n  (1'b1),
    .data_in  ({test_mode, scan_enable, scan_open}),
    .data_out ({test_mode_functional, scan_enable_functional, scan_open_functional})
  );

  // Arm a capture in shift and fire it once the scan gate has shut
  // The two pulses end within seven functional periods after scan_enable
  // falls with scan_clock low, and scan_enable must stay low until then.
  logic capture_armed;
  logic capture_start;
  logic second_pulse;
  logic functional_enable;

  assign capture_start = capture_armed & test_mode_functional & ~scan_enable_functional & ~scan_open_functional;

  always_ff @(posedge functional_clock) begin
    capture_armed <= (test_mode_functional & scan_enable_functional)
                   | (capture_armed & test_mode_functional & scan_open_functional);
    second_pulse <= capture_start;
    functional_enable <= (~test_mode_functional & ~scan_open_functional) | capture_start | second_pulse;
    functional_shut <= ~functional_enable;
  end

  // Gate the functional clock
  ha_clock_gate u_functional_gate (
    .clock       (functional_clock),
    .enable      (functional_enable),
    .test_enable (1'b0),
    .gated_clock (functional_gated)
  );

  // Synchronize the functional gate state to scan_clock, held shut outside test mode
  // The first two scan_clock pulses after test_mode rises only fill this
  // synchronizer, so the test setup must give them before the first shift.
  logic functional_shut_scan;

  ha_sync #(.WIDTH(1)) u_scan_sync (
    .clock    (scan_clock),
    .reset_n  (test_mode),
    .data_in  (functional_shut),
    .data_out (functional_shut_scan)
  );

  // Gate scan_clock directly with scan_enable, which the tester times to scan_clk
  // Take test_mode in as well, so that the gate shuts in functional mode once
  // scan_clock is low. scan_clk must be low or running while test_mode is low,
  // because with scan_clk held high the latch keeps its power-up state.
  always_latch begin
    if (!scan_clock) begin
      scan_open = test_mode & scan_enable & functional_shut_scan;
    end
  end

  assign scan_gated = scan_clock & scan_open;

  // Join the branches
  assign clock_out = functional_gated | scan_gated;

endmodule
