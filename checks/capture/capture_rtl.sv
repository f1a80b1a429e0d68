// Clock controllers from RTL
module capture_dut (
  input  logic clk_core,
  input  logic clk_acq,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic core_clock,
  output logic acq_clock
);

  ha_clock_controller u_core_clock (
    .functional_clock (clk_core),
    .scan_clock       (scan_clk),
    .test_mode        (test_mode),
    .scan_enable      (scan_en),
    .clock_out        (core_clock)
  );

  ha_clock_controller u_acq_clock (
    .functional_clock (clk_acq),
    .scan_clock       (scan_clk),
    .test_mode        (test_mode),
    .scan_enable      (scan_en),
    .clock_out        (acq_clock)
  );

endmodule
