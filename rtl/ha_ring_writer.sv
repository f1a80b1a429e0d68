// Ring writer
module ha_ring_writer (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        system_60hz,

  // Sample FIFO
  input  logic        fifo_valid,
  input  logic [22:0] fifo_data,
  output logic        fifo_ready,

  // Windows that still read the ring
  input  logic        protect_valid_0,
  input  logic [3:0]  protect_end_0,
  input  logic [3:0]  protect_pairs_0,
  input  logic        protect_valid_1,
  input  logic [3:0]  protect_end_1,
  input  logic        window_waiting,

  // Restarts and window closes
  output logic        restart,
  output logic        window_close,
  output logic [3:0]  window_end,
  output logic        window_clean,
  output logic        window_locked,
  output logic [1:0]  window_configuration,
  output logic        window_system,

  // Ring write
  output logic        write_valid,
  output logic [1:0]  write_bank,
  output logic [9:0]  write_address,
  output logic [3:0]  write_lane,
  output logic [15:0] write_sample
);

  localparam logic [3:0] HOPS_PER_WINDOW = 4'd12;

  // Take samples from the FIFO
  logic        sample_valid;
  logic        sample_lock;
  logic [1:0]  sample_configuration;
  logic        sample_start;
  logic [2:0]  sample_channel;
  logic [15:0] sample_value;
  logic        take;
  logic        accept;
  logic        sample_clock;

  assign fifo_ready = !sample_valid || accept;
  assign take = fifo_valid && fifo_ready;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
    end else if (fifo_ready) begin
      sample_valid <= fifo_valid;
    end
  end

  ha_clock_gate u_sample_gate (
    .clock       (clock),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clock (sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    sample_lock <= fifo_data[22];
    sample_configuration <= fifo_data[21:20];
    sample_start <= fifo_data[19];
    sample_channel <= fifo_data[18:16];
    sample_value <= fifo_data[15:0];
  end

  // Count samples and hops
  logic             accept_clock;
  logic [7:0][10:0] count;
  logic [7:0]       hop_reached;
  logic [3:0]       hops;
  logic [10:0]      position;
  logic [1:0]       pair;
  logic [7:0]       reached_with_sample;
  logic             hop_completes;
  logic             window_completes;

  assign position = sample_start ? 11'd0 : count[sample_channel];
  assign pair = sample_channel[1:0];
  assign reached_with_sample = hop_reached | (8'b1 << sample_channel);
  assign hop_completes = !sample_start && (&position[6:0]) && (&reached_with_sample);
  assign window_completes = hop_completes && hops >= HOPS_PER_WINDOW - 4'd1;

  // Check ring space behind each protected window
  // A position is free when it lies in the 512 samples after a window's end,
  // counted modulo the 2,048-sample ring, so the test also holds across a restart.
  // The window that closed at the last edge enters the scheduler's queue only at
  // the next edge, so while window_close is high its end is checked here.
  logic [3:0] distance_0;
  logic [3:0] distance_1;
  logic [3:0] distance_closed;
  logic       clear_0;
  logic       clear_1;
  logic       clear_closed;
  logic       hold_window;

  assign distance_0 = position[10:7] - protect_end_0;
  assign distance_1 = position[10:7] - protect_end_1;
  assign distance_closed = position[10:7] - window_end;
  assign clear_0 = !protect_valid_0 || !protect_pairs_0[pair] || distance_0[3:2] == 2'b00;
  assign clear_1 = !protect_valid_1 || distance_1[3:2] == 2'b00;
  assign clear_closed = !window_close || distance_closed[3:2] == 2'b00;
  assign hold_window = window_completes && (window_waiting || window_close);
  assign accept = sample_valid && clear_0 && clear_1 && clear_closed && !hold_window;

  // Clock the counters, hop flags and runs only on an accepted sample
  // The ring write registers below share this gate.
  ha_clock_gate u_write_gate (
    .clock       (clock),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clock (accept_clock)
  );

  always_ff @(posedge accept_clock or negedge reset_n) begin
    if (!reset_n) begin
      count <= '0;
      hop_reached <= '0;
      hops <= '0;
    end else begin
      for (int channel = 0; channel < 8; channel++) begin
        if (sample_start) begin
          count[channel] <= (channel == int'(sample_channel)) ? 11'd1 : 11'd0;
        end else if (channel == int'(sample_channel)) begin
          count[channel] <= count[channel] + 11'd1;
        end
      end

      if (sample_start || hop_completes) begin
        hop_reached <= '0;
      end else if (&position[6:0]) begin
        hop_reached <= reached_with_sample;
      end

      if (sample_start) begin
        hops <= '0;
      end else if (hop_completes && hops != HOPS_PER_WINDOW) begin
        hops <= hops + 4'd1;
      end
    end
  end

  // Track the flags of each hop
  logic       hop_first;
  logic [1:0] hop_configuration;
  logic       hop_mixed;
  logic       hop_locked;
  logic [1:0] closing_configuration;
  logic       closing_mixed;
  logic       closing_locked;
  logic       opens_hop;

  assign opens_hop = sample_start || hop_first;
  assign closing_configuration = opens_hop ? sample_configuration : hop_configuration;
  assign closing_mixed = !opens_hop && (hop_mixed || sample_configuration != hop_configuration);
  assign closing_locked = opens_hop ? sample_lock : hop_locked && sample_lock;

  // Keep hop_first on the free clock, because it resets to one and a simulator that
  // starts with reset already low gives a gated register no reset edge.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      hop_first <= 1'b1;
    end else if (accept) begin
      hop_first <= hop_completes;
    end
  end

  always_ff @(posedge accept_clock or negedge reset_n) begin
    if (!reset_n) begin
      hop_configuration <= '0;
      hop_mixed <= 1'b0;
      hop_locked <= 1'b0;
    end else begin
      hop_configuration <= closing_configuration;
      hop_mixed <= closing_mixed;
      hop_locked <= closing_locked;
    end
  end

  // Count runs of clean and locked hops
  logic [3:0] clean_run;
  logic [3:0] locked_run;
  logic [1:0] run_configuration;
  logic [3:0] clean_run_next;
  logic [3:0] locked_run_next;
  logic       hop_good;

  assign hop_good = !closing_mixed && closing_locked;

  always_comb begin
    if (!hop_good) begin
      clean_run_next = 4'd0;
    end else if (clean_run != 4'd0 && closing_configuration == run_configuration) begin
      clean_run_next = (clean_run == HOPS_PER_WINDOW) ? clean_run : clean_run + 4'd1;
    end else begin
      clean_run_next = 4'd1;
    end

    if (!closing_locked) begin
      locked_run_next = 4'd0;
    end else begin
      locked_run_next = (locked_run == HOPS_PER_WINDOW) ? locked_run : locked_run + 4'd1;
    end
  end

  always_ff @(posedge accept_clock or negedge reset_n) begin
    if (!reset_n) begin
      clean_run <= '0;
      locked_run <= '0;
      run_configuration <= '0;
    end else if (sample_start) begin
      clean_run <= '0;
      locked_run <= '0;
    end else if (hop_completes) begin
      clean_run <= clean_run_next;
      locked_run <= locked_run_next;
      run_configuration <= closing_configuration;
    end
  end

  // Take the system of each new configuration
  // The register value is taken with the first sample of each configuration
  // number, because samples of the old number can still be in flight when the
  // register changes.
  logic [1:0] last_configuration;
  logic       system_current;
  logic       system_taken;
  logic       system_next;

  assign system_taken = sample_start || sample_configuration != last_configuration;
  assign system_next = system_taken ? system_60hz : system_current;

  always_ff @(posedge accept_clock or negedge reset_n) begin
    if (!reset_n) begin
      last_configuration <= '0;
      system_current <= 1'b0;
    end else begin
      last_configuration <= sample_configuration;
      system_current <= system_next;
    end
  end

  // Report restarts and window closes
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      restart <= 1'b0;
      window_close <= 1'b0;
    end else begin
      restart <= accept && sample_start;
      window_close <= accept && window_completes;
    end
  end

  always_ff @(posedge accept_clock or negedge reset_n) begin
    if (!reset_n) begin
      window_end <= '0;
      window_clean <= 1'b0;
      window_locked <= 1'b0;
      window_configuration <= '0;
      window_system <= 1'b0;
    end else if (window_completes) begin
      window_end <= position[10:7] + 4'd1;
      window_clean <= clean_run_next == HOPS_PER_WINDOW;
      window_locked <= locked_run_next == HOPS_PER_WINDOW;
      window_configuration <= closing_configuration;
      window_system <= system_next;
    end
  end

  // Register the ring write
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= accept;
    end
  end

  always_ff @(posedge accept_clock) begin
    write_bank <= pair;
    write_address <= position[10:1];
    write_lane <= 4'b0001 << {position[0], sample_channel[2]};
    write_sample <= sample_value;
  end

  // Check pair alignment at every window close
  assert property (@(posedge clock) disable iff (!reset_n)
    !window_close || count[3:0] == count[7:4])
    else $error("ring: voltage and current counts differ at a window close");

endmodule
