// Interpolator engine
module ha_interpolator (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,

  // Control
  input  logic        bypass,
  input  logic        restart,
  input  logic        coefficients_valid,
  input  logic [23:0] step,
  input  logic        locked,
  input  logic [1:0]  configuration_number,
  output logic        issuing,
  output logic        busy,
  output logic        round_start,

  // Samples
  input  logic        sample_valid,
  input  logic [2:0]  sample_channel,
  input  logic [23:0] sample_data,
  output logic        sample_take,

  // Coefficient table access
  input  logic        coefficient_access,
  input  logic        coefficient_write,
  input  logic [8:0]  coefficient_address,
  input  logic [15:0] coefficient_write_data,
  output logic        coefficient_done,
  output logic [15:0] coefficient_read_data,

  // Results
  output logic        result_valid,
  output logic [2:0]  result_channel,
  output logic [15:0] result_sample,
  output logic        result_lock,
  output logic [1:0]  result_configuration,
  input  logic        result_ready
);

  localparam logic [25:0] FIRST_POSITION = 26'd15 << 20;

  // Position and sample counts, both modulo 64 samples
  logic [25:0]     position;
  logic [7:0][5:0] sample_count;
  logic [7:0]      channel_ready;
  logic            samples_ready;

  for (genvar index = 0; index < 8; index++) begin : g_channel_ready
    logic [5:0] shortfall;

    assign shortfall = position[25:20] - sample_count[index];
    assign channel_ready[index] = shortfall[5];
  end

  assign samples_ready = &channel_ready;

  // Decide between a round, a history write and a table access
  logic access_pending;
  logic access_start;
  logic access_issue;
  logic access_read;
  logic access_data;
  logic access_active;

  assign access_active = access_issue || access_read || access_data;
  assign access_start = access_pending && !issuing;
  assign round_start = !bypass && !busy && samples_ready && coefficients_valid
                       && !access_pending && !access_active;
  // Take no sample once a round is due, so that the round and the loop have seen
  // exactly the samples up to the round's index.
  assign sample_take = !bypass && sample_valid && !issuing && !samples_ready;

  // Run the round
  logic [6:0] tap;
  logic [4:0] round_index;
  logic [4:0] round_phase;
  logic       halt;
  logic       issue;
  logic       result_taken;

  // Stop issuing while a result waits. Fewer than sixteen taps are in flight,
  // so no second result can finish meanwhile.
  assign halt = result_valid && !result_ready;
  assign issue = issuing && !halt;
  assign result_taken = result_valid && result_ready;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      issuing <= 1'b0;
      tap <= 7'd0;
    end else if (round_start) begin
      busy <= 1'b1;
      issuing <= 1'b1;
      tap <= 7'd0;
    end else begin
      if (issue) begin
        tap <= tap + 7'd1;
      end
      if (issue && (tap == 7'd127)) begin
        issuing <= 1'b0;
      end
      if (result_taken && (result_channel == 3'd7)) begin
        busy <= 1'b0;
      end
    end
  end

  // Gate the position and the round's settings between rounds
  // Both gates below also open during reset, because a reset that is already low
  // at the start gives the simulator no edge to clear these registers with.
  logic round_clock;

  ha_clock_gate u_round_gate (
    .clock       (clock),
    .enable      (round_start || restart || !reset_n),
    .test_enable (test_enable),
    .gated_clock (round_clock)
  );

  always_ff @(posedge round_clock or negedge reset_n) begin
    if (!reset_n) begin
      position <= FIRST_POSITION;
      round_index <= 5'd0;
      round_phase <= 5'd0;
      result_lock <= 1'b0;
      result_configuration <= 2'd0;
    end else if (restart) begin
      position <= FIRST_POSITION;
    end else if (round_start) begin
      position <= position + 26'(step);
      round_index <= position[24:20];
      round_phase <= position[19:15];
      result_lock <= locked;
      result_configuration <= configuration_number;
    end
  end

  // Count samples, gated while none is taken
  logic sample_clock;

  ha_clock_gate u_sample_gate (
    .clock       (clock),
    .enable      (sample_take || restart || !reset_n),
    .test_enable (test_enable),
    .gated_clock (sample_clock)
  );

  always_ff @(posedge sample_clock or negedge reset_n) begin
    if (!reset_n) begin
      sample_count <= '0;
    end else if (restart) begin
      sample_count <= '0;
    end else if (sample_take) begin
      sample_count[sample_channel] <= sample_count[sample_channel] + 6'd1;
    end
  end

  // Queue table accesses for the free memory
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      access_pending <= 1'b0;
      access_issue <= 1'b0;
      access_read <= 1'b0;
      access_data <= 1'b0;
      coefficient_done <= 1'b0;
    end else begin
      if (coefficient_access) begin
        access_pending <= 1'b1;
      end else if (access_start) begin
        access_pending <= 1'b0;
      end
      access_issue <= access_start;
      access_read <= access_issue;
      access_data <= access_read;
      coefficient_done <= access_data;
    end
  end

  // Drive the memories from registers
  logic        history_enable;
  logic        history_write;
  logic [7:0]  history_address;
  logic [23:0] history_write_data;
  logic [31:0] history_read_data;
  logic        coefficient_enable;
  logic        coefficient_write_enable;
  logic [8:0]  coefficient_memory_address;
  logic [15:0] coefficient_memory_write_data;
  logic [15:0] coefficient_memory_read_data;
  logic [4:0]  history_index;

  assign history_index = round_index - 5'(tap[3:0]);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      history_enable <= 1'b0;
      history_write <= 1'b0;
      history_address <= 8'd0;
      coefficient_enable <= 1'b0;
      coefficient_write_enable <= 1'b0;
      coefficient_memory_address <= 9'd0;
    end else begin
      history_enable <= issue || sample_take;
      history_write <= sample_take;
      if (issue) begin
        history_address <= {tap[6:4], history_index};
      end else begin
        history_address <= {sample_channel, sample_count[sample_channel][4:0]};
      end
      coefficient_enable <= (issue && (tap[6:4] == 3'd0)) || access_start;
      coefficient_write_enable <= access_start && coefficient_write;
      if (issue) begin
        coefficient_memory_address <= {round_phase, tap[3:0]};
      end else begin
        coefficient_memory_address <= coefficient_address;
      end
    end
  end

  // Load the history word with a sample and the table word with a table access
  logic write_data_clock;

  ha_clock_gate u_write_data_gate (
    .clock       (clock),
    .enable      (access_start),
    .test_enable (test_enable),
    .gated_clock (write_data_clock)
  );

  always_ff @(posedge sample_clock) begin
    history_write_data <= sample_data;
  end

  always_ff @(posedge write_data_clock) begin
    coefficient_memory_write_data <= coefficient_write_data;
  end

  ha_sram_256x32 u_history (
    .clock      (clock),
    .enable     (history_enable),
    .write      (history_write),
    .address    (history_address),
    .write_data ({8'd0, history_write_data}),
    .write_mask ('1),
    .read_data  (history_read_data)
  );

  ha_sram_512x16 u_coefficients (
    .clock      (clock),
    .enable     (coefficient_enable),
    .write      (coefficient_write_enable),
    .address    (coefficient_memory_address),
    .write_data (coefficient_memory_write_data),
    .write_mask ('1),
    .read_data  (coefficient_memory_read_data)
  );

  // Track each tap through the memories and the multiplier
  logic issue_valid;
  logic read_valid;
  logic data_valid;
  logic partial_valid;
  logic product_valid;
  logic sum_last;
  logic [3:0] term;
  logic buffer_fill;
  logic [3:0] read_term;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_last <= 1'b0;
      term <= 4'd0;
      buffer_fill <= 1'b0;
      read_term <= 4'd0;
    end else begin
      issue_valid <= issue;
      read_valid <= issue_valid;
      data_valid <= read_valid;
      partial_valid <= data_valid;
      product_valid <= partial_valid;
      sum_last <= product_valid && (term == 4'd15);
      if (product_valid) begin
        term <= term + 4'd1;
      end
      buffer_fill <= issue_valid && coefficient_enable;
      read_term <= coefficient_memory_address[3:0];
    end
  end

  // Keep channel 0's coefficients for the other seven channels
  // Each word is written in the cycle that the memory returns it for channel 0, and
  // read at the same stage by channels 1 to 7, which make no read of their own.
  logic [15:0][15:0] coefficient_buffer;
  logic              buffer_read;

  assign buffer_read = read_valid && !buffer_fill;

  for (genvar word = 0; word < 16; word++) begin : g_buffer
    logic        word_clock;
    logic [15:0] stored;

    ha_clock_gate u_gate (
      .clock       (clock),
      .enable      (buffer_fill && (read_term == 4'(word))),
      .test_enable (test_enable),
      .gated_clock (word_clock)
    );

    always_ff @(posedge word_clock) begin
      stored <= coefficient_memory_read_data;
    end

    assign coefficient_buffer[word] = stored;
  end

  // Gate the multiplier pipeline while no tap or access is in flight
  logic pipeline_clock;
  logic sum_clock;

  ha_clock_gate u_pipeline_gate (
    .clock       (clock),
    .enable      (read_valid || data_valid || partial_valid || access_read),
    .test_enable (test_enable),
    .gated_clock (pipeline_clock)
  );

  ha_clock_gate u_sum_gate (
    .clock       (clock),
    .enable      (product_valid),
    .test_enable (test_enable),
    .gated_clock (sum_clock)
  );

  // Multiply 24 by 16 bits in two stages, split on the coefficient's bytes
  logic signed [23:0] history_value;
  logic signed [15:0] coefficient_value;
  logic signed [31:0] product_high;
  logic signed [31:0] product_low;
  logic signed [39:0] product;
  logic signed [43:0] sum;

  always_ff @(posedge pipeline_clock) begin
    history_value <= history_read_data[23:0];
    coefficient_value <= buffer_read ? coefficient_buffer[read_term] : coefficient_memory_read_data;
    product_high <= history_value * $signed(coefficient_value[15:8]);
    product_low <= history_value * $signed({1'b0, coefficient_value[7:0]});
    product <= $signed({product_high, 8'd0}) + 40'(product_low);
  end

  // Accumulate the sixteen terms of a channel
  always_ff @(posedge sum_clock) begin
    if (term == 4'd0) begin
      sum <= 44'(product);
    end else begin
      sum <= sum + 44'(product);
    end
  end

  // Round and saturate the finished sum
  logic [21:0] sum_rounded;
  logic [15:0] sum_saturated;

  assign sum_rounded = sum[43:22] + 22'd1;

  always_comb begin
    if (!sum_rounded[21] && (sum_rounded[20:16] != 5'd0)) begin
      sum_saturated = 16'h7FFF;
    end else if (sum_rounded[21] && (sum_rounded[20:16] != 5'h1F)) begin
      sum_saturated = 16'h8000;
    end else begin
      sum_saturated = sum_rounded[16:1];
    end
  end

  // Hold each result for the output stage
  logic [2:0] result_count;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
      result_count <= 3'd0;
      result_channel <= 3'd0;
    end else if (sum_last) begin
      result_valid <= 1'b1;
      result_count <= result_count + 3'd1;
      result_channel <= result_count;
    end else if (result_ready) begin
      result_valid <= 1'b0;
    end
  end

  logic result_clock;

  ha_clock_gate u_result_gate (
    .clock       (clock),
    .enable      (sum_last),
    .test_enable (test_enable),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_sample <= sum_saturated;
  end

  // Answer table accesses, a write with the written value
  logic read_data_clock;

  ha_clock_gate u_read_data_gate (
    .clock       (clock),
    .enable      (access_data),
    .test_enable (test_enable),
    .gated_clock (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    coefficient_read_data <= coefficient_write ? coefficient_write_data : coefficient_value;
  end

  // Check that a round keeps one phase and one position
  assert property (@(posedge clock) disable iff (!reset_n)
                   busy |=> $stable(round_phase) && $stable(round_index) && $stable(position))
    else $error("interpolator round changed its phase or position");

  assert property (@(posedge clock) disable iff (!reset_n)
                   issue_valid |-> coefficient_memory_address[8:4] == round_phase)
    else $error("interpolator tap read another phase");

  // Check each buffered coefficient against the table
  // The macro's simulation model is read directly, because these taps make no read. Tools that
  // read the macro as a black box cannot resolve that path, so the check stands outside synthesis.
`ifndef SYNTHESIS
  assert property (@(posedge clock) disable iff (!reset_n)
                   buffer_read |-> coefficient_buffer[read_term]
                                   == u_coefficients.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[{round_phase, read_term}])
    else $error("interpolator buffered coefficient differs from the table");
`endif

  // Check that a write never replaces a sample that the next round needs
  logic [5:0] write_lead;

  assign write_lead = sample_count[sample_channel] - position[25:20];

  assert property (@(posedge clock) disable iff (!reset_n)
                   sample_take |-> $signed(write_lead) <= 6'sd16)
    else $error("history write overran the interpolator");

  // Check that a result never overwrites one that waits
  assert property (@(posedge clock) disable iff (!reset_n) sum_last |-> !result_valid || result_ready)
    else $error("interpolator result overwritten");

endmodule
