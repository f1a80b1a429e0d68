// FFT lane
module ha_fft_lane #(
  parameter bit RADIX3 = 1'b1
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,

  // Gather words from the crossbar
  input  logic        load_valid,
  input  logic [1:0]  load_slot,
  input  logic [63:0] load_data,

  // Words waiting for their write-back
  input  logic        push_valid,
  input  logic [1:0]  push_bank,
  input  logic [8:0]  push_address,
  input  logic [7:0]  push_stamp,
  input  logic        push_measured,
  input  logic        check_valid,
  input  logic [1:0]  check_bank,
  input  logic [8:0]  check_address,

  // Gather start
  input  logic        gather_done,
  input  logic [1:0]  gather_mode,

  // Twiddles
  input  logic        twiddle_valid,
  input  logic        twiddle_butterfly,
  input  logic [1:0]  twiddle_word,
  input  logic [16:0] twiddle_real,
  input  logic [16:0] twiddle_imag,
  input  logic        twiddle_bypass,

  // Write-back
  output logic        write_valid,
  output logic [1:0]  write_bank,
  output logic [8:0]  write_address,
  output logic [63:0] write_data,
  output logic [7:0]  write_stamp,
  output logic        write_measured
);

  localparam logic [1:0] MODE_RADIX2_SQUARED = 2'd0;
  localparam logic [1:0] MODE_RADIX2         = 2'd1;
  localparam logic [1:0] MODE_RADIX3         = 2'd2;

  // Exponent 0 multiplies by 2^15, which gives the rounding of the bypass
  localparam logic [16:0] UNITY = 17'd32768;

  // Control
  logic [1:0]  mode;
  logic        start_delay;
  logic        stage_one_valid;
  logic        radix3_valid;
  logic        radix3_mode;
  logic        radix3_finish;
  logic        stage_two_valid;
  logic        multiply_valid;
  logic [1:0]  multiply_word;
  logic [1:0]  next_word;
  logic        round_valid;

  // Gather words; the even point of each word feeds butterfly 0, the odd one butterfly 1
  logic [3:0][15:0]      even_real;
  logic [3:0][15:0]      even_imag;
  logic [3:0][15:0]      odd_real;
  logic [3:0][15:0]      odd_imag;

  // Butterfly registers a0 to a3 and y0 to y3 of each butterfly
  logic [1:0][1:0][16:0] a_low_real;
  logic [1:0][1:0][16:0] a_low_imag;
  logic [1:0][16:0]      a_two_real;
  logic [1:0][16:0]      a_two_imag;
  logic [1:0][16:0]      a_three_real;
  logic [1:0][16:0]      a_three_imag;
  logic [1:0][3:0][16:0] a_real;
  logic [1:0][3:0][16:0] a_imag;
  logic [1:0][3:0][16:0] next_a_real;
  logic [1:0][3:0][16:0] next_a_imag;
  logic [1:0][16:0]      step_real;
  logic [1:0][16:0]      step_imag;
  logic [1:0][16:0]      root3_real;
  logic [1:0][16:0]      root3_imag;
  logic [1:0][3:0][17:0] y_real;
  logic [1:0][3:0][17:0] y_imag;
  logic [1:0][3:0][17:0] next_y_real;
  logic [1:0][3:0][17:0] next_y_imag;

  // Twiddles of words 1 to 3 and the multiplier operands
  logic [1:0][3:1][16:0] w_real;
  logic [1:0][3:1][16:0] w_imag;
  logic [1:0][3:1]       w_bypass;
  logic [1:0][16:0]      next_w_real;
  logic [1:0][16:0]      next_w_imag;
  logic [1:0][16:0]      multiply_w_real;
  logic [1:0][16:0]      multiply_w_imag;
  logic [1:0][37:0]      result;

  logic [3:0]            gather_clock;
  logic                  a_low_clock;
  logic                  a_two_clock;
  logic                  a_three_clock;
  logic                  y_clock;
  logic                  select_clock;
  logic [1:0][3:1]       w_clock;

  // Multiply by 28378 = 111 * 2^8 - 38, the square root of 3 over 2 times 2^15, in two
  // halves; the negated form gives -c as floor(-x + 2^15 - 1) to avoid a second adder
  function automatic logic [23:0] root3_high(input logic [16:0] value, input logic negate);
    logic [23:0] wide;
    wide = 24'(signed'(value));
    root3_high = negate ? (wide << 4) + wide - (wide << 7) : (wide << 7) - (wide << 4) - wide;
  endfunction

  function automatic logic [22:0] root3_low(input logic [16:0] value, input logic negate);
    logic [22:0] wide;
    wide = 23'(signed'(value));
    root3_low = negate ? (wide << 5) + (wide << 2) + (wide << 1) + 23'd16383
                       : 23'd16384 - (wide << 5) - (wide << 2) - (wide << 1);
  endfunction

  function automatic logic [16:0] root3_round(input logic [23:0] high, input logic [22:0] low);
    logic [31:0] total;
    total = (32'(signed'(high)) << 8) + 32'(signed'(low));
    root3_round = 17'(total >> 15);
  endfunction

  function automatic logic [15:0] saturate(input logic [18:0] value);
    if (!value[18] && (value[17:15] != 3'b000)) begin
      saturate = 16'h7fff;
    end else if (value[18] && (value[17:15] != 3'b111)) begin
      saturate = 16'h8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  // Add or subtract with one adder and a carry in
  function automatic logic [16:0] add_subtract(input logic [15:0] left, input logic [15:0] right,
                                               input logic subtract);
    add_subtract = 17'(signed'(left)) + (17'(signed'(right)) ^ {17{subtract}}) + 17'(subtract);
  endfunction

  // The radix-3 step takes two cycles, which also lets the last radix-3 twiddle arrive
  assign radix3_mode = RADIX3 && (mode == MODE_RADIX3);
  assign next_word = stage_two_valid ? 2'd0 : multiply_word + 2'd1;

  // Sequence a gather through the butterfly and the multipliers
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      mode <= MODE_RADIX2_SQUARED;
      start_delay <= 1'b0;
      stage_one_valid <= 1'b0;
      radix3_valid <= 1'b0;
      radix3_finish <= 1'b0;
      stage_two_valid <= 1'b0;
      multiply_valid <= 1'b0;
      multiply_word <= '0;
      round_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      if (gather_done) begin
        mode <= gather_mode;
      end
      start_delay <= gather_done;
      stage_one_valid <= start_delay;
      radix3_valid <= stage_one_valid && radix3_mode;
      radix3_finish <= radix3_valid;
      stage_two_valid <= (stage_one_valid && !radix3_mode) || radix3_finish;
      if (stage_two_valid) begin
        multiply_valid <= 1'b1;
        multiply_word <= '0;
      end else if (multiply_valid) begin
        multiply_valid <= (multiply_word != (radix3_mode ? 2'd2 : 2'd3));
        multiply_word <= multiply_word + 2'd1;
      end
      round_valid <= multiply_valid;
      write_valid <= round_valid;
    end
  end

  // Gather registers
  for (genvar slot = 0; slot < 4; slot++) begin : g_gather
    logic [63:0] word;

    ha_clock_gate u_gate (
      .clock       (clock),
      .enable      (load_valid && (load_slot == 2'(slot))),
      .test_enable (test_enable),
      .gated_clock (gather_clock[slot])
    );

    always_ff @(posedge gather_clock[slot]) begin
      word <= load_data;
    end

    assign {even_imag[slot], even_real[slot]} = word[31:0];
    assign {odd_imag[slot], odd_real[slot]} = word[63:32];
  end

  // Stage one: a0 = x0 + x2, a1 = x1 + x3, a2 = x0 - x2, a3 = -j (x1 - x3); radix-3 x0,
  // s = x1 + x2 and d = x1 - x2; radix-2 the sum (butterfly 0) or difference of a word
  always_comb begin
    for (int butterfly = 0; butterfly < 2; butterfly++) begin
      logic [3:0][15:0] point_real;
      logic [3:0][15:0] point_imag;

      point_real = (butterfly == 1) ? odd_real : even_real;
      point_imag = (butterfly == 1) ? odd_imag : even_imag;

      for (int index = 0; index < 4; index++) begin
        logic [15:0] left_real;
        logic [15:0] left_imag;
        logic [15:0] right_real;
        logic [15:0] right_imag;
        logic        subtract;

        if (mode == MODE_RADIX2) begin
          left_real = even_real[index];
          left_imag = even_imag[index];
          right_real = odd_real[index];
          right_imag = odd_imag[index];
          subtract = (butterfly == 1);
        end else begin
          case (index)
            0: begin
              left_real = point_real[0];
              left_imag = point_imag[0];
              right_real = radix3_mode ? 16'd0 : point_real[2];
              right_imag = radix3_mode ? 16'd0 : point_imag[2];
              subtract = 1'b0;
            end
            1: begin
              left_real = point_real[1];
              left_imag = point_imag[1];
              right_real = radix3_mode ? point_real[2] : point_real[3];
              right_imag = radix3_mode ? point_imag[2] : point_imag[3];
              subtract = 1'b0;
            end
            2: begin
              left_real = radix3_mode ? point_real[1] : point_real[0];
              left_imag = radix3_mode ? point_imag[1] : point_imag[0];
              right_real = point_real[2];
              right_imag = point_imag[2];
              subtract = 1'b1;
            end
            default: begin
              left_real = point_imag[1];
              left_imag = point_real[3];
              right_real = point_imag[3];
              right_imag = point_real[1];
              subtract = 1'b1;
            end
          endcase
        end

        next_a_real[butterfly][index] = add_subtract(left_real, right_real, subtract);
        next_a_imag[butterfly][index] = add_subtract(left_imag, right_imag, subtract);
      end
    end
  end

  // Butterfly registers a0 to a3
  ha_clock_gate u_a_low_gate (
    .clock       (clock),
    .enable      (stage_one_valid),
    .test_enable (test_enable),
    .gated_clock (a_low_clock)
  );

  ha_clock_gate u_a_two_gate (
    .clock       (clock),
    .enable      (stage_one_valid || radix3_valid),
    .test_enable (test_enable),
    .gated_clock (a_two_clock)
  );

  ha_clock_gate u_a_three_gate (
    .clock       (clock),
    .enable      (stage_one_valid || radix3_finish),
    .test_enable (test_enable),
    .gated_clock (a_three_clock)
  );

  always_ff @(posedge a_low_clock) begin
    for (int butterfly = 0; butterfly < 2; butterfly++) begin
      for (int index = 0; index < 2; index++) begin
        a_low_real[butterfly][index] <= next_a_real[butterfly][index];
        a_low_imag[butterfly][index] <= next_a_imag[butterfly][index];
      end
    end
  end

  always_ff @(posedge a_two_clock) begin
    for (int butterfly = 0; butterfly < 2; butterfly++) begin
      a_two_real[butterfly] <= radix3_valid ? step_real[butterfly] : next_a_real[butterfly][2];
      a_two_imag[butterfly] <= radix3_valid ? step_imag[butterfly] : next_a_imag[butterfly][2];
    end
  end

  always_ff @(posedge a_three_clock) begin
    for (int butterfly = 0; butterfly < 2; butterfly++) begin
      a_three_real[butterfly] <= radix3_finish ? root3_real[butterfly] : next_a_real[butterfly][3];
      a_three_imag[butterfly] <= radix3_finish ? root3_imag[butterfly] : next_a_imag[butterfly][3];
    end
  end

  always_comb begin
    for (int butterfly = 0; butterfly < 2; butterfly++) begin
      a_real[butterfly] = {a_three_real[butterfly], a_two_real[butterfly], a_low_real[butterfly]};
      a_imag[butterfly] = {a_three_imag[butterfly], a_two_imag[butterfly], a_low_imag[butterfly]};
    end
  end

  // Radix-3 step: a2 becomes t = x0 - s / 2, then a3 becomes u = -j c with
  // c = d * sqrt(3) / 2, that is (c.im, -c.re)
  if (RADIX3) begin : g_radix3
    logic [1:0][23:0] high_real;
    logic [1:0][23:0] high_imag;
    logic [1:0][22:0] low_real;
    logic [1:0][22:0] low_imag;
    logic             root3_clock;

    always_comb begin
      for (int butterfly = 0; butterfly < 2; butterfly++) begin
        step_real[butterfly] = 17'(signed'(a_real[butterfly][0]) - (signed'(a_real[butterfly][1]) >>> 1));
        step_imag[butterfly] = 17'(signed'(a_imag[butterfly][0]) - (signed'(a_imag[butterfly][1]) >>> 1));
        root3_real[butterfly] = root3_round(high_real[butterfly], low_real[butterfly]);
        root3_imag[butterfly] = root3_round(high_imag[butterfly], low_imag[butterfly]);
      end
    end

    ha_clock_gate u_root3_gate (
      .clock       (clock),
      .enable      (radix3_valid),
      .test_enable (test_enable),
      .gated_clock (root3_clock)
    );

    always_ff @(posedge root3_clock) begin
      for (int butterfly = 0; butterfly < 2; butterfly++) begin
        high_real[butterfly] <= root3_high(a_imag[butterfly][2], 1'b0);
        low_real[butterfly] <= root3_low(a_imag[butterfly][2], 1'b0);
        high_imag[butterfly] <= root3_high(a_real[butterfly][2], 1'b1);
        low_imag[butterfly] <= root3_low(a_real[butterfly][2], 1'b1);
      end
    end
  end else begin : g_no_radix3
    assign step_real = '0;
    assign step_imag = '0;
    assign root3_real = '0;
    assign root3_imag = '0;
  end

  // Stage two: y0 = a0 + a1, y1 = a0 - a1, y2 = a2 + a3, y3 = a2 - a3, loaded in write-back
  // order and shifted by one word in every multiply cycle
  always_comb begin
    for (int butterfly = 0; butterfly < 2; butterfly++) begin
      logic [3:0][17:0] sum_real;
      logic [3:0][17:0] sum_imag;

      sum_real[0] = 18'(signed'(a_real[butterfly][0])) + 18'(signed'(a_real[butterfly][1]));
      sum_imag[0] = 18'(signed'(a_imag[butterfly][0])) + 18'(signed'(a_imag[butterfly][1]));
      sum_real[1] = 18'(signed'(a_real[butterfly][0])) - 18'(signed'(a_real[butterfly][1]));
      sum_imag[1] = 18'(signed'(a_imag[butterfly][0])) - 18'(signed'(a_imag[butterfly][1]));
      sum_real[2] = 18'(signed'(a_real[butterfly][2])) + 18'(signed'(a_real[butterfly][3]));
      sum_imag[2] = 18'(signed'(a_imag[butterfly][2])) + 18'(signed'(a_imag[butterfly][3]));
      sum_real[3] = 18'(signed'(a_real[butterfly][2])) - 18'(signed'(a_real[butterfly][3]));
      sum_imag[3] = 18'(signed'(a_imag[butterfly][2])) - 18'(signed'(a_imag[butterfly][3]));

      for (int index = 0; index < 3; index++) begin
        next_y_real[butterfly][index] = y_real[butterfly][index + 1];
        next_y_imag[butterfly][index] = y_imag[butterfly][index + 1];
      end
      next_y_real[butterfly][3] = y_real[butterfly][3];
      next_y_imag[butterfly][3] = y_imag[butterfly][3];

      if (stage_two_valid) begin
        for (int index = 0; index < 4; index++) begin
          if (mode == MODE_RADIX2) begin
            // Double the pair so that the common rounding (y + 2) >>> 2 gives (x + 1) >>> 1
            next_y_real[butterfly][index] = {a_real[butterfly][index], 1'b0};
            next_y_imag[butterfly][index] = {a_imag[butterfly][index], 1'b0};
          end else if (radix3_mode && (index != 0)) begin
            // Write X1 = t + u and X2 = t - u as words 1 and 2
            next_y_real[butterfly][index] = sum_real[(index == 3) ? 3 : index + 1];
            next_y_imag[butterfly][index] = sum_imag[(index == 3) ? 3 : index + 1];
          end else begin
            next_y_real[butterfly][index] = sum_real[index];
            next_y_imag[butterfly][index] = sum_imag[index];
          end
        end
      end
    end
  end

  ha_clock_gate u_y_gate (
    .clock       (clock),
    .enable      (stage_two_valid || multiply_valid),
    .test_enable (test_enable),
    .gated_clock (y_clock)
  );

  always_ff @(posedge y_clock) begin
    y_real <= next_y_real;
    y_imag <= next_y_imag;
  end

  ha_clock_gate u_select_gate (
    .clock       (clock),
    .enable      (stage_two_valid || multiply_valid),
    .test_enable (test_enable),
    .gated_clock (select_clock)
  );

  // Twiddles and multipliers, one of each for every butterfly
  for (genvar butterfly = 0; butterfly < 2; butterfly++) begin : g_butterfly
    for (genvar word = 1; word < 4; word++) begin : g_word
      logic [16:0] stored_real;
      logic [16:0] stored_imag;
      logic        stored_bypass;

      ha_clock_gate u_gate (
        .clock       (clock),
        .enable      (twiddle_valid && (twiddle_butterfly == 1'(butterfly)) && (twiddle_word == 2'(word))),
        .test_enable (test_enable),
        .gated_clock (w_clock[butterfly][word])
      );

      always_ff @(posedge w_clock[butterfly][word]) begin
        stored_real <= twiddle_real;
        stored_imag <= twiddle_imag;
        stored_bypass <= twiddle_bypass;
      end

      assign w_real[butterfly][word] = stored_real;
      assign w_imag[butterfly][word] = stored_imag;
      assign w_bypass[butterfly][word] = stored_bypass;
    end

    // Select the next word's twiddle a cycle ahead, which keeps the mux out of the
    // multiplier; word 0, the radix-2 pass and exponent 0 take no multiplication
    always_comb begin
      next_w_real[butterfly] = UNITY;
      next_w_imag[butterfly] = '0;
      for (int word = 1; word < 4; word++) begin
        if ((next_word == 2'(word)) && (mode != MODE_RADIX2) && !w_bypass[butterfly][word]) begin
          next_w_real[butterfly] = w_real[butterfly][word];
          next_w_imag[butterfly] = w_imag[butterfly][word];
        end
      end
    end

    always_ff @(posedge select_clock) begin
      multiply_w_real[butterfly] <= next_w_real[butterfly];
      multiply_w_imag[butterfly] <= next_w_imag[butterfly];
    end

    ha_fft_multiplier u_multiplier (
      .clock           (clock),
      .test_enable     (test_enable),
      .multiply_enable (multiply_valid),
      .round_enable    (round_valid),
      .value_real      (y_real[butterfly][0]),
      .value_imag      (y_imag[butterfly][0]),
      .twiddle_real    (multiply_w_real[butterfly]),
      .twiddle_imag    (multiply_w_imag[butterfly]),
      .result          (result[butterfly])
    );
  end

  // Saturate in the write crossbar cycle; even points in the lower half of the word
  assign write_data = {saturate(result[1][37:19]), saturate(result[1][18:0]),
                       saturate(result[0][37:19]), saturate(result[0][18:0])};

  ha_fft_write_queue u_queue (
    .clock         (clock),
    .reset_n       (reset_n),
    .test_enable   (test_enable),
    .push          (push_valid),
    .push_bank     (push_bank),
    .push_address  (push_address),
    .push_stamp    (push_stamp),
    .push_measured (push_measured),
    .pop           (write_valid),
    .head_bank     (write_bank),
    .head_address  (write_address),
    .head_stamp    (write_stamp),
    .head_measured (write_measured),
    .check_valid   (check_valid),
    .check_bank    (check_bank),
    .check_address (check_address)
  );

endmodule
