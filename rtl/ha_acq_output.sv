// Acquisition output stage
module ha_acq_output (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        online,
  input  logic        restart,

  // Resampled or bypassed sample
  input  logic        input_valid,
  input  logic [2:0]  input_channel,
  input  logic [15:0] input_sample,
  input  logic        input_lock,
  input  logic [1:0]  input_configuration,
  output logic        input_ready,

  // FIFO write port
  output logic        fifo_write_valid,
  output logic [22:0] fifo_write_data,
  input  logic        fifo_write_ready
);

  logic start_pending;
  logic pass;

  // Drop everything while the FIFO is offline, and wait for channel 0 after it
  assign input_ready = !online || !fifo_write_valid || fifo_write_ready;
  assign pass = online && input_valid && input_ready && (!start_pending || (input_channel == 3'd0));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fifo_write_valid <= 1'b0;
      start_pending <= 1'b1;
    end else if (!online) begin
      fifo_write_valid <= 1'b0;
      start_pending <= 1'b1;
    end else begin
      if (pass) begin
        fifo_write_valid <= 1'b1;
      end else if (fifo_write_ready) begin
        fifo_write_valid <= 1'b0;
      end
      if (restart) begin
        start_pending <= 1'b1;
      end else if (pass) begin
        start_pending <= 1'b0;
      end
    end
  end

  // Mark the first sample after a reset or restart with the start bit
  logic data_clock;

  ha_clock_gate u_data_gate (
    .clock       (clock),
    .enable      (pass),
    .test_enable (test_enable),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    fifo_write_data <= {input_lock, input_configuration, start_pending, input_channel, input_sample};
  end

endmodule
