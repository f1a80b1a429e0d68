// Complex twiddle multiplier
module ha_fft_multiplier (
  input  logic        clock,
  input  logic        test_enable,
  input  logic        multiply_enable,
  input  logic        round_enable,
  input  logic [17:0] value_real,
  input  logic [17:0] value_imag,
  input  logic [16:0] twiddle_real,
  input  logic [16:0] twiddle_imag,
  output logic [37:0] result
);

  localparam int PARTS = 3;

  logic signed [17:0]            y_real;
  logic signed [17:0]            y_imag;
  logic [PARTS-1:0][6:0]         w_real;
  logic [PARTS-1:0][6:0]         w_imag;

  logic [PARTS-1:0][24:0]        real_real;
  logic [PARTS-1:0][24:0]        imag_imag;
  logic [PARTS-1:0][24:0]        real_imag;
  logic [PARTS-1:0][24:0]        imag_real;

  logic [35:0]                   product_real;
  logic [35:0]                   product_imag;
  logic signed [18:0]            rounded_real;
  logic signed [18:0]            rounded_imag;

  logic                          multiply_clock;
  logic                          round_clock;

  // Add three words as a sum word and a carry word
  function automatic logic [71:0] compress(input logic [35:0] first,
                                           input logic [35:0] second,
                                           input logic [35:0] third);
    compress = {((first & second) | (first & third) | (second & third)) << 1, first ^ second ^ third};
  endfunction

  // Add the partial products and a constant through four carry-save levels and one adder
  function automatic logic [35:0] add_partials(input logic [5:0][35:0] partial,
                                               input logic [35:0] constant);
    logic [35:0] sum_one;
    logic [35:0] carry_one;
    logic [35:0] sum_two;
    logic [35:0] carry_two;
    logic [35:0] sum_three;
    logic [35:0] carry_three;
    logic [35:0] sum_four;
    logic [35:0] carry_four;
    logic [35:0] sum_five;
    logic [35:0] carry_five;

    {carry_one, sum_one} = compress(partial[0], partial[1], partial[2]);
    {carry_two, sum_two} = compress(partial[3], partial[4], partial[5]);
    {carry_three, sum_three} = compress(sum_one, carry_one, sum_two);
    {carry_four, sum_four} = compress(sum_three, carry_three, carry_two);
    {carry_five, sum_five} = compress(sum_four, carry_four, constant);
    add_partials = sum_five + carry_five;
  endfunction

  // Place a part's product at its weight, inverted when it is subtracted
  function automatic logic [35:0] weigh(input logic [24:0] product, input int part,
                                        input logic invert);
    weigh = (36'(signed'(product)) << (part == 2 ? 11 : part == 1 ? 5 : 0)) ^ {36{invert}};
  endfunction

  // Split the twiddle in three (signed bits 16:11, unsigned 10:5 and 4:0) so that each
  // first-stage product stays short
  assign y_real = signed'(value_real);
  assign y_imag = signed'(value_imag);
  assign w_real = {7'(signed'(twiddle_real[16:11])), {1'b0, twiddle_real[10:5]}, {2'b0, twiddle_real[4:0]}};
  assign w_imag = {7'(signed'(twiddle_imag[16:11])), {1'b0, twiddle_imag[10:5]}, {2'b0, twiddle_imag[4:0]}};

  // Stage one: twelve partial products
  ha_clock_gate u_multiply_gate (
    .clock       (clock),
    .enable      (multiply_enable),
    .test_enable (test_enable),
    .gated_clock (multiply_clock)
  );

  always_ff @(posedge multiply_clock) begin
    for (int part = 0; part < PARTS; part++) begin
      real_real[part] <= 25'(y_real * signed'(w_real[part]));
      imag_imag[part] <= 25'(y_imag * signed'(w_imag[part]));
      real_imag[part] <= 25'(y_real * signed'(w_imag[part]));
      imag_real[part] <= 25'(y_imag * signed'(w_real[part]));
    end
  end

  // Stage two: sum, round by 2^16 and scale by 2^-17, leaving saturation to the write
  // crossbar cycle; the imaginary products are subtracted as inverted words with three
  // added to the rounding constant
  assign product_real = add_partials({weigh(real_real[2], 2, 1'b0), weigh(real_real[1], 1, 1'b0),
                                      weigh(real_real[0], 0, 1'b0), weigh(imag_imag[2], 2, 1'b1),
                                      weigh(imag_imag[1], 1, 1'b1), weigh(imag_imag[0], 0, 1'b1)},
                                     36'd65539);
  assign product_imag = add_partials({weigh(real_imag[2], 2, 1'b0), weigh(real_imag[1], 1, 1'b0),
                                      weigh(real_imag[0], 0, 1'b0), weigh(imag_real[2], 2, 1'b0),
                                      weigh(imag_real[1], 1, 1'b0), weigh(imag_real[0], 0, 1'b0)},
                                     36'd65536);
  assign rounded_real = 19'(product_real >> 17);
  assign rounded_imag = 19'(product_imag >> 17);

  ha_clock_gate u_round_gate (
    .clock       (clock),
    .enable      (round_enable),
    .test_enable (test_enable),
    .gated_clock (round_clock)
  );

  always_ff @(posedge round_clock) begin
    result <= {rounded_imag, rounded_real};
  end

endmodule
