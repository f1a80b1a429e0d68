// Bin fetch from the working store
module ha_post_fetch (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic        system_60hz,

  // Unload port
  output logic        unload_request,
  output logic [9:0]  unload_word,
  input  logic        unload_grant,
  input  logic        unload_data_valid,
  input  logic [63:0] unload_data,

  // Points of one bin
  input  logic        pop,
  output logic        points_ready,
  output logic [31:0] point_bin,
  output logic [31:0] point_mirror
);

  localparam int DEPTH = 4;

  // Order the reads
  // Bin k = 3a + m needs word 256m + bitreverse8(a) for Z[k] in its low half,
  // then the word of bin 768 - k for Z[N - k] in its high half.
  logic [7:0] bin_third;
  logic [1:0] bin_phase;
  logic       second;
  logic       reading;
  logic       grant;
  logic       last_read;
  logic [7:0] next_third;
  logic [1:0] next_phase;
  logic       next_second;
  logic [7:0] mirror_third;
  logic [1:0] mirror_phase;
  logic [7:0] word_third;
  logic [1:0] word_phase;
  logic [9:0] next_word;

  assign grant = unload_request && unload_grant;
  assign last_read = second && (system_60hz ? bin_third == 8'd200 && bin_phase == 2'd1
                                            : bin_third == 8'd167 && bin_phase == 2'd0);

  assign next_second = !second;
  assign next_phase = !second ? bin_phase : (bin_phase == 2'd2) ? 2'd0 : bin_phase + 2'd1;
  assign next_third = (second && bin_phase == 2'd2) ? bin_third + 8'd1 : bin_third;

  // Find bin 768 - k, which is 3 (256 - a) or 3 (255 - a) + (3 - m)
  assign mirror_third = (next_phase == 2'd0) ? 8'd0 - next_third : ~next_third;
  assign mirror_phase = (next_phase == 2'd0) ? 2'd0 : 2'd3 - next_phase;
  assign word_third = next_second ? mirror_third : next_third;
  assign word_phase = next_second ? mirror_phase : next_phase;

  always_comb begin
    next_word[9:8] = word_phase;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      next_word[bit_index] = word_third[7 - bit_index];
    end
  end

  // Count words in flight
  logic [2:0] in_flight;
  logic [2:0] in_flight_next;

  assign in_flight_next = in_flight + {2'b00, grant} - {1'b0, pop, 1'b0};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      unload_request <= 1'b0;
      in_flight <= '0;
    end else begin
      in_flight <= in_flight_next;
      unload_request <= (start || (reading && !(grant && last_read))) && in_flight_next < 3'(DEPTH);
    end
  end

  // Clock the read order on a start or a request, which every grant needs
  logic order_clock;

  ha_clock_gate u_order_gate (
    .clock       (clock),
    .enable      (start || unload_request),
    .test_enable (test_enable),
    .gated_clock (order_clock)
  );

  always_ff @(posedge order_clock or negedge reset_n) begin
    if (!reset_n) begin
      bin_third <= '0;
      bin_phase <= '0;
      second <= 1'b0;
      reading <= 1'b0;
      unload_word <= '0;
    end else begin
      if (start) begin
        bin_third <= '0;
        bin_phase <= '0;
        second <= 1'b0;
        reading <= 1'b1;
        unload_word <= '0;
      end else if (grant) begin
        bin_third <= next_third;
        bin_phase <= next_phase;
        second <= next_second;
        reading <= !last_read;
        unload_word <= next_word;
      end
    end
  end

  // Keep the returned points
  // Returns alternate between a bin word and its mirror word, so the half
  // that is kept follows a toggle.
  logic [DEPTH-1:0][31:0] entry;
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             stored;
  logic                   high_half;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clock;
    logic [31:0] point;

    ha_clock_gate u_entry_gate (
      .clock       (clock),
      .enable      (unload_data_valid && write_pointer == 2'(index)),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      point <= high_half ? unload_data[63:32] : unload_data[31:0];
    end

    assign entry[index] = point;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      high_half <= 1'b0;
    end else begin
      stored <= stored + {2'b00, unload_data_valid} - {1'b0, pop, 1'b0};
      if (unload_data_valid) begin
        write_pointer <= write_pointer + 2'd1;
        high_half <= !high_half;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd2;
      end
    end
  end

  assign points_ready = stored >= 3'd2;
  assign point_bin = entry[read_pointer];
  assign point_mirror = entry[read_pointer + 2'd1];

  // Check the buffer bounds
  assert property (@(posedge clock) disable iff (!reset_n)
    !pop || points_ready)
    else $error("post: bin taken before both points returned");

  assert property (@(posedge clock) disable iff (!reset_n)
    !unload_data_valid || stored < 3'(DEPTH))
    else $error("post: unload word returned without a free entry");

endmodule
