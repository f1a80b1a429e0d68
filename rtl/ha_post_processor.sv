// Post-processor
module ha_post_processor (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,

  // Finished transforms
  input  logic        result_valid,
  input  logic        result_slot,
  input  logic [1:0]  result_pair,
  input  logic [13:0] result_tag,

  // Working-store unload
  output logic        unload_request,
  output logic        unload_slot,
  output logic [9:0]  unload_word,
  input  logic        unload_grant,
  input  logic        unload_data_valid,
  input  logic [63:0] unload_data,
  output logic        slot_release,
  output logic        slot_release_slot,

  // Record stream
  output logic        rec_valid,
  output logic [63:0] rec_data,
  output logic        rec_last,
  input  logic        rec_ready
);

  localparam logic [5:0] LAST_ORDER = 6'd50;
  localparam logic [3:0] RECORD_SPACE = 4'd5;

  typedef struct packed {
    logic [1:0] target;
    logic       multiply;
    logic       start;
    logic       push;
    logic [1:0] record_type;
    logic [5:0] order;
    logic       last;
  } operation_t;

  // Queue finished transforms
  // One finished transform can wait while another is processed. A slot is
  // released only when its last operation has left the pipeline, so the FFT
  // never has more than these two results outstanding.
  logic        pending_valid;
  logic        pending_slot;
  logic [1:0]  pending_pair;
  logic [13:0] pending_tag;
  logic        job_active;
  logic [1:0]  job_pair;
  logic [13:0] job_tag;
  logic        job_start;
  logic        job_end;
  logic        job_system;
  logic        pending_clock;
  logic        job_clock;

  assign job_start = !job_active && pending_valid;
  assign job_system = job_tag[13];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
      job_active <= 1'b0;
      slot_release <= 1'b0;
      slot_release_slot <= 1'b0;
    end else begin
      if (result_valid) begin
        pending_valid <= 1'b1;
      end else if (job_start) begin
        pending_valid <= 1'b0;
      end

      if (job_start) begin
        job_active <= 1'b1;
      end else if (job_end) begin
        job_active <= 1'b0;
      end

      slot_release <= job_end;
      if (job_end) begin
        slot_release_slot <= unload_slot;
      end
    end
  end

  // Hold the waiting transform
  ha_clock_gate u_pending_gate (
    .clock       (clock),
    .enable      (result_valid),
    .test_enable (test_enable),
    .gated_clock (pending_clock)
  );

  always_ff @(posedge pending_clock or negedge reset_n) begin
    if (!reset_n) begin
      pending_slot <= 1'b0;
      pending_pair <= '0;
      pending_tag <= '0;
    end else begin
      pending_slot <= result_slot;
      pending_pair <= result_pair;
      pending_tag <= result_tag;
    end
  end

  // Hold the transform in work
  ha_clock_gate u_job_gate (
    .clock       (clock),
    .enable      (job_start),
    .test_enable (test_enable),
    .gated_clock (job_clock)
  );

  always_ff @(posedge job_clock or negedge reset_n) begin
    if (!reset_n) begin
      unload_slot <= 1'b0;
      job_pair <= '0;
      job_tag <= '0;
    end else begin
      unload_slot <= pending_slot;
      job_pair <= pending_pair;
      job_tag <= pending_tag;
    end
  end

  // Fetch bin points
  logic        points_ready;
  logic [31:0] point_bin;
  logic [31:0] point_mirror;
  logic        load_bin;

  ha_post_fetch u_fetch (
    .clock             (clock),
    .reset_n           (reset_n),
    .test_enable       (test_enable),
    .start             (job_start),
    .system_60hz       (job_system),
    .unload_request    (unload_request),
    .unload_word       (unload_word),
    .unload_grant      (unload_grant),
    .unload_data_valid (unload_data_valid),
    .unload_data       (unload_data),
    .pop               (load_bin),
    .points_ready      (points_ready),
    .point_bin         (point_bin),
    .point_mirror      (point_mirror)
  );

  // Step through the bins
  // Order h covers offsets 0 to B - 1 from bin B h - 1. Order 0 starts at
  // offset 1 with bin 0, and order 50 ends at offset 2.
  logic [5:0] order;
  logic [3:0] offset;
  logic       binning;
  logic [3:0] last_offset;
  logic       bin_zero;
  logic       harmonic_last;
  logic       inter_last;
  logic       power_compute;
  logic       power_emit;
  logic [3:0] bin_records;
  logic       bin_clock;

  assign last_offset = job_system ? 4'd11 : 4'd9;
  assign bin_zero = order == 6'd0 && offset == 4'd1;
  assign harmonic_last = offset == 4'd2;
  assign inter_last = offset == last_offset;
  assign power_compute = offset == 4'd1 && order != 6'd0;
  assign power_emit = harmonic_last && order != 6'd0;

  always_comb begin
    if (power_emit) begin
      bin_records = 4'd4;
    end else if (harmonic_last || inter_last) begin
      bin_records = 4'd2;
    end else begin
      bin_records = 4'd0;
    end
  end

  // Clock the bin counters only through a job
  ha_clock_gate u_bin_gate (
    .clock       (clock),
    .enable      (job_start || binning),
    .test_enable (test_enable),
    .gated_clock (bin_clock)
  );

  always_ff @(posedge bin_clock or negedge reset_n) begin
    if (!reset_n) begin
      order <= '0;
      offset <= '0;
      binning <= 1'b0;
    end else if (job_start) begin
      order <= '0;
      offset <= 4'd1;
      binning <= 1'b1;
    end else if (load_bin) begin
      if (order == LAST_ORDER && harmonic_last) begin
        binning <= 1'b0;
      end else if (inter_last) begin
        order <= order + 6'd1;
        offset <= '0;
      end else begin
        offset <= offset + 4'd1;
      end
    end
  end

  // Reserve record space
  logic [3:0] records_reserved;
  logic       record_taken;
  logic       space_for_bin;

  assign record_taken = rec_valid && rec_ready;
  assign space_for_bin = records_reserved + bin_records <= RECORD_SPACE;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      records_reserved <= '0;
    end else begin
      records_reserved <= records_reserved + (load_bin ? bin_records : 4'd0) - {3'b000, record_taken};
    end
  end

  // Form the spectra of one bin
  logic                s0_valid;
  logic [1:0]          s0_operation;
  logic                s0_power;
  logic                s0_done;
  logic                s0_clock;
  logic signed [16:0]  voltage_real;
  logic signed [16:0]  voltage_imaginary;
  logic signed [16:0]  current_real;
  logic signed [16:0]  current_imaginary;
  logic [5:0]          s0_order;
  logic                s0_start;
  logic                s0_inter;
  logic                s0_subgroup_push;
  logic                s0_power_compute;
  logic                s0_power_emit;
  logic [31:0]         point_negative;

  assign s0_done = s0_valid && s0_operation == {s0_power, 1'b1};
  assign load_bin = binning && (!s0_valid || s0_done) && points_ready && space_for_bin;
  assign point_negative = bin_zero ? point_bin : point_mirror;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s0_valid <= 1'b0;
      s0_operation <= '0;
    end else if (load_bin) begin
      s0_valid <= 1'b1;
      s0_operation <= '0;
    end else if (s0_valid) begin
      s0_valid <= !s0_done;
      s0_operation <= s0_operation + 2'd1;
    end
  end

  ha_clock_gate u_s0_gate (
    .clock       (clock),
    .enable      (load_bin),
    .test_enable (test_enable),
    .gated_clock (s0_clock)
  );

  always_ff @(posedge s0_clock) begin
    voltage_real <= 17'(signed'(point_bin[15:0])) + 17'(signed'(point_negative[15:0]));
    voltage_imaginary <= 17'(signed'(point_bin[31:16])) - 17'(signed'(point_negative[31:16]));
    current_real <= 17'(signed'(point_bin[31:16])) + 17'(signed'(point_negative[31:16]));
    current_imaginary <= 17'(signed'(point_negative[15:0])) - 17'(signed'(point_bin[15:0]));
    s0_order <= order;
    s0_start <= offset == 4'd0 || offset == 4'd3 || bin_zero;
    s0_inter <= !harmonic_last;
    s0_subgroup_push <= harmonic_last || inter_last;
    s0_power <= power_compute || power_emit;
    s0_power_compute <= power_compute;
    s0_power_emit <= power_emit;
  end

  // Issue up to four operations a bin
  // 0: Vr Vr + Vi Vi, 1: Ir Ir + Ii Ii, 2: Vr Ir + Vi Ii, 3: Vi Ir + Vr (-Ii).
  // At the last harmonic bin, 2 and 3 send the held powers instead. Ii lies
  // within +-65,535, so its negation fits 17 bits.
  operation_t         issue;
  logic               s1_valid;
  logic               s1_clock;
  operation_t         s1;
  logic signed [16:0] a_0;
  logic signed [16:0] b_0;
  logic signed [16:0] a_1;
  logic signed [16:0] b_1;

  always_comb begin
    issue.target = s0_operation;
    issue.multiply = !s0_operation[1] || s0_power_compute;
    issue.start = s0_start;
    issue.push = s0_operation[1] ? s0_power_emit : s0_subgroup_push;
    issue.record_type = s0_operation[1] ? s0_operation : {1'b0, s0_inter};
    issue.order = s0_order;
    issue.last = s0_operation == 2'd3 && s0_order == LAST_ORDER && job_pair == 2'd3;
  end

  ha_clock_gate u_s1_gate (
    .clock       (clock),
    .enable      (s0_valid),
    .test_enable (test_enable),
    .gated_clock (s1_clock)
  );

  always_ff @(posedge s1_clock) begin
    s1 <= issue;
    case (s0_operation)
      2'd0: begin
        a_0 <= voltage_real;
        b_0 <= voltage_real;
        a_1 <= voltage_imaginary;
        b_1 <= voltage_imaginary;
      end
      2'd1: begin
        a_0 <= current_real;
        b_0 <= current_real;
        a_1 <= current_imaginary;
        b_1 <= current_imaginary;
      end
      2'd2: begin
        a_0 <= voltage_real;
        b_0 <= current_real;
        a_1 <= voltage_imaginary;
        b_1 <= current_imaginary;
      end
      default: begin
        a_0 <= voltage_imaginary;
        b_0 <= current_real;
        a_1 <= voltage_real;
        b_1 <= -current_imaginary;
      end
    endcase
  end

  // Multiply and add
  logic               s2_valid;
  logic               s3_valid;
  logic               s4_valid;
  logic               s2_clock;
  logic               s3_clock;
  logic               s4_clock;
  operation_t         s2;
  operation_t         s3;
  operation_t         s4;
  logic signed [33:0] product_0;
  logic signed [33:0] product_1;
  logic signed [34:0] sum;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  ha_clock_gate u_s2_gate (
    .clock       (clock),
    .enable      (s1_valid),
    .test_enable (test_enable),
    .gated_clock (s2_clock)
  );

  ha_clock_gate u_s3_gate (
    .clock       (clock),
    .enable      (s2_valid),
    .test_enable (test_enable),
    .gated_clock (s3_clock)
  );

  ha_clock_gate u_s4_gate (
    .clock       (clock),
    .enable      (s3_valid),
    .test_enable (test_enable),
    .gated_clock (s4_clock)
  );

  ha_post_multiplier u_multiplier (
    .first_clock  (s2_clock),
    .second_clock (s3_clock),
    .a_0          (a_0),
    .b_0          (b_0),
    .a_1          (a_1),
    .b_1          (b_1),
    .product_0    (product_0),
    .product_1    (product_1)
  );

  always_ff @(posedge s2_clock) begin
    s2 <= s1;
  end

  always_ff @(posedge s3_clock) begin
    s3 <= s2;
  end

  // Accumulate subgroups and hold powers
  // The base of each sum is chosen a stage early. Two operations on one
  // accumulator are always at least two cycles apart, so the base is current.
  logic [36:0] voltage_total;
  logic [36:0] current_total;
  logic [31:0] active_power;
  logic [31:0] reactive_power;
  logic [36:0] base;
  logic [36:0] total;
  logic [3:0]  hold_enable;
  logic [3:0]  hold_clock;

  always_ff @(posedge s4_clock) begin
    s4 <= s3;
    sum <= s3.multiply ? 35'(product_0) + 35'(product_1) : 35'd0;
    if (s3.start && !s3.target[1]) begin
      base <= '0;
    end else begin
      case (s3.target)
        2'd0: base <= voltage_total;
        2'd1: base <= current_total;
        2'd2: base <= {active_power, 5'd0};
        default: base <= {reactive_power, 5'd0};
      endcase
    end
  end

  assign total = base + 37'(unsigned'(sum[33:0]));

  for (genvar target = 0; target < 4; target++) begin : g_hold
    assign hold_enable[target] = s4_valid && s4.multiply && s4.target == 2'(target);

    ha_clock_gate u_hold_gate (
      .clock       (clock),
      .enable      (hold_enable[target]),
      .test_enable (test_enable),
      .gated_clock (hold_clock[target])
    );
  end

  always_ff @(posedge hold_clock[0]) begin
    voltage_total <= total;
  end

  always_ff @(posedge hold_clock[1]) begin
    current_total <= total;
  end

  always_ff @(posedge hold_clock[2]) begin
    active_power <= sum[34:3];
  end

  always_ff @(posedge hold_clock[3]) begin
    reactive_power <= sum[34:3];
  end

  // Form records
  logic        push;
  logic [63:0] push_record;
  logic [2:0]  channel;

  assign push = s4_valid && s4.push;
  assign channel = {s4.target == 2'd1, job_pair};

  assign push_record = {s4.record_type, channel, s4.order, job_tag[10:0], job_tag[11], job_tag[12],
                        job_tag[13], 7'd0, total[36:5]};

  ha_record_output u_record_output (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .push        (push),
    .push_record (push_record),
    .push_last   (s4.last),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_last    (rec_last),
    .rec_ready   (rec_ready)
  );

  // End a job when its last operation has left the pipeline
  assign job_end = job_active && !binning && !s0_valid && !s1_valid && !s2_valid && !s3_valid && !s4_valid;

  // Check the job queue and the record space
  assert property (@(posedge clock) disable iff (!reset_n)
    !result_valid || !pending_valid || job_start)
    else $error("post: a third finished transform arrived");

  assert property (@(posedge clock) disable iff (!reset_n)
    !(s3_valid && s4_valid && s4.multiply && s3.target == s4.target))
    else $error("post: accumulator read in the cycle of its update");

  assert property (@(posedge clock) disable iff (!reset_n)
    records_reserved <= RECORD_SPACE)
    else $error("post: record space overcommitted");

endmodule
