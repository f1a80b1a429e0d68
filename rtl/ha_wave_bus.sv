// Waveform bus
module ha_wave_bus (
  input  logic         clock,
  input  logic [159:0] wave_in,
  output logic [159:0] wave_out
);

  logic [159:0] wave_delayed;

  // Delay the bus by two cycles
  always_ff @(posedge clock) begin
    wave_delayed <= wave_in;
    wave_out <= wave_delayed;
  end

endmodule
