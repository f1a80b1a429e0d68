// FFT butterfly lane
module ha_fft_lane #(
  parameter bit BUTTERFLY = 1'b0
) (
  input  logic        clock,
  input  logic        test_enable,

  // Gather words from the crossbar
  input  logic        load_valid,
  input  logic [1:0]  load_slot,
  input  logic [63:0] load_data,

  // Steps from the sequencer
  input  logic [1:0]  mode,
  input  logic        radix3_step,
  input  logic        radix3_finish,
  input  logic        stage_two,
  input  logic        multiply_valid,
  input  logic [1:0]  select_word,
  input  logic        upper_pair,
  input  logic        sum_valid,
  input  logic        round_valid,
  input  logic        write_valid,

  // Twiddles of this lane's butterfly
  input  logic        twiddle_valid,
  input  logic [1:0]  twiddle_word,
  input  logic [16:0] twiddle_real,
  input  logic [16:0] twiddle_imag,
  input  logic        twiddle_bypass,

  // This lane's half of the write-back word
  output logic [31:0] store_data
);

  localparam logic [1:0] MODE_RADIX2_SQUARED = 2'd0;
  localparam logic [1:0] MODE_RADIX2         = 2'd1;
  localparam logic [1:0] MODE_RADIX3         = 2'd2;

  // Exponent 0 multiplies by 2^15, which gives the rounding of the bypass
  localparam logic [16:0] UNITY = 17'd32768;

  logic                  radix2;
  logic                  radix3;
  logic                  radix2_squared;

  // Points of the word on the load bus; the lane's own point is the even one in lane 0
  logic [15:0]           own_real;
  logic [15:0]           own_imag;
  logic [15:0]           other_real;
  logic [15:0]           other_imag;

  // Stage one as words arrive: a sum and a difference of a point against the bus
  logic [16:0]           left_real;
  logic [16:0]           left_imag;
  logic                  rotate;
  logic [16:0]           sum_real;
  logic [16:0]           sum_imag;
  logic [16:0]           difference_real;
  logic [16:0]           difference_imag;
  logic [16:0]           pair_real;
  logic [16:0]           pair_imag;

  // Butterfly registers a0 to a3; a0 and a1 hold words 0 and 1 until words 2 and 3 come
  logic [3:0]            a_enable;
  logic                  a3_imag_enable;
  logic [3:0][16:0]      next_a_real;
  logic [3:0][16:0]      next_a_imag;
  logic [3:0][16:0]      a_real;
  logic [3:0][16:0]      a_imag;
  logic [16:0]           a3_real;
  logic [16:0]           a3_imag;
  logic [16:0]           step_real;
  logic [16:0]           step_imag;
  logic [23:0]           root3_high;
  logic [22:0]           root3_low;
  logic [23:0]           root3_next_high;
  logic [22:0]           root3_next_low;
  logic [16:0]           root3;

  // Stage two: the word in front of the multiplier and the one after it
  logic                  use_spare;
  logic                  spare_enable;
  logic [17:0]           plus_real;
  logic [17:0]           plus_imag;
  logic [17:0]           minus_real;
  logic [17:0]           minus_imag;
  logic [17:0]           next_y_real;
  logic [17:0]           next_y_imag;
  logic [17:0]           y_real;
  logic [17:0]           y_imag;
  logic [18:0]           y_sum;
  logic [17:0]           spare_real;
  logic [17:0]           spare_imag;

  // Twiddles of words 1 to 3 and the multiplier operands
  logic [3:1][16:0]      w_real;
  logic [3:1][16:0]      w_imag;
  logic [3:1]            w_bypass;
  logic [16:0]           next_w_real;
  logic [16:0]           next_w_imag;
  logic [16:0]           multiply_w_real;
  logic [17:0]           multiply_w_difference;
  logic [17:0]           multiply_w_sum;
  logic [37:0]           result;

  logic [3:0]            a_clock;
  logic                  a3_imag_clock;
  logic                  root3_clock;
  logic                  root3_next_clock;
  logic                  y_clock;
  logic                  spare_clock;
  logic                  select_clock;
  logic [3:1]            w_clock;
  logic                  store_clock;

  function automatic logic [15:0] saturate(input logic [18:0] value);
    if (!value[18] && (value[17:15] != 3'b000)) begin
      saturate = 16'h7fff;
    end else if (value[18] && (value[17:15] != 3'b111)) begin
      saturate = 16'h8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  // Multiply by 28378 = 111 * 2^8 - 38, the square root of 3 over 2 times 2^15, in two
  // halves, with the rounding constant in the lower one
  function automatic logic [23:0] root3_high_part(input logic [16:0] value);
    logic [23:0] wide;
    wide = 24'(signed'(value));
    root3_high_part = (wide << 7) - (wide << 4) - wide;
  endfunction

  function automatic logic [22:0] root3_low_part(input logic [16:0] value, input logic [22:0] constant);
    logic [22:0] wide;
    wide = 23'(signed'(value));
    root3_low_part = constant - (wide << 5) - (wide << 2) - (wide << 1);
  endfunction

  function automatic logic [16:0] root3_round(input logic [23:0] high, input logic [22:0] low);
    logic [31:0] total;
    total = (32'(signed'(high)) << 8) + 32'(signed'(low));
    root3_round = 17'(total >> 15);
  endfunction

  assign radix2 = (mode == MODE_RADIX2);
  assign radix3 = (mode == MODE_RADIX3);
  assign radix2_squared = (mode == MODE_RADIX2_SQUARED);

  assign {own_imag, own_real} = BUTTERFLY ? load_data[63:32] : load_data[31:0];
  assign {other_imag, other_real} = BUTTERFLY ? load_data[31:0] : load_data[63:32];

  // Stage one against the word on the load bus: x0 + x2 and x0 - x2 at word 2, x1 + x3
  // and -j (x1 - x3) at word 3; radix-3 s = x1 + x2 and d = x1 - x2 at word 2; radix-2
  // the sum (lane 0) or difference (lane 1) of the two points of every word
  always_comb begin
    if (radix2) begin
      left_real = 17'(signed'(other_real));
      left_imag = 17'(signed'(other_imag));
    end else if (radix2_squared && (load_slot == 2'd2)) begin
      left_real = a_real[0];
      left_imag = a_imag[0];
    end else begin
      left_real = a_real[1];
      left_imag = a_imag[1];
    end
    rotate = radix2_squared && (load_slot == 2'd3);

    sum_real = left_real + 17'(signed'(own_real));
    sum_imag = left_imag + 17'(signed'(own_imag));

    // -j (x1 - x3) is (x1.im - x3.im, x3.re - x1.re)
    if (rotate) begin
      difference_real = left_imag - 17'(signed'(own_imag));
      difference_imag = 17'(signed'(own_real)) - left_real;
    end else begin
      difference_real = left_real - 17'(signed'(own_real));
      difference_imag = left_imag - 17'(signed'(own_imag));
    end

    pair_real = BUTTERFLY ? difference_real : sum_real;
    pair_imag = BUTTERFLY ? difference_imag : sum_imag;
  end

  // Load a0 to a3 by pass, word and radix-3 step
  always_comb begin
    a_enable[0] = load_valid && (radix2 ? (load_slot == 2'd0) : ((load_slot == 2'd0) || (radix2_squared && (load_slot == 2'd2))));
    a_enable[1] = load_valid && (radix2 ? (load_slot == 2'd1)
                                        : ((load_slot == 2'd1) || (load_slot == (radix3 ? 2'd2 : 2'd3))));
    a_enable[2] = (load_valid && (load_slot == 2'd2)) || radix3_finish;
    a_enable[3] = (load_valid && (load_slot == 2'd3)) || radix3_finish;
    a3_imag_enable = (load_valid && (load_slot == 2'd3)) || (radix3 && stage_two);

    for (int index = 0; index < 2; index++) begin
      if (radix2) begin
        next_a_real[index] = pair_real;
        next_a_imag[index] = pair_imag;
      end else if (load_slot == 2'(index)) begin
        next_a_real[index] = 17'(signed'(own_real));
        next_a_imag[index] = 17'(signed'(own_imag));
      end else begin
        next_a_real[index] = sum_real;
        next_a_imag[index] = sum_imag;
      end
    end

    if (radix3_finish) begin
      next_a_real[2] = step_real;
      next_a_imag[2] = step_imag;
    end else begin
      next_a_real[2] = radix2 ? pair_real : difference_real;
      next_a_imag[2] = radix2 ? pair_imag : difference_imag;
    end

    next_a_real[3] = radix3 ? root3 : (radix2 ? pair_real : difference_real);
    next_a_imag[3] = radix3 ? root3 : (radix2 ? pair_imag : difference_imag);
  end

  for (genvar index = 0; index < 3; index++) begin : g_a
    logic [16:0] stored_real;
    logic [16:0] stored_imag;

    ha_clock_gate u_gate (
      .clock       (clock),
      .enable      (a_enable[index]),
      .test_enable (test_enable),
      .gated_clock (a_clock[index])
    );

    always_ff @(posedge a_clock[index]) begin
      stored_real <= next_a_real[index];
      stored_imag <= next_a_imag[index];
    end

    assign a_real[index] = stored_real;
    assign a_imag[index] = stored_imag;
  end

  // The radix-3 steps load the two parts of a3 one after the other
  ha_clock_gate u_a3_real_gate (
    .clock       (clock),
    .enable      (a_enable[3]),
    .test_enable (test_enable),
    .gated_clock (a_clock[3])
  );

  ha_clock_gate u_a3_imag_gate (
    .clock       (clock),
    .enable      (a3_imag_enable),
    .test_enable (test_enable),
    .gated_clock (a3_imag_clock)
  );

  always_ff @(posedge a_clock[3]) begin
    a3_real <= next_a_real[3];
  end

  always_ff @(posedge a3_imag_clock) begin
    a3_imag <= next_a_imag[3];
  end

  assign a_real[3] = a3_real;
  assign a_imag[3] = a3_imag;

  // Radix-3 steps: u = -j c with c = d * sqrt(3) / 2 and d in a2 is (c.im, -c.re). The
  // first step splits the products of d.im and of ~d.re in two halves each and puts
  // x0 + s into the spare word. The second puts c.im into a3 and t = x0 - s / 2 into a2,
  // and stage two puts -c.re into a3, since
  // -c.re = (~d.re * 28378 + 28378 + 2^14 - 1) >>> 15.
  ha_clock_gate u_root3_gate (
    .clock       (clock),
    .enable      (radix3_step || radix3_finish),
    .test_enable (test_enable),
    .gated_clock (root3_clock)
  );

  ha_clock_gate u_root3_next_gate (
    .clock       (clock),
    .enable      (radix3_step),
    .test_enable (test_enable),
    .gated_clock (root3_next_clock)
  );

  always_ff @(posedge root3_clock) begin
    root3_high <= radix3_step ? root3_high_part(a_imag[2]) : root3_next_high;
    root3_low <= radix3_step ? root3_low_part(a_imag[2], 23'd16384) : root3_next_low;
  end

  always_ff @(posedge root3_next_clock) begin
    root3_next_high <= root3_high_part(~a_real[2]);
    root3_next_low <= root3_low_part(~a_real[2], 23'd44761);
  end

  always_comb begin
    root3 = root3_round(root3_high, root3_low);
    step_real = 17'(signed'(a_real[0]) - (signed'(a_real[1]) >>> 1));
    step_imag = 17'(signed'(a_imag[0]) - (signed'(a_imag[1]) >>> 1));
  end

  // Stage two, one word per multiply cycle in write-back order: a0 + a1 and a0 - a1 as
  // words 0 and 1, then a2 + a3 and a2 - a3 as words 2 and 3. Each difference waits in the
  // spare word for a cycle. The radix-3 pass writes x0 + s, t + u and t - u.
  always_comb begin
    use_spare = radix3 ? (select_word != 2'd1) : select_word[0];
    spare_enable = radix3_step
                 || ((stage_two || multiply_valid) && (radix3 ? (select_word == 2'd1) : (radix2_squared && !select_word[0])));

    if (upper_pair) begin
      plus_real = 18'(signed'(a_real[2])) + 18'(signed'(a_real[3]));
      plus_imag = 18'(signed'(a_imag[2])) + 18'(signed'(a_imag[3]));
      minus_real = 18'(signed'(a_real[2])) - 18'(signed'(a_real[3]));
      minus_imag = 18'(signed'(a_imag[2])) - 18'(signed'(a_imag[3]));
    end else begin
      plus_real = 18'(signed'(a_real[0])) + 18'(signed'(a_real[1]));
      plus_imag = 18'(signed'(a_imag[0])) + 18'(signed'(a_imag[1]));
      minus_real = 18'(signed'(a_real[0])) - 18'(signed'(a_real[1]));
      minus_imag = 18'(signed'(a_imag[0])) - 18'(signed'(a_imag[1]));
    end

    if (radix2) begin
      // Double the pair so that the common rounding (y + 2) >>> 2 gives (x + 1) >>> 1
      next_y_real = {a_real[select_word], 1'b0};
      next_y_imag = {a_imag[select_word], 1'b0};
    end else if (use_spare) begin
      next_y_real = spare_real;
      next_y_imag = spare_imag;
    end else begin
      next_y_real = plus_real;
      next_y_imag = plus_imag;
    end
  end

  ha_clock_gate u_y_gate (
    .clock       (clock),
    .enable      (stage_two || multiply_valid),
    .test_enable (test_enable),
    .gated_clock (y_clock)
  );

  always_ff @(posedge y_clock) begin
    y_real <= next_y_real;
    y_imag <= next_y_imag;
    y_sum <= 19'(signed'(next_y_real)) + 19'(signed'(next_y_imag));
  end

  ha_clock_gate u_spare_gate (
    .clock       (clock),
    .enable      (spare_enable),
    .test_enable (test_enable),
    .gated_clock (spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_real <= radix3_step ? plus_real : minus_real;
    spare_imag <= radix3_step ? plus_imag : minus_imag;
  end

  // Twiddles of words 1 to 3
  for (genvar word = 1; word < 4; word++) begin : g_word
    logic [16:0] stored_real;
    logic [16:0] stored_imag;
    logic        stored_bypass;

    ha_clock_gate u_gate (
      .clock       (clock),
      .enable      (twiddle_valid && (twiddle_word == 2'(word))),
      .test_enable (test_enable),
      .gated_clock (w_clock[word])
    );

    always_ff @(posedge w_clock[word]) begin
      stored_real <= twiddle_real;
      stored_imag <= twiddle_imag;
      stored_bypass <= twiddle_bypass;
    end

    assign w_real[word] = stored_real;
    assign w_imag[word] = stored_imag;
    assign w_bypass[word] = stored_bypass;
  end

  // Select the next word's twiddle a cycle ahead, with its sum and difference for the
  // multiplier; word 0, the radix-2 pass and exponent 0 take no multiplication
  always_comb begin
    next_w_real = UNITY;
    next_w_imag = '0;
    for (int word = 1; word < 4; word++) begin
      if ((select_word == 2'(word)) && !radix2 && !w_bypass[word]) begin
        next_w_real = w_real[word];
        next_w_imag = w_imag[word];
      end
    end
  end

  ha_clock_gate u_select_gate (
    .clock       (clock),
    .enable      (stage_two || multiply_valid),
    .test_enable (test_enable),
    .gated_clock (select_clock)
  );

  always_ff @(posedge select_clock) begin
    multiply_w_real <= next_w_real;
    multiply_w_difference <= 18'(signed'(next_w_imag)) - 18'(signed'(next_w_real));
    multiply_w_sum <= 18'(signed'(next_w_real)) + 18'(signed'(next_w_imag));
  end

  ha_fft_multiplier u_multiplier (
    .clock              (clock),
    .test_enable        (test_enable),
    .multiply_enable    (multiply_valid),
    .sum_enable         (sum_valid),
    .round_enable       (round_valid),
    .value_real         (y_real),
    .value_imag         (y_imag),
    .value_sum          (y_sum),
    .twiddle_real       (multiply_w_real),
    .twiddle_difference (multiply_w_difference),
    .twiddle_sum        (multiply_w_sum),
    .result             (result)
  );

  // Saturate into the half word for the write cycle
  ha_clock_gate u_store_gate (
    .clock       (clock),
    .enable      (write_valid),
    .test_enable (test_enable),
    .gated_clock (store_clock)
  );

  always_ff @(posedge store_clock) begin
    store_data <= {saturate(result[37:19]), saturate(result[18:0])};
  end

endmodule
