// FFT engine
module ha_fft #(
  parameter int FFT_LANES = 2
) (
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

  // With one lane both gathers of a period run on lane 0, which needs its rotated
  // twiddles later
  localparam int SECOND_DELAY = (FFT_LANES == 1) ? 6 : 3;

  logic                          ring_taken;
  logic [1:0]                    ring_slot;
  logic                          next_read_valid;
  logic [1:0]                    next_read_bank;
  logic                          read_valid;
  logic                          read_lane;
  logic [1:0]                    read_slot;
  logic [1:0]                    read_bank;
  logic [8:0]                    read_address;
  logic                          gather_done;
  logic                          gather_lane;
  logic [1:0]                    gather_mode;
  logic                          push_valid;
  logic                          push_lane;
  logic [1:0]                    push_bank;
  logic [8:0]                    push_address;
  logic [7:0]                    push_stamp;
  logic                          push_measured;
  logic [7:0]                    stamp;

  logic                          exponent_valid;
  logic [10:0]                   exponent;
  logic                          exponent_butterfly;
  logic [1:0]                    exponent_word;
  logic                          exponent_zero;
  logic                          exponent_rotate;
  logic                          exponent_second;

  logic                          first_valid;
  logic                          first_butterfly;
  logic [1:0]                    first_word;
  logic [16:0]                   first_real;
  logic [16:0]                   first_imag;
  logic                          first_bypass;
  logic                          second_valid;
  logic                          second_butterfly;
  logic [1:0]                    second_word;
  logic [16:0]                   second_real;
  logic [16:0]                   second_imag;
  logic                          second_bypass;

  logic                          load_valid;
  logic                          load_lane;
  logic [1:0]                    load_slot;
  logic [63:0]                   load_data;

  logic [FFT_LANES-1:0]          write_valid;
  logic [FFT_LANES-1:0][1:0]     write_bank;
  logic [FFT_LANES-1:0][8:0]     write_address;
  logic [FFT_LANES-1:0][63:0]    write_data;
  logic [FFT_LANES-1:0][7:0]     write_stamp;
  logic [FFT_LANES-1:0]          write_measured;

  ha_fft_sequencer #(
    .FFT_LANES (FFT_LANES)
  ) u_sequencer (
    .clock                 (clock),
    .reset_n               (reset_n),
    .test_enable           (test_enable),
    .twiddles_valid        (twiddles_valid),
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
    .read_lane             (read_lane),
    .read_slot             (read_slot),
    .read_bank             (read_bank),
    .read_address          (read_address),
    .gather_done           (gather_done),
    .gather_lane           (gather_lane),
    .gather_mode           (gather_mode),
    .push_valid            (push_valid),
    .push_lane             (push_lane),
    .push_bank             (push_bank),
    .push_address          (push_address),
    .push_stamp            (push_stamp),
    .push_measured         (push_measured),
    .stamp                 (stamp),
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

  ha_twiddle_unit #(
    .SECOND_DELAY (SECOND_DELAY)
  ) u_twiddle_unit (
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
    .first_valid         (first_valid),
    .first_butterfly     (first_butterfly),
    .first_word          (first_word),
    .first_real          (first_real),
    .first_imag          (first_imag),
    .first_bypass        (first_bypass),
    .second_valid        (second_valid),
    .second_butterfly    (second_butterfly),
    .second_word         (second_word),
    .second_real         (second_real),
    .second_imag         (second_imag),
    .second_bypass       (second_bypass)
  );

  ha_bank_crossbar #(
    .FFT_LANES (FFT_LANES)
  ) u_crossbar (
    .clock                (clock),
    .reset_n              (reset_n),
    .test_enable          (test_enable),
    .next_read_valid      (next_read_valid),
    .next_read_bank       (next_read_bank),
    .read_valid           (read_valid),
    .read_lane            (read_lane),
    .read_slot            (read_slot),
    .read_bank            (read_bank),
    .read_address         (read_address),
    .ring_taken           (ring_taken),
    .ring_slot            (ring_slot),
    .ring_read_data       (ring_read_data),
    .load_valid           (load_valid),
    .load_lane            (load_lane),
    .load_slot            (load_slot),
    .load_data            (load_data),
    .write_valid          (write_valid),
    .write_bank           (write_bank),
    .write_address        (write_address),
    .write_data           (write_data),
    .write_stamp          (write_stamp),
    .write_measured       (write_measured),
    .stamp                (stamp),
    .writeback_cycles_max (writeback_cycles_max),
    .unload_request       (unload_request),
    .unload_slot          (unload_slot),
    .unload_word          (unload_word),
    .unload_grant         (unload_grant),
    .unload_data_valid    (unload_data_valid),
    .unload_data          (unload_data)
  );

  for (genvar lane = 0; lane < FFT_LANES; lane++) begin : g_lane
    logic        twiddle_valid;
    logic        twiddle_butterfly;
    logic [1:0]  twiddle_word;
    logic [16:0] twiddle_real;
    logic [16:0] twiddle_imag;
    logic        twiddle_bypass;

    // Lane 0 takes the first gather of each period, and the second too when alone
    if (lane == 1) begin : g_second
      assign twiddle_valid = second_valid;
      assign twiddle_butterfly = second_butterfly;
      assign twiddle_word = second_word;
      assign twiddle_real = second_real;
      assign twiddle_imag = second_imag;
      assign twiddle_bypass = second_bypass;
    end else if (FFT_LANES == 1) begin : g_both
      assign twiddle_valid = first_valid || second_valid;
      assign twiddle_butterfly = first_valid ? first_butterfly : second_butterfly;
      assign twiddle_word = first_valid ? first_word : second_word;
      assign twiddle_real = first_valid ? first_real : second_real;
      assign twiddle_imag = first_valid ? first_imag : second_imag;
      assign twiddle_bypass = first_valid ? first_bypass : second_bypass;
    end else begin : g_first
      assign twiddle_valid = first_valid;
      assign twiddle_butterfly = first_butterfly;
      assign twiddle_word = first_word;
      assign twiddle_real = first_real;
      assign twiddle_imag = first_imag;
      assign twiddle_bypass = first_bypass;
    end

    // Only lane 0 runs the radix-3 pass
    ha_fft_lane #(
      .RADIX3 (lane == 0)
    ) u_lane (
      .clock             (clock),
      .reset_n           (reset_n),
      .test_enable       (test_enable),
      .load_valid        (load_valid && (load_lane == 1'(lane))),
      .load_slot         (load_slot),
      .load_data         (load_data),
      .push_valid        (push_valid && (push_lane == 1'(lane))),
      .push_bank         (push_bank),
      .push_address      (push_address),
      .push_stamp        (push_stamp),
      .push_measured     (push_measured),
      .check_valid       (read_valid),
      .check_bank        (read_bank),
      .check_address     (read_address),
      .gather_done       (gather_done && (gather_lane == 1'(lane))),
      .gather_mode       (gather_mode),
      .twiddle_valid     (twiddle_valid),
      .twiddle_butterfly (twiddle_butterfly),
      .twiddle_word      (twiddle_word),
      .twiddle_real      (twiddle_real),
      .twiddle_imag      (twiddle_imag),
      .twiddle_bypass    (twiddle_bypass),
      .write_valid       (write_valid[lane]),
      .write_bank        (write_bank[lane]),
      .write_address     (write_address[lane]),
      .write_data        (write_data[lane]),
      .write_stamp       (write_stamp[lane]),
      .write_measured    (write_measured[lane])
    );
  end

endmodule
