// FFT twiddle unit
module ha_twiddle_unit (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             test_enable,
  input  logic             busy,

  // Table access from the register file
  input  logic             twiddle_request,
  input  logic             twiddle_write,
  input  logic [7:0]       twiddle_address,
  input  logic [31:0]      twiddle_write_data,
  output logic             twiddle_acknowledge,
  output logic             twiddle_error,
  output logic [31:0]      twiddle_read_data,

  // Exponents from the sequencer
  input  logic             exponent_valid,
  input  logic [10:0]      exponent,
  input  logic             exponent_butterfly,
  input  logic [1:0]       exponent_word,
  input  logic             exponent_zero,
  input  logic             exponent_rotate,
  input  logic             exponent_second,

  // Twiddles for each lane, from stream A's lookup or stream B's rotation
  output logic [1:0]       lane_valid,
  output logic [1:0][1:0]  lane_word,
  output logic [1:0][16:0] lane_real,
  output logic [1:0][16:0] lane_imag,
  output logic [1:0]       lane_bypass
);

  localparam logic [1:0] ACCESS_IDLE    = 2'd0;
  localparam logic [1:0] ACCESS_MEMORY  = 2'd1;
  localparam logic [1:0] ACCESS_CAPTURE = 2'd2;
  localparam logic [1:0] ACCESS_ANSWER  = 2'd3;

  logic [1:0]  access_state;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_data;
  logic        access_memory;
  logic        access_dout;

  logic [4:0]  sector;
  logic [2:0]  sector_octant;
  logic [1:0]  sector_third;
  logic [7:0]  offset;

  logic        lookup_valid;
  logic [7:0]  lookup_address;
  logic [2:0]  lookup_octant;
  logic        lookup_butterfly;
  logic [1:0]  lookup_word;
  logic        lookup_zero;
  logic        lookup_rotate;
  logic        lookup_second;
  logic        fetch_valid;
  logic [2:0]  fetch_octant;
  logic        fetch_butterfly;
  logic [1:0]  fetch_word;
  logic        fetch_zero;
  logic        fetch_rotate;
  logic        fetch_second;
  logic        map_valid;
  logic [2:0]  map_octant;
  logic        map_butterfly;
  logic [1:0]  map_word;
  logic        map_zero;
  logic        map_rotate;
  logic        map_second;
  logic        first_valid;
  logic        first_butterfly;
  logic [1:0]  first_word;
  logic [16:0] first_real;
  logic [16:0] first_imag;
  logic        first_bypass;
  logic        first_rotate;
  logic        first_second;
  logic        second_valid;
  logic        second_butterfly;
  logic [1:0]  second_word;
  logic [16:0] second_real;
  logic [16:0] second_imag;
  logic        second_bypass;

  logic        memory_enable;
  logic [7:0]  memory_address;
  logic [31:0] memory_read_data;
  logic [31:0] raw;
  logic        raw_clock;
  logic        address_clock;
  logic        fetch_clock;
  logic        map_clock;
  logic        first_clock;
  logic        access_clock;
  logic        answer_clock;
  logic        access_start;

  logic signed [16:0] cosine_value;
  logic signed [16:0] sine_value;
  logic        swap;
  logic        negate_real;
  logic        negate_imag;

  // Split the exponent into octant and table offset
  assign sector = exponent[10:6];

  always_comb begin
    case (sector)
      5'd0, 5'd3, 5'd6, 5'd9, 5'd12, 5'd15, 5'd18, 5'd21: sector_third = 2'd0;
      5'd1, 5'd4, 5'd7, 5'd10, 5'd13, 5'd16, 5'd19, 5'd22: sector_third = 2'd1;
      default:                                             sector_third = 2'd2;
    endcase
    case (sector)
      5'd0, 5'd1, 5'd2:    sector_octant = 3'd0;
      5'd3, 5'd4, 5'd5:    sector_octant = 3'd1;
      5'd6, 5'd7, 5'd8:    sector_octant = 3'd2;
      5'd9, 5'd10, 5'd11:  sector_octant = 3'd3;
      5'd12, 5'd13, 5'd14: sector_octant = 3'd4;
      5'd15, 5'd16, 5'd17: sector_octant = 3'd5;
      5'd18, 5'd19, 5'd20: sector_octant = 3'd6;
      default:             sector_octant = 3'd7;
    endcase
  end

  assign offset = {sector_third, exponent[5:0]};

  // Register the table address for the access cycle
  ha_clock_gate u_address_gate (
    .clock       (clock),
    .enable      (exponent_valid),
    .test_enable (test_enable),
    .gated_clock (address_clock)
  );

  always_ff @(posedge address_clock) begin
    lookup_address <= sector_octant[0] ? (8'd192 - offset) : offset;
    lookup_octant <= sector_octant;
    lookup_butterfly <= exponent_butterfly;
    lookup_word <= exponent_word;
    lookup_zero <= exponent_zero;
    lookup_rotate <= exponent_rotate;
    lookup_second <= exponent_second;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
      fetch_valid <= 1'b0;
      map_valid <= 1'b0;
      first_valid <= 1'b0;
    end else begin
      lookup_valid <= exponent_valid;
      fetch_valid <= lookup_valid;
      map_valid <= fetch_valid;
      first_valid <= map_valid;
    end
  end

  // Step the lookup fields only behind a valid stage
  ha_clock_gate u_fetch_gate (
    .clock       (clock),
    .enable      (lookup_valid),
    .test_enable (test_enable),
    .gated_clock (fetch_clock)
  );

  always_ff @(posedge fetch_clock or negedge reset_n) begin
    if (!reset_n) begin
      fetch_octant <= '0;
      fetch_butterfly <= 1'b0;
      fetch_word <= '0;
      fetch_zero <= 1'b0;
      fetch_rotate <= 1'b0;
      fetch_second <= 1'b0;
    end else begin
      fetch_octant <= lookup_octant;
      fetch_butterfly <= lookup_butterfly;
      fetch_word <= lookup_word;
      fetch_zero <= lookup_zero;
      fetch_rotate <= lookup_rotate;
      fetch_second <= lookup_second;
    end
  end

  ha_clock_gate u_map_gate (
    .clock       (clock),
    .enable      (fetch_valid),
    .test_enable (test_enable),
    .gated_clock (map_clock)
  );

  always_ff @(posedge map_clock or negedge reset_n) begin
    if (!reset_n) begin
      map_octant <= '0;
      map_butterfly <= 1'b0;
      map_word <= '0;
      map_zero <= 1'b0;
      map_rotate <= 1'b0;
      map_second <= 1'b0;
    end else begin
      map_octant <= fetch_octant;
      map_butterfly <= fetch_butterfly;
      map_word <= fetch_word;
      map_zero <= fetch_zero;
      map_rotate <= fetch_rotate;
      map_second <= fetch_second;
    end
  end

  // Register the request, which a clk_axi reset clears between clk_core edges
  // Act only on a request raised after this domain's reset, so wait to see it low first.
  logic request;
  logic request_armed;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request <= 1'b0;
      request_armed <= 1'b0;
    end else begin
      request <= twiddle_request;
      if (!request) begin
        request_armed <= 1'b1;
      end
    end
  end

  // Table access handshake: the busy state at the request decides the refusal
  assign access_start = (access_state == ACCESS_IDLE) && request && request_armed && !twiddle_acknowledge;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      access_state <= ACCESS_IDLE;
      access_dout <= 1'b0;
      twiddle_acknowledge <= 1'b0;
    end else begin
      access_dout <= access_memory;
      case (access_state)
        ACCESS_IDLE: begin
          if (access_start) begin
            access_state <= ACCESS_MEMORY;
          end else if (!request) begin
            twiddle_acknowledge <= 1'b0;
          end
        end
        ACCESS_MEMORY: begin
          access_state <= ACCESS_CAPTURE;
        end
        ACCESS_CAPTURE: begin
          access_state <= ACCESS_ANSWER;
        end
        default: begin
          twiddle_acknowledge <= 1'b1;
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // Take the request fields at the start of an access
  ha_clock_gate u_access_gate (
    .clock       (clock),
    .enable      (access_start),
    .test_enable (test_enable),
    .gated_clock (access_clock)
  );

  always_ff @(posedge access_clock or negedge reset_n) begin
    if (!reset_n) begin
      access_write <= 1'b0;
      access_address <= '0;
      access_data <= '0;
    end else begin
      access_write <= twiddle_write;
      access_address <= twiddle_address;
      access_data <= twiddle_write_data;
    end
  end

  // Hold the answer without reset, so that a core reset never changes a word that clk_axi is taking
  always_ff @(posedge access_clock) begin
    twiddle_error <= busy;
  end

  // Answer with the entry, or zero for a write or a refused access
  ha_clock_gate u_answer_gate (
    .clock       (clock),
    .enable      (access_state == ACCESS_ANSWER),
    .test_enable (test_enable),
    .gated_clock (answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    twiddle_read_data <= (access_write || twiddle_error) ? 32'd0 : raw;
  end

  assign access_memory = (access_state == ACCESS_MEMORY) && !twiddle_error;

  // Share the single port; a table access goes through only while no transform runs.
  // Skip the read for exponent 0 without rotation, because every lane bypasses that
  // twiddle. The held output then reaches only registers marked bypass.
  assign memory_enable = (lookup_valid && !(lookup_zero && !lookup_rotate)) || access_memory;
  assign memory_address = access_memory ? access_address : lookup_address;

  ha_sram_256x32 u_memory (
    .clock      (clock),
    .enable     (memory_enable),
    .write      (access_memory && access_write),
    .address    (memory_address),
    .write_data (access_data),
    .write_mask ('1),
    .read_data  (memory_read_data)
  );

  ha_clock_gate u_raw_gate (
    .clock       (clock),
    .enable      (fetch_valid || access_dout),
    .test_enable (test_enable),
    .gated_clock (raw_clock)
  );

  always_ff @(posedge raw_clock) begin
    raw <= memory_read_data;
  end

  // Map the octant onto cosine and minus sine
  assign swap = map_octant[0] ^ map_octant[1];
  assign negate_real = map_octant[2] ^ map_octant[1];
  assign negate_imag = !map_octant[2];
  assign cosine_value = swap ? 17'(signed'(raw[31:16])) : 17'(signed'(raw[15:0]));
  assign sine_value = swap ? 17'(signed'(raw[15:0])) : 17'(signed'(raw[31:16]));

  ha_clock_gate u_first_gate (
    .clock       (clock),
    .enable      (map_valid),
    .test_enable (test_enable),
    .gated_clock (first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_real <= negate_real ? -cosine_value : cosine_value;
    first_imag <= negate_imag ? -sine_value : sine_value;
    first_butterfly <= map_butterfly;
    first_word <= map_word;
    first_bypass <= map_zero;
    first_rotate <= map_rotate;
    first_second <= map_second;
  end

  ha_fft_twiddle_rotator u_rotator (
    .clock            (clock),
    .reset_n          (reset_n),
    .test_enable      (test_enable),
    .input_valid      (first_valid && first_second),
    .input_butterfly  (first_butterfly),
    .input_word       (first_word),
    .input_real       (first_real),
    .input_imag       (first_imag),
    .input_zero       (first_bypass),
    .input_rotate     (first_rotate),
    .output_valid     (second_valid),
    .output_butterfly (second_butterfly),
    .output_word      (second_word),
    .output_real      (second_real),
    .output_imag      (second_imag),
    .output_bypass    (second_bypass)
  );

  // Steer each stream to the lane of its butterfly; the sequencer's order keeps the two
  // streams on different lanes in every cycle
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (first_valid && (first_butterfly == 1'(lane))) begin
        lane_valid[lane] = 1'b1;
        lane_word[lane] = first_word;
        lane_real[lane] = first_real;
        lane_imag[lane] = first_imag;
        lane_bypass[lane] = first_bypass;
      end else begin
        lane_valid[lane] = second_valid && (second_butterfly == 1'(lane));
        lane_word[lane] = second_word;
        lane_real[lane] = second_real;
        lane_imag[lane] = second_imag;
        lane_bypass[lane] = second_bypass;
      end
    end
  end

  assert property (@(posedge clock) disable iff (!reset_n) !(lookup_valid && access_memory))
    else $error("FFT: two twiddle memory accesses in one cycle");

  assert property (@(posedge clock) disable iff (!reset_n)
    !(first_valid && second_valid && (first_butterfly == second_butterfly)))
    else $error("FFT: twiddles of both streams for one lane in one cycle");

endmodule
