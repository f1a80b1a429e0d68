// Second-gather twiddle rotator
module ha_fft_twiddle_rotator #(
  parameter int DELAY = 3
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,

  input  logic        input_valid,
  input  logic        input_butterfly,
  input  logic [1:0]  input_word,
  input  logic [16:0] input_real,
  input  logic [16:0] input_imag,
  input  logic        input_zero,
  input  logic        input_rotate,

  output logic        output_valid,
  output logic        output_butterfly,
  output logic [1:0]  output_word,
  output logic [16:0] output_real,
  output logic [16:0] output_imag,
  output logic        output_bypass
);

  localparam int EXTRA = DELAY - 3;
  localparam int WIDTH = 38;

  logic               sum_valid;
  logic               sum_butterfly;
  logic [1:0]         sum_word;
  logic               sum_bypass;
  logic               sum_rotate;
  logic signed [16:0] sum_real;
  logic signed [16:0] sum_imag;
  logic signed [16:0] sum_negative_real;
  logic signed [17:0] sum_plus;
  logic signed [17:0] sum_minus;

  logic               partial_valid;
  logic               partial_butterfly;
  logic [1:0]         partial_word;
  logic               partial_bypass;
  logic               partial_rotate;
  logic signed [16:0] partial_real;
  logic signed [16:0] partial_imag;
  logic signed [16:0] partial_negative_real;
  logic signed [33:0] plus_high;
  logic signed [33:0] plus_low;
  logic signed [33:0] minus_high;
  logic signed [33:0] minus_low;

  logic               rotated_valid;
  logic [WIDTH-1:0]   rotated;
  logic signed [16:0] rotated_real;
  logic signed [16:0] rotated_imag;
  logic signed [16:0] scaled_plus;
  logic signed [16:0] scaled_minus;
  logic signed [16:0] scaled_negative;

  logic               sum_clock;
  logic               partial_clock;
  logic               rotated_clock;

  // Multiply by 23170 / 32768 in two halves: 2^15 - 2^13 - 2^11 and 2^9 + 2^7 + 2^1
  function automatic logic signed [33:0] high_part(input logic signed [17:0] value);
    high_part = (34'(value) <<< 15) - (34'(value) <<< 13) - (34'(value) <<< 11);
  endfunction

  function automatic logic signed [33:0] low_part(input logic signed [17:0] value);
    low_part = (34'(value) <<< 9) + (34'(value) <<< 7) + (34'(value) <<< 1);
  endfunction

  // Round by 2^14, scale by 2^-15 and saturate; the product of -v is ~high + ~low + 2
  function automatic logic signed [16:0] round_saturate(input logic signed [33:0] high,
                                                       input logic signed [33:0] low,
                                                       input logic negate);
    logic signed [33:0] total;
    logic signed [18:0] shifted;
    if (negate) begin
      total = ~high + ~low + 34'sd16386;
    end else begin
      total = high + low + 34'sd16384;
    end
    shifted = 19'(total >>> 15);
    if (shifted > 19'sd32767) begin
      round_saturate = 17'sd32767;
    end else if (shifted < -19'sd32768) begin
      round_saturate = -17'sd32768;
    end else begin
      round_saturate = 17'(shifted);
    end
  endfunction

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
      partial_valid <= 1'b0;
      rotated_valid <= 1'b0;
    end else begin
      sum_valid <= input_valid;
      partial_valid <= sum_valid;
      rotated_valid <= partial_valid;
    end
  end

  // Form wr + wi and wi - wr
  ha_clock_gate u_sum_gate (
    .clock       (clock),
    .enable      (input_valid),
    .test_enable (test_enable),
    .gated_clock (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_butterfly <= input_butterfly;
    sum_word <= input_word;
    sum_bypass <= input_zero && !input_rotate;
    sum_rotate <= input_rotate;
    sum_real <= input_real;
    sum_imag <= input_imag;
    sum_negative_real <= -signed'(input_real);
    sum_plus <= 18'(signed'(input_real)) + 18'(signed'(input_imag));
    sum_minus <= 18'(signed'(input_imag)) - 18'(signed'(input_real));
  end

  // Split each constant product in two halves
  ha_clock_gate u_partial_gate (
    .clock       (clock),
    .enable      (sum_valid),
    .test_enable (test_enable),
    .gated_clock (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    partial_butterfly <= sum_butterfly;
    partial_word <= sum_word;
    partial_bypass <= sum_bypass;
    partial_rotate <= sum_rotate;
    partial_real <= sum_real;
    partial_imag <= sum_imag;
    partial_negative_real <= sum_negative_real;
    plus_high <= high_part(sum_plus);
    plus_low <= low_part(sum_plus);
    minus_high <= high_part(sum_minus);
    minus_low <= low_part(sum_minus);
  end

  // Rotate word 1 by W8^2, word 2 by W8 and word 3 by W8^3
  assign scaled_plus = round_saturate(plus_high, plus_low, 1'b0);
  assign scaled_minus = round_saturate(minus_high, minus_low, 1'b0);
  assign scaled_negative = round_saturate(plus_high, plus_low, 1'b1);

  always_comb begin
    rotated_real = partial_real;
    rotated_imag = partial_imag;
    if (partial_rotate) begin
      case (partial_word)
        2'd1: begin
          rotated_real = partial_imag;
          rotated_imag = partial_negative_real;
        end
        2'd2: begin
          rotated_real = scaled_plus;
          rotated_imag = scaled_minus;
        end
        default: begin
          rotated_real = scaled_minus;
          rotated_imag = scaled_negative;
        end
      endcase
    end
  end

  ha_clock_gate u_rotated_gate (
    .clock       (clock),
    .enable      (partial_valid),
    .test_enable (test_enable),
    .gated_clock (rotated_clock)
  );

  always_ff @(posedge rotated_clock) begin
    rotated <= {partial_butterfly, partial_word, partial_bypass, rotated_real, rotated_imag};
  end

  // Hold the stream longer when both gathers of a period run on one lane
  generate
    if (EXTRA > 0) begin : g_delay
      logic [EXTRA:0]            delay_valid;
      logic [EXTRA:0][WIDTH-1:0] delay_data;

      assign delay_valid[0] = rotated_valid;
      assign delay_data[0] = rotated;

      for (genvar index = 1; index <= EXTRA; index++) begin : g_stage
        logic stage_clock;

        always_ff @(posedge clock or negedge reset_n) begin
          if (!reset_n) begin
            delay_valid[index] <= 1'b0;
          end else begin
            delay_valid[index] <= delay_valid[index-1];
          end
        end

        ha_clock_gate u_stage_gate (
          .clock       (clock),
          .enable      (delay_valid[index-1]),
          .test_enable (test_enable),
          .gated_clock (stage_clock)
        );

        logic [WIDTH-1:0] data;

        always_ff @(posedge stage_clock) begin
          data <= delay_data[index-1];
        end

        assign delay_data[index] = data;
      end

      assign output_valid = delay_valid[EXTRA];
      assign {output_butterfly, output_word, output_bypass, output_real, output_imag} = delay_data[EXTRA];
    end else begin : g_direct
      assign output_valid = rotated_valid;
      assign {output_butterfly, output_word, output_bypass, output_real, output_imag} = rotated;
    end
  endgenerate

endmodule
