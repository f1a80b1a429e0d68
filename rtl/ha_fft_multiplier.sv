// Complex twiddle multiplier
module ha_fft_multiplier (
  input  logic        clock,
  input  logic        test_enable,
  input  logic        multiply_enable,
  input  logic        sum_enable,
  input  logic        round_enable,
  input  logic [17:0] value_real,
  input  logic [17:0] value_imag,
  input  logic [18:0] value_sum,
  input  logic [16:0] twiddle_real,
  input  logic [17:0] twiddle_difference,
  input  logic [17:0] twiddle_sum,
  output logic [37:0] result
);

  // Three products: k1 = wr (yr + yi), k2 = yr (wi - wr) and k3 = yi (wr + wi) give
  // yr wr - yi wi = k1 - k3 and yr wi + yi wr = k1 + k2. Both operands of each product
  // are split into a signed upper part and an unsigned nine-bit lower part, and no stage
  // holds a carry chain longer than 20 bits.
  localparam int PRODUCTS = 3;

  logic [PRODUCTS-1:0][18:0]      value;
  logic [PRODUCTS-1:0][17:0]      twiddle;

  logic [PRODUCTS-1:0][17:0]      low_low;
  logic [PRODUCTS-1:0][19:0]      high_low;
  logic [PRODUCTS-1:0][18:0]      low_high;
  logic [PRODUCTS-1:0][18:0]      high_high;
  logic [36:0]                    next_real_sum;
  logic [36:0]                    next_real_carry;
  logic [36:0]                    next_imag_sum;
  logic [36:0]                    next_imag_carry;
  logic [19:0]                    real_sum;
  logic [19:0]                    real_carry;
  logic                           real_low;
  logic [19:0]                    imag_sum;
  logic [19:0]                    imag_carry;
  logic                           imag_low;

  logic                           multiply_clock;
  logic                           sum_clock;
  logic                           round_clock;

  // Pick part 3, 2, 1 or 0 of a product at its weight: upper times upper, the two cross
  // parts, lower times lower
  function automatic logic [36:0] product_part(input logic [18:0] high_high_part,
                                               input logic [19:0] high_low_part,
                                               input logic [18:0] low_high_part,
                                               input logic [17:0] low_low_part,
                                               input int part);
    case (part)
      3:       product_part = 37'(signed'(high_high_part)) << 18;
      2:       product_part = 37'(signed'(high_low_part)) << 9;
      1:       product_part = 37'(signed'(low_high_part)) << 9;
      default: product_part = 37'(low_low_part);
    endcase
  endfunction

  // Add three words as a sum word and a carry word
  function automatic logic [73:0] compress(input logic [36:0] first, input logic [36:0] second,
                                           input logic [36:0] third);
    compress = {((first & second) | (first & third) | (second & third)) << 1, first ^ second ^ third};
  endfunction

  // Reduce eight words and a constant through four carry-save levels
  function automatic logic [73:0] reduce(input logic [7:0][36:0] terms, input logic [36:0] constant);
    logic [36:0] sum_one;
    logic [36:0] carry_one;
    logic [36:0] sum_two;
    logic [36:0] carry_two;
    logic [36:0] sum_three;
    logic [36:0] carry_three;
    logic [36:0] sum_four;
    logic [36:0] carry_four;
    logic [36:0] sum_five;
    logic [36:0] carry_five;
    logic [36:0] sum_six;
    logic [36:0] carry_six;

    {carry_one, sum_one} = compress(terms[0], terms[1], terms[2]);
    {carry_two, sum_two} = compress(terms[3], terms[4], terms[5]);
    {carry_three, sum_three} = compress(terms[6], terms[7], constant);
    {carry_four, sum_four} = compress(sum_one, carry_one, sum_two);
    {carry_five, sum_five} = compress(carry_two, sum_three, carry_three);
    {carry_six, sum_six} = compress(sum_four, carry_four, sum_five);
    reduce = compress(sum_six, carry_six, carry_five);
  endfunction

  // Carry out of bits 16:0 of a sum word and a carry word
  function automatic logic low_carry(input logic [36:0] sum, input logic [36:0] carry);
    logic [17:0] low;
    low = 18'(sum[16:0]) + 18'(carry[16:0]);
    low_carry = low[17];
  endfunction

  assign value = {19'(signed'(value_imag)), 19'(signed'(value_real)), value_sum};
  assign twiddle = {twiddle_sum, twiddle_difference, 18'(signed'(twiddle_real))};

  // Stage one: four part products of each product
  ha_clock_gate u_multiply_gate (
    .clock       (clock),
    .enable      (multiply_enable),
    .test_enable (test_enable),
    .gated_clock (multiply_clock)
  );

  always_ff @(posedge multiply_clock) begin
    for (int index = 0; index < PRODUCTS; index++) begin
      low_low[index] <= value[index][8:0] * twiddle[index][8:0];
      high_low[index] <= 20'(signed'(value[index][18:9]) * signed'({1'b0, twiddle[index][8:0]}));
      low_high[index] <= 19'(signed'({1'b0, value[index][8:0]}) * signed'(twiddle[index][17:9]));
      high_high[index] <= 19'(signed'(value[index][18:9]) * signed'(twiddle[index][17:9]));
    end
  end

  // Stage two: reduce each output's eight part products and its constant to a sum word
  // and a carry word, and resolve the carry out of bits 16:0, which lie below the result.
  // The parts of k3 are subtracted as inverted words, with four added to the constant.
  always_comb begin
    logic [7:0][36:0] real_terms;
    logic [7:0][36:0] imag_terms;

    for (int part = 0; part < 4; part++) begin
      real_terms[part] = product_part(high_high[0], high_low[0], low_high[0], low_low[0], part);
      imag_terms[part] = real_terms[part];
      real_terms[part + 4] = ~product_part(high_high[2], high_low[2], low_high[2], low_low[2], part);
      imag_terms[part + 4] = product_part(high_high[1], high_low[1], low_high[1], low_low[1], part);
    end

    {next_real_carry, next_real_sum} = reduce(real_terms, 37'd65540);
    {next_imag_carry, next_imag_sum} = reduce(imag_terms, 37'd65536);
  end

  ha_clock_gate u_sum_gate (
    .clock       (clock),
    .enable      (sum_enable),
    .test_enable (test_enable),
    .gated_clock (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    real_sum <= next_real_sum[36:17];
    real_carry <= next_real_carry[36:17];
    real_low <= low_carry(next_real_sum, next_real_carry);
    imag_sum <= next_imag_sum[36:17];
    imag_carry <= next_imag_carry[36:17];
    imag_low <= low_carry(next_imag_sum, next_imag_carry);
  end

  // Stage three: add the upper words, which scales by 2^-17 with the rounding already in;
  // saturation is left to the write stage
  ha_clock_gate u_round_gate (
    .clock       (clock),
    .enable      (round_enable),
    .test_enable (test_enable),
    .gated_clock (round_clock)
  );

  always_ff @(posedge round_clock) begin
    result <= {19'(imag_sum + imag_carry + 20'(imag_low)), 19'(real_sum + real_carry + 20'(real_low))};
  end

endmodule
