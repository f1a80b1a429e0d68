// Frequency-locked loop
module ha_fll (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        sample_valid,
  input  logic [2:0]  sample_channel,
  input  logic        sample_negative,
  input  logic [1:0]  channel,
  input  logic        system_60hz,
  input  logic        restart,
  output logic        locked,
  output logic [23:0] step,
  output logic [13:0] period,
  output logic        lock_lost
);

  localparam logic [23:0] NOMINAL_STEP = 24'd6553600;
  localparam logic [13:0] PERIOD_MINIMUM = 14'd8348;
  localparam logic [13:0] PERIOD_MAXIMUM = 14'd11294;

  // Find positive zero crossings on the watched channel
  logic watched;
  logic below_zero;
  logic crossing;

  assign watched = sample_valid && (sample_channel == {1'b0, channel});
  assign crossing = watched && below_zero && !sample_negative;

  // Clock the loop only on a watched sample, a restart or a reset
  // The gate is also opened during reset because step resets to a nonzero value, and a
  // simulator that starts with reset already low sees no reset edge.
  logic loop_clock;

  ha_clock_gate u_loop_gate (
    .clock       (clock),
    .enable      (watched || restart || !reset_n),
    .test_enable (test_enable),
    .gated_clock (loop_clock)
  );

  always_ff @(posedge loop_clock or negedge reset_n) begin
    if (!reset_n) begin
      below_zero <= 1'b0;
    end else if (restart) begin
      below_zero <= 1'b0;
    end else if (watched) begin
      below_zero <= sample_negative;
    end
  end

  // Count samples over ten or twelve crossings
  // The count divided by three is kept alongside, so that the exact step is
  // ready on the edge that ends the count and a round never waits for it.
  logic        counting;
  logic [3:0]  crossings;
  logic [13:0] count;
  logic [12:0] count_third;
  logic [1:0]  count_remainder;
  logic        count_full;
  logic        measure;

  assign count_full = count == 14'h3FFF;
  assign measure = crossing && counting && (crossings == (system_60hz ? 4'd11 : 4'd9));

  always_ff @(posedge loop_clock or negedge reset_n) begin
    if (!reset_n) begin
      counting <= 1'b0;
      crossings <= 4'd0;
      count <= 14'd0;
      count_third <= 13'd0;
      count_remainder <= 2'd0;
    end else if (restart) begin
      counting <= 1'b0;
      crossings <= 4'd0;
      count <= 14'd0;
      count_third <= 13'd0;
      count_remainder <= 2'd0;
    end else if ((crossing && !counting) || measure) begin
      counting <= 1'b1;
      crossings <= 4'd0;
      count <= 14'd1;
      count_third <= 13'd0;
      count_remainder <= 2'd1;
    end else if (watched && counting) begin
      if (crossing) begin
        crossings <= crossings + 4'd1;
      end
      if (!count_full) begin
        count <= count + 14'd1;
        if (count_remainder == 2'd2) begin
          count_third <= count_third + 13'd1;
          count_remainder <= 2'd0;
        end else begin
          count_remainder <= count_remainder + 2'd1;
        end
      end
    end
  end

  // Judge the new count against the range and the count before it
  logic               in_range;
  logic               steady;
  logic               previous_in_range;
  logic               locked_next;
  logic signed [14:0] difference;
  logic [10:0]        step_fraction;

  assign difference = $signed({1'b0, count}) - $signed({1'b0, period});
  assign in_range = (count >= PERIOD_MINIMUM) && (count <= PERIOD_MAXIMUM);
  assign steady = previous_in_range && (difference <= 15'sd8) && (difference >= -15'sd8);
  assign locked_next = in_range && steady;
  assign lock_lost = measure && locked && !locked_next;

  // Add floor(2048 r / 3) for the remainder r, so that step = floor(P * 2048 / 3)
  always_comb begin
    case (count_remainder)
      2'd1: step_fraction = 11'd682;
      2'd2: step_fraction = 11'd1365;
      default: step_fraction = 11'd0;
    endcase
  end

  always_ff @(posedge loop_clock or negedge reset_n) begin
    if (!reset_n) begin
      period <= 14'd0;
      previous_in_range <= 1'b0;
      step <= NOMINAL_STEP;
      locked <= 1'b0;
    end else if (restart) begin
      previous_in_range <= 1'b0;
      step <= NOMINAL_STEP;
      locked <= 1'b0;
    end else if (measure) begin
      period <= count;
      previous_in_range <= in_range;
      step <= in_range ? {count_third, step_fraction} : NOMINAL_STEP;
      locked <= locked_next;
    end
  end

  // Check that the divided count stays exact
  assert property (@(posedge clock) disable iff (!reset_n)
                   {count_third, 1'b0} + {1'b0, count_third} + 15'(count_remainder) == {1'b0, count})
    else $error("loop count divided by three went wrong");

endmodule
