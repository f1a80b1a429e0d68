// Stream B twiddle rotator
module ha_fft_twiddle_rotator (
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

  logic               sum_valid;
  logic               sum_butterfly;
  logic [1:0]         sum_word;
  logic               sum_bypass;
  logic               sum_scale;
  logic signed [17:0] sum_first;
  logic signed [17:0] sum_second;

  logic               product_valid;
  logic               product_butterfly;
  logic [1:0]         product_word;
  logic               product_bypass;
  logic               product_scale;
  logic signed [33:0] high_first;
  logic signed [33:0] low_first;
  logic signed [33:0] high_second;
  logic signed [33:0] low_second;
  logic signed [33:0] total_first;
  logic signed [33:0] total_second;

  logic               scaled_valid;
  logic               scaled_butterfly;
  logic [1:0]         scaled_word;
  logic               scaled_bypass;
  logic               scaled_scale;
  logic signed [17:0] scaled_first;
  logic signed [17:0] scaled_second;
  logic               scaled_tie;

  logic signed [16:0] next_real;
  logic signed [16:0] next_imag;

  logic               sum_clock;
  logic               product_clock;
  logic               scaled_clock;
  logic               output_clock;

  // Multiply by 23170 in two halves: 2^15 - 2^13 - 2^11 and 2^9 + 2^7 + 2^1
  function automatic logic signed [33:0] high_part(input logic signed [17:0] value);
    high_part = (34'(value) <<< 15) - (34'(value) <<< 13) - (34'(value) <<< 11);
  endfunction

  function automatic logic signed [33:0] low_part(input logic signed [17:0] value);
    low_part = (34'(value) <<< 9) + (34'(value) <<< 7) + (34'(value) <<< 1);
  endfunction

  function automatic logic signed [16:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      saturate = 17'sd32767;
    end else if (value < -18'sd32768) begin
      saturate = -17'sd32768;
    end else begin
      saturate = 17'(value);
    end
  endfunction

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
      product_valid <= 1'b0;
      scaled_valid <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      sum_valid <= input_valid;
      product_valid <= sum_valid;
      scaled_valid <= product_valid;
      output_valid <= scaled_valid;
    end
  end

  // Form wr + wi and wi - wr for words 2 and 3, (wi, -wr) for word 1, and pass the
  // twiddle of a period without rotation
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
    sum_scale <= input_rotate && (input_word != 2'd1);
    if (input_rotate && (input_word != 2'd1)) begin
      sum_first <= 18'(signed'(input_real)) + 18'(signed'(input_imag));
      sum_second <= 18'(signed'(input_imag)) - 18'(signed'(input_real));
    end else if (input_rotate) begin
      sum_first <= 18'(signed'(input_imag));
      sum_second <= -18'(signed'(input_real));
    end else begin
      sum_first <= 18'(signed'(input_real));
      sum_second <= 18'(signed'(input_imag));
    end
  end

  // Multiply both by 23170 in two halves
  ha_clock_gate u_product_gate (
    .clock       (clock),
    .enable      (sum_valid),
    .test_enable (test_enable),
    .gated_clock (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_butterfly <= sum_butterfly;
    product_word <= sum_word;
    product_bypass <= sum_bypass;
    product_scale <= sum_scale;
    if (sum_scale) begin
      high_first <= high_part(sum_first);
      low_first <= low_part(sum_first) + 34'sd16384;
      high_second <= high_part(sum_second);
      low_second <= low_part(sum_second) + 34'sd16384;
    end else begin
      high_first <= 34'(sum_first) <<< 15;
      low_first <= '0;
      high_second <= 34'(sum_second) <<< 15;
      low_second <= '0;
    end
  end

  // Round by 2^14, already in the lower half, and scale by 2^-15. A twiddle that is not
  // rotated was placed at 2^15 and comes out unchanged. The rounding of the negated sum
  // differs only where the low bits of the product are exactly 2^14, which the tie bit
  // records.
  assign total_first = high_first + low_first;
  assign total_second = high_second + low_second;

  ha_clock_gate u_scaled_gate (
    .clock       (clock),
    .enable      (product_valid),
    .test_enable (test_enable),
    .gated_clock (scaled_clock)
  );

  always_ff @(posedge scaled_clock) begin
    scaled_butterfly <= product_butterfly;
    scaled_word <= product_word;
    scaled_bypass <= product_bypass;
    scaled_scale <= product_scale;
    scaled_first <= 18'(total_first >>> 15);
    scaled_second <= 18'(total_second >>> 15);
    scaled_tie <= (total_first[14:0] == 15'd0);
  end

  // Word 2 takes (r(wr + wi), r(wi - wr)) and word 3 (r(wi - wr), r(-wr - wi))
  always_comb begin
    next_real = 17'(scaled_first);
    next_imag = 17'(scaled_second);
    if (scaled_scale) begin
      if (scaled_word == 2'd2) begin
        next_real = saturate(scaled_first);
        next_imag = saturate(scaled_second);
      end else begin
        next_real = saturate(scaled_second);
        next_imag = saturate(18'(signed'({17'd0, scaled_tie})) - scaled_first);
      end
    end
  end

  ha_clock_gate u_output_gate (
    .clock       (clock),
    .enable      (scaled_valid),
    .test_enable (test_enable),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    output_butterfly <= scaled_butterfly;
    output_word <= scaled_word;
    output_bypass <= scaled_bypass;
    output_real <= next_real;
    output_imag <= next_imag;
  end

endmodule
