// Register clock multiplexer
module ha_clock_mux (
  input  logic functional_clock,
  input  logic scan_clock,
  input  logic select_scan,
  output logic clock_out
);

  // Use a plain mux, since select_scan stays constant through a test
  assign clock_out = select_scan ? scan_clock : functional_clock;

endmodule
