// FFT engine
module ha_fft (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        twiddles_valid,
  output logic        busy,

  // Transform requests from the ring
  input  logic        transform_request,
  input  logic [1:0]  transform_pair,
  input  logic [9:0]  transform_base,
  input  logic [13:0] transform_tag,
  output logic        transform_accept,
  output logic        transform_ring_done,

  // Ring read port
  output logic        ring_read_request,
  output logic [1:0]  ring_read_bank,
  output logic [9:0]  ring_read_address,
  input  logic        ring_read_grant,
  input  logic [63:0] ring_read_data,

  // Twiddle table access
  input  logic        twiddle_request,
  input  logic        twiddle_write,
  input  logic [7:0]  twiddle_address,
  input  logic [31:0] twiddle_write_data,
  output logic        twiddle_acknowledge,
  output logic        twiddle_error,
  output logic [31:0] twiddle_read_data,

  // Results and unload port
  output logic        result_valid,
  output logic        result_slot,
  output logic [1:0]  result_pair,
  output logic [13:0] result_tag,
  input  logic        unload_request,
  input  logic        unload_slot,
  input  logic [9:0]  unload_word,
  output logic        unload_grant,
  output logic        unload_data_valid,
  output logic [63:0] unload_data,
  input  logic        slot_release,
  input  logic        slot_release_slot,

  // Statistics
  output logic [15:0] transform_cycles_last,
  output logic [15:0] transform_cycles_max,
  output logic [7:0]  writeback_cycles_max
);

  // Two lanes work on every gather side by side, one on each of its butterflies
  localparam int FFT_LANES = 2;

  logic                       ring_taken;
  logic [1:0]                 ring_slot;
  logic                       next_read_valid;
  logic [1:0]                 next_read_bank;
  logic                       read_valid;
  logic [1:0]                 read_slot;
  logic [1:0]                 read_bank;
  logic [8:0]                 read_address;
  logic                       push_valid;
  logic [1:0]                 push_bank;
  logic [8:0]                 push_address;
  logic [7:0]                 push_stamp;
  logic                       push_measured;
  logic [7:0]                 stamp;

  logic [1:0]                 mode;
  logic                       radix3_step;
  logic                       radix3_finish;
  logic                       stage_two;
  logic                       multiply_valid;
  logic [1:0]                 select_word;
  logic                       upper_pair;
  logic                       sum_valid;
  logic                       round_valid;
  logic                       write_valid;

  logic                       exponent_valid;
  logic [10:0]                exponent;
  logic                       exponent_butterfly;
  logic [1:0]                 exponent_word;
  logic                       exponent_zero;
  logic                       exponent_rotate;
  logic                       exponent_second;

  logic [FFT_LANES-1:0]       twiddle_valid;
  logic [FFT_LANES-1:0][1:0]  twiddle_word;
  logic [FFT_LANES-1:0][16:0] twiddle_real;
  logic [FFT_LANES-1:0][16:0] twiddle_imag;
  logic [FFT_LANES-1:0]       twiddle_bypass;

  logic                       load_valid;
  logic [1:0]                 load_slot;
  logic [63:0]                load_data;

  logic [1:0]                 write_bank;
  logic [8:0]                 write_address;
  logic [7:0]                 write_stamp;
  logic                       write_measured;
  logic [FFT_LANES-1:0][31:0] store_data;

  // Register TWIDDLES_VALID, which a clk_axi reset clears between clk_core edges
  logic twiddles_valid_core;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      twiddles_valid_core <= 1'b0;
    end else begin
      twiddles_valid_core <= twiddles_valid;
    end
  end

  ha_fft_sequencer u_sequencer (
    .clock                 (clock),
    .reset_n               (reset_n),
    .test_enable           (test_enable),
    .twiddles_valid        (twiddles_valid_core),
    .busy                  (busy),
    .transform_request     (transform_request),
    .transform_pair        (transform_pair),
    .transform_base        (transform_base),
    .transform_tag         (transform_tag),
    .transform_accept      (transform_accept),
    .transform_ring_done   (transform_ring_done),
    .ring_read_request     (ring_read_request),
    .ring_read_bank        (ring_read_bank),
    .ring_read_address     (ring_read_address),
    .ring_read_grant       (ring_read_grant),
    .ring_taken            (ring_taken),
    .ring_slot             (ring_slot),
    .result_valid          (result_valid),
    .result_slot           (result_slot),
    .result_pair           (result_pair),
    .result_tag            (result_tag),
    .slot_release          (slot_release),
    .slot_release_slot     (slot_release_slot),
    .next_read_valid       (next_read_valid),
    .next_read_bank        (next_read_bank),
    .read_valid            (read_valid),
    .read_slot             (read_slot),
    .read_bank             (read_bank),
    .read_address          (read_address),
    .push_valid            (push_valid),
    .push_bank             (push_bank),
    .push_address          (push_address),
    .push_stamp            (push_stamp),
    .push_measured         (push_measured),
    .stamp                 (stamp),
    .mode                  (mode),
    .radix3_step           (radix3_step),
    .radix3_finish         (radix3_finish),
    .stage_two             (stage_two),
    .multiply_valid        (multiply_valid),
    .select_word           (select_word),
    .upper_pair            (upper_pair),
    .sum_valid             (sum_valid),
    .round_valid           (round_valid),
    .write_valid           (write_valid),
    .exponent_valid        (exponent_valid),
    .exponent              (exponent),
    .exponent_butterfly    (exponent_butterfly),
    .exponent_word         (exponent_word),
    .exponent_zero         (exponent_zero),
    .exponent_rotate       (exponent_rotate),
    .exponent_second       (exponent_second),
    .transform_cycles_last (transform_cycles_last),
    .transform_cycles_max  (transform_cycles_max)
  );

  ha_twiddle_unit u_twiddle_unit (
    .clock               (clock),
    .reset_n             (reset_n),
    .test_enable         (test_enable),
    .busy                (busy),
    .twiddle_request     (twiddle_request),
    .twiddle_write       (twiddle_write),
    .twiddle_address     (twiddle_address),
    .twiddle_write_data  (twiddle_write_data),
    .twiddle_acknowledge (twiddle_acknowledge),
    .twiddle_error       (twiddle_error),
    .twiddle_read_data   (twiddle_read_data),
    .exponent_valid      (exponent_valid),
    .exponent            (exponent),
    .exponent_butterfly  (exponent_butterfly),
    .exponent_word       (exponent_word),
    .exponent_zero       (exponent_zero),
    .exponent_rotate     (exponent_rotate),
    .exponent_second     (exponent_second),
    .lane_valid          (twiddle_valid),
    .lane_word           (twiddle_word),
    .lane_real           (twiddle_real),
    .lane_imag           (twiddle_imag),
    .lane_bypass         (twiddle_bypass)
  );

  ha_bank_crossbar u_crossbar (
    .clock                (clock),
    .reset_n              (reset_n),
    .test_enable          (test_enable),
    .next_read_valid      (next_read_valid),
    .next_read_bank       (next_read_bank),
    .read_valid           (read_valid),
    .read_slot            (read_slot),
    .read_bank            (read_bank),
    .read_address         (read_address),
    .ring_taken           (ring_taken),
    .ring_slot            (ring_slot),
    .ring_read_data       (ring_read_data),
    .load_valid           (load_valid),
    .load_slot            (load_slot),
    .load_data            (load_data),
    .write_valid          (write_valid),
    .write_bank           (write_bank),
    .write_address        (write_address),
    .write_stamp          (write_stamp),
    .write_measured       (write_measured),
    .store_data           (store_data),
    .stamp                (stamp),
    .writeback_cycles_max (writeback_cycles_max),
    .unload_request       (unload_request),
    .unload_slot          (unload_slot),
    .unload_word          (unload_word),
    .unload_grant         (unload_grant),
    .unload_data_valid    (unload_data_valid),
    .unload_data          (unload_data)
  );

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
    .check_valid   (read_valid),
    .check_bank    (read_bank),
    .check_address (read_address)
  );

  // Lane 0 takes the even point of every word and lane 1 the odd one
  for (genvar lane = 0; lane < FFT_LANES; lane++) begin : g_lane
    ha_fft_lane #(
      .BUTTERFLY (lane == 1)
    ) u_lane (
      .clock          (clock),
      .test_enable    (test_enable),
      .load_valid     (load_valid),
      .load_slot      (load_slot),
      .load_data      (load_data),
      .mode           (mode),
      .radix3_step    (radix3_step),
      .radix3_finish  (radix3_finish),
      .stage_two      (stage_two),
      .multiply_valid (multiply_valid),
      .select_word    (select_word),
      .upper_pair     (upper_pair),
      .sum_valid      (sum_valid),
      .round_valid    (round_valid),
      .write_valid    (write_valid),
      .twiddle_valid  (twiddle_valid[lane]),
      .twiddle_word   (twiddle_word[lane]),
      .twiddle_real   (twiddle_real[lane]),
      .twiddle_imag   (twiddle_imag[lane]),
      .twiddle_bypass (twiddle_bypass[lane]),
      .store_data     (store_data[lane])
    );
  end

endmodule
