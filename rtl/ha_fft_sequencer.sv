// FFT sequencer
module ha_fft_sequencer (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        twiddles_valid,
  output logic        busy,

  // Transform requests
  input  logic        transform_request,
  input  logic [1:0]  transform_pair,
  input  logic [9:0]  transform_base,
  input  logic [13:0] transform_tag,
  output logic        transform_accept,
  output logic        transform_ring_done,

  // Ring reads
  output logic        ring_read_request,
  output logic [1:0]  ring_read_bank,
  output logic [9:0]  ring_read_address,
  input  logic        ring_read_grant,
  output logic        ring_taken,
  output logic [1:0]  ring_slot,

  // Results and slots
  output logic        result_valid,
  output logic        result_slot,
  output logic [1:0]  result_pair,
  output logic [13:0] result_tag,
  input  logic        slot_release,
  input  logic        slot_release_slot,

  // Working-store reads, one cycle ahead and in the access cycle
  output logic        next_read_valid,
  output logic [1:0]  next_read_bank,
  output logic        read_valid,
  output logic [1:0]  read_slot,
  output logic [1:0]  read_bank,
  output logic [8:0]  read_address,

  // Write-back queue entries
  output logic        push_valid,
  output logic [1:0]  push_bank,
  output logic [8:0]  push_address,
  output logic [7:0]  push_stamp,
  output logic        push_measured,
  output logic [7:0]  stamp,

  // Lane steps
  output logic [1:0]  mode,
  output logic        radix3_step,
  output logic        radix3_finish,
  output logic        stage_two,
  output logic        multiply_valid,
  output logic [1:0]  select_word,
  output logic        upper_pair,
  output logic        sum_valid,
  output logic        round_valid,
  output logic        write_valid,

  // Twiddle requests
  output logic        exponent_valid,
  output logic [10:0] exponent,
  output logic        exponent_butterfly,
  output logic [1:0]  exponent_word,
  output logic        exponent_zero,
  output logic        exponent_rotate,
  output logic        exponent_second,

  // Statistics
  output logic [15:0] transform_cycles_last,
  output logic [15:0] transform_cycles_max
);

  localparam logic [1:0] MODE_RADIX2_SQUARED = 2'd0;
  localparam logic [1:0] MODE_RADIX2         = 2'd1;
  localparam logic [1:0] MODE_RADIX3         = 2'd2;

  localparam logic [2:0] STATE_IDLE   = 3'd0;
  localparam logic [2:0] STATE_RADIX3 = 3'd1;
  localparam logic [2:0] STATE_GAP    = 3'd2;
  localparam logic [2:0] STATE_PASS   = 3'd3;
  localparam logic [2:0] STATE_FLUSH  = 3'd4;

  localparam logic [7:0] LAST_PERIOD = 8'd95;

  // Reads of a pass start the cycle after the last write-back of the one before. The
  // counters run three cycles ahead of the read, and a word is written back eleven
  // cycles after its read (twelve after the last ring read in the radix-3 pass).
  localparam logic [3:0] PASS_GAP   = 4'd11;
  localparam logic [3:0] RADIX3_GAP = 4'd9;
  localparam logic [3:0] FLUSH_GAP  = 4'd14;

  logic [2:0]  state;
  logic [2:0]  pass_index;
  logic [7:0]  period;
  logic [2:0]  cycle;
  logic [3:0]  gap_count;
  logic [1:0]  slot_free;
  logic        transform_slot;
  logic [13:0] tag;
  logic [15:0] cycle_count;
  logic        datapath_clock;
  logic        accept_clock;
  logic        gather_clock;
  logic        result_clock;

  // Radix-3 gathers
  logic [1:0]  step;
  logic [7:0]  gather;
  logic [7:0]  next_gather;
  logic [9:0]  gather_word;
  logic        last_gather;
  logic        radix3_gather_done;
  logic        radix3_last_read;
  logic        radix3_plan;
  logic        exponent_emit_active;
  logic [1:0]  exponent_emit_count;
  logic        write_emit_active;
  logic [1:0]  write_emit_count;
  logic [7:0]  write_emit_gather;

  // Slot decode at the counters
  logic        slot_second;
  logic [1:0]  slot_word;
  logic [2:0]  pair_shift;
  logic [7:0]  half_groups;
  logic [7:0]  group_index;
  logic [7:0]  group;
  logic [5:0]  pair;
  logic [9:0]  slot_word_index;
  logic        slot_twiddle;
  logic [5:0]  twiddle_pair;
  logic        twiddle_rotate;
  logic        twiddle_butterfly;
  logic [1:0]  twiddle_word;
  logic [6:0]  twiddle_offset;
  logic [6:0]  twiddle_scaled;
  logic [10:0] twiddle_exponent;
  logic        last_slot;
  logic        last_write;

  // Word pipeline: index, issue, access
  logic        word_valid;
  logic        word_read;
  logic [1:0]  word_slot;
  logic        word_last;
  logic [9:0]  word_index;
  logic [1:0]  split_bank;
  logic [7:0]  split_row;
  logic        issue_valid;
  logic        issue_read;
  logic [1:0]  issue_slot;
  logic        issue_last;
  logic [1:0]  issue_bank;
  logic [7:0]  issue_row;
  logic        access_valid;
  logic        access_read;
  logic [1:0]  access_slot;
  logic        access_last;
  logic [1:0]  access_bank;
  logic [7:0]  access_row;

  // Lane steps from the last read of a gather to its write-back
  logic        gather_done;
  logic        gather_loaded;
  logic [1:0]  multiply_word;
  logic        next_stage_two;
  logic [1:0]  next_multiply_word;
  logic        next_radix3_step;
  logic [1:0]  next_select_word;

  // Exponent pipeline, one stage before the twiddle unit
  logic        planned_valid;
  logic [10:0] planned_exponent;
  logic        planned_butterfly;
  logic [1:0]  planned_word;
  logic        planned_zero;
  logic        planned_rotate;
  logic        planned_second;

  assign ring_taken = ring_read_request && ring_read_grant;
  assign ring_slot = step;
  assign radix3_gather_done = ring_taken && (step == 2'd2);
  assign radix3_last_read = radix3_gather_done && last_gather;
  assign last_write = (state == STATE_FLUSH) && (gap_count == 4'd1);

  // Plan a radix-3 gather's twiddles from the cycle before its first ring read
  assign radix3_plan = transform_accept || ((state == STATE_RADIX3) && (step == 2'd3));
  assign next_gather = transform_accept ? 8'd0 : gather + 8'd1;

  // Accept only between transforms, with a free slot and a valid table
  assign transform_accept = transform_request && twiddles_valid && (state == STATE_IDLE)
                          && (slot_free != 2'b00);

  // Slot decode
  always_comb begin
    slot_second = cycle[2];
    slot_word = cycle[1:0];

    case (pass_index)
      3'd1:    pair_shift = 3'd6;
      3'd2:    pair_shift = 3'd4;
      3'd3:    pair_shift = 3'd2;
      default: pair_shift = 3'd0;
    endcase

    case (pass_index)
      3'd2:    half_groups = 8'd6;
      3'd3:    half_groups = 8'd24;
      default: half_groups = 8'd96;
    endcase

    // Pick the group and butterfly pair of each gather
    group_index = period >> pair_shift;
    pair = 6'(period & ((8'd1 << pair_shift) - 8'd1));
    twiddle_pair = pair;
    twiddle_rotate = 1'b0;
    if (pass_index == 3'd1) begin
      twiddle_pair = period[5:0];
      if (!period[6]) begin
        group = slot_second ? 8'd0 : 8'd1;
        pair = period[5:0];
      end else begin
        group = 8'd2;
        pair = slot_second ? {1'b1, period[4:0]} : period[5:0];
        twiddle_rotate = 1'b1;
      end
    end else if (!slot_second) begin
      group = group_index;
    end else if (group_index == 8'd0) begin
      group = half_groups + half_groups - 8'd1;
    end else begin
      group = half_groups + group_index - 8'd1;
    end

    // Join group, gather slot and pair into the word index
    slot_word_index = (10'(group) << (4'(pair_shift) + 4'd2)) | (10'(slot_word) << pair_shift) | 10'(pair);

    // Plan six twiddles per period for stream A's pair, words 1 to 3 of the even
    // butterfly and then of the odd one: 2nE, nE and 3nE
    slot_twiddle = (pass_index != 3'd5) && (cycle < 3'd6);
    twiddle_butterfly = (cycle >= 3'd3);
    case (cycle)
      3'd0, 3'd3: twiddle_word = 2'd1;
      3'd1, 3'd4: twiddle_word = 2'd2;
      default:    twiddle_word = 2'd3;
    endcase
    twiddle_offset = {twiddle_pair, twiddle_butterfly};
    twiddle_scaled = twiddle_offset << (2 * (pass_index - 3'd1));
    case (twiddle_word)
      2'd1:    twiddle_exponent = (11'(twiddle_scaled) << 2) + (11'(twiddle_scaled) << 1);
      2'd2:    twiddle_exponent = (11'(twiddle_scaled) << 1) + 11'(twiddle_scaled);
      default: twiddle_exponent = (11'(twiddle_scaled) << 3) + 11'(twiddle_scaled);
    endcase

    last_slot = (period == LAST_PERIOD) && (cycle == 3'd7);
  end

  // Slots and single-cycle strobes
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slot_free <= 2'b11;
      transform_ring_done <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      transform_ring_done <= radix3_last_read;
      result_valid <= last_write;

      // Free a slot on release, take the lower free one on accept
      if (slot_release) begin
        slot_free[slot_release_slot] <= 1'b1;
      end
      if (transform_accept) begin
        slot_free[!slot_free[0]] <= 1'b0;
      end
    end
  end

  // Transform control, which moves only while busy or on an accept
  always_ff @(posedge datapath_clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      busy <= 1'b0;
      mode <= MODE_RADIX2_SQUARED;
      pass_index <= 3'd0;
      period <= '0;
      cycle <= '0;
      gap_count <= '0;
    end else begin
      if (transform_accept) begin
        busy <= 1'b1;
        state <= STATE_RADIX3;
        mode <= MODE_RADIX3;
        pass_index <= 3'd0;
      end

      if ((state == STATE_RADIX3) && radix3_last_read) begin
        state <= STATE_GAP;
        gap_count <= RADIX3_GAP;
      end

      // Drain the lanes between passes
      if (state == STATE_GAP) begin
        gap_count <= gap_count - 4'd1;
        if (gap_count == 4'd1) begin
          state <= STATE_PASS;
          mode <= (pass_index == 3'd4) ? MODE_RADIX2 : MODE_RADIX2_SQUARED;
          pass_index <= pass_index + 3'd1;
          period <= '0;
          cycle <= '0;
        end
      end

      // Walk the periods of a pass
      if (state == STATE_PASS) begin
        cycle <= cycle + 3'd1;
        if (cycle == 3'd7) begin
          period <= period + 8'd1;
        end
        if (last_slot) begin
          state <= (pass_index == 3'd5) ? STATE_FLUSH : STATE_GAP;
          gap_count <= (pass_index == 3'd5) ? FLUSH_GAP : PASS_GAP;
        end
      end

      // Finish at the last write-back
      if (state == STATE_FLUSH) begin
        gap_count <= gap_count - 4'd1;
        if (last_write) begin
          state <= STATE_IDLE;
          busy <= 1'b0;
        end
      end
    end
  end

  // Transform fields, taken on accept
  ha_clock_gate u_accept_gate (
    .clock       (clock),
    .enable      (transform_accept),
    .test_enable (test_enable),
    .gated_clock (accept_clock)
  );

  always_ff @(posedge accept_clock or negedge reset_n) begin
    if (!reset_n) begin
      transform_slot <= 1'b0;
      ring_read_bank <= '0;
      tag <= '0;
    end else begin
      transform_slot <= !slot_free[0];
      ring_read_bank <= transform_pair;
      tag <= transform_tag;
    end
  end

  // Ring reads of the radix-3 pass
  ha_clock_gate u_gather_gate (
    .clock       (clock),
    .enable      (transform_accept || (state == STATE_RADIX3)),
    .test_enable (test_enable),
    .gated_clock (gather_clock)
  );

  always_ff @(posedge gather_clock or negedge reset_n) begin
    if (!reset_n) begin
      step <= '0;
      gather <= '0;
      gather_word <= '0;
      last_gather <= 1'b0;
      ring_read_request <= 1'b0;
      ring_read_address <= '0;
    end else begin
      if (transform_accept) begin
        step <= '0;
        gather <= '0;
        gather_word <= transform_base;
        last_gather <= 1'b0;
        ring_read_request <= 1'b1;
        ring_read_address <= transform_base;
      end

      // Read three ring words per gather, then leave one cycle free
      if (state == STATE_RADIX3) begin
        if (step == 2'd3) begin
          step <= '0;
          gather <= gather + 8'd1;
          gather_word <= gather_word + 10'd1;
          last_gather <= (gather == 8'd254);
          ring_read_request <= 1'b1;
          ring_read_address <= gather_word + 10'd1;
        end else if (ring_read_grant) begin
          step <= step + 2'd1;
          ring_read_address[9:8] <= ring_read_address[9:8] + 2'd1;
          if (step == 2'd2) begin
            ring_read_request <= 1'b0;
          end
        end
      end
    end
  end

  // Radix-3 emitters: four twiddles from the cycle before a gather's first ring read,
  // three write-back words from its last
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      exponent_emit_active <= 1'b0;
      exponent_emit_count <= '0;
      write_emit_active <= 1'b0;
      write_emit_count <= '0;
    end else begin
      if (radix3_plan) begin
        exponent_emit_active <= 1'b1;
        exponent_emit_count <= 2'd1;
      end else if (exponent_emit_active) begin
        exponent_emit_count <= exponent_emit_count + 2'd1;
        exponent_emit_active <= (exponent_emit_count != 2'd3);
      end

      if (radix3_gather_done) begin
        write_emit_active <= 1'b1;
        write_emit_count <= 2'd1;
      end else if (write_emit_active) begin
        write_emit_count <= write_emit_count + 2'd1;
        write_emit_active <= (write_emit_count != 2'd2);
      end
    end
  end

  // Stage valid bits
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
      issue_valid <= 1'b0;
      access_valid <= 1'b0;
      push_valid <= 1'b0;
      planned_valid <= 1'b0;
      exponent_valid <= 1'b0;
    end else begin
      word_valid <= (state == STATE_PASS) || radix3_gather_done || write_emit_active;
      issue_valid <= word_valid;
      access_valid <= issue_valid;
      push_valid <= access_valid;
      planned_valid <= ((state == STATE_PASS) && slot_twiddle) || radix3_plan || exponent_emit_active;
      exponent_valid <= planned_valid;
    end
  end

  // Lane steps: the last gather word reaches the lanes two cycles after its read. The
  // radix-3 butterfly takes two more steps before stage two, and the multipliers then
  // take three words, or four in the other passes.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      gather_done <= 1'b0;
      gather_loaded <= 1'b0;
      radix3_step <= 1'b0;
      radix3_finish <= 1'b0;
      stage_two <= 1'b0;
      multiply_valid <= 1'b0;
      multiply_word <= '0;
      select_word <= '0;
      upper_pair <= 1'b0;
      sum_valid <= 1'b0;
      round_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      gather_done <= (access_valid && access_read && access_last) || radix3_gather_done;
      gather_loaded <= gather_done;
      radix3_step <= next_radix3_step;
      radix3_finish <= radix3_step;
      stage_two <= next_stage_two;
      multiply_word <= next_multiply_word;
      select_word <= next_select_word;
      upper_pair <= !next_radix3_step && ((mode == MODE_RADIX3) ? (next_select_word != 2'd0) : next_select_word[1]);
      if (stage_two) begin
        multiply_valid <= 1'b1;
      end else if (multiply_valid) begin
        multiply_valid <= (multiply_word != ((mode == MODE_RADIX3) ? 2'd2 : 2'd3));
      end
      sum_valid <= multiply_valid;
      round_valid <= sum_valid;
      write_valid <= round_valid;
    end
  end

  // Next lane steps, which set the word and twiddle selects a cycle ahead
  assign next_radix3_step = gather_loaded && (mode == MODE_RADIX3);
  assign next_stage_two = (gather_loaded && (mode != MODE_RADIX3)) || radix3_finish;
  assign next_select_word = next_stage_two ? 2'd0 : next_multiply_word + 2'd1;

  always_comb begin
    if (stage_two) begin
      next_multiply_word = '0;
    end else if (multiply_valid) begin
      next_multiply_word = multiply_word + 2'd1;
    end else begin
      next_multiply_word = multiply_word;
    end
  end

  ha_clock_gate u_datapath_gate (
    .clock       (clock),
    .enable      (busy || transform_accept),
    .test_enable (test_enable),
    .gated_clock (datapath_clock)
  );

  ha_fft_word_split u_split (
    .word (word_index),
    .bank (split_bank),
    .row  (split_row)
  );

  // Word pipeline; a radix-3 write-back word g + 256 j needs no read
  always_ff @(posedge datapath_clock) begin
    if (state == STATE_PASS) begin
      word_read <= 1'b1;
      word_slot <= slot_word;
      word_last <= (slot_word == 2'd3);
      word_index <= slot_word_index;
    end else begin
      word_read <= 1'b0;
      word_slot <= radix3_gather_done ? 2'd0 : write_emit_count;
      word_last <= 1'b0;
      word_index <= radix3_gather_done ? {2'd0, gather} : {write_emit_count, write_emit_gather};
    end
    if (radix3_gather_done) begin
      write_emit_gather <= gather;
    end

    issue_read <= word_read;
    issue_slot <= word_slot;
    issue_last <= word_last;
    issue_bank <= split_bank;
    issue_row <= split_row;

    access_read <= issue_read;
    access_slot <= issue_slot;
    access_last <= issue_last;
    access_bank <= issue_bank;
    access_row <= issue_row;

    push_bank <= access_bank;
    push_address <= {transform_slot, access_row};
    push_stamp <= stamp;
    push_measured <= access_read;
  end

  // Exponent pipeline
  always_ff @(posedge datapath_clock) begin
    if (state == STATE_PASS) begin
      planned_exponent <= twiddle_exponent;
      planned_butterfly <= twiddle_butterfly;
      planned_word <= twiddle_word;
      planned_zero <= (twiddle_offset == 7'd0);
      planned_rotate <= twiddle_rotate;
      planned_second <= 1'b1;
    end else begin
      // Plan W^n, W^(n+1), W^2n and W^(2n+2) for the radix-3 gather at n = 2 * gather;
      // the first comes a cycle before the gather counter moves on
      case (exponent_emit_active ? exponent_emit_count : 2'd0)
        2'd0:    planned_exponent <= {2'd0, next_gather, 1'b0};
        2'd1:    planned_exponent <= {2'd0, gather, 1'b1};
        2'd2:    planned_exponent <= {1'd0, gather, 2'd0};
        default: planned_exponent <= {1'd0, gather, 2'd2};
      endcase
      planned_butterfly <= exponent_emit_active && exponent_emit_count[0];
      planned_word <= (exponent_emit_active && exponent_emit_count[1]) ? 2'd2 : 2'd1;
      planned_zero <= exponent_emit_active ? ((exponent_emit_count == 2'd2) && (gather == 8'd0))
                                           : (next_gather == 8'd0);
      planned_rotate <= 1'b0;
      planned_second <= 1'b0;
    end

    exponent <= planned_exponent;
    exponent_butterfly <= planned_butterfly;
    exponent_word <= planned_word;
    exponent_zero <= planned_zero;
    exponent_rotate <= planned_rotate;
    exponent_second <= planned_second;
  end

  assign next_read_valid = issue_valid && issue_read;
  assign next_read_bank = issue_bank;
  assign read_valid = access_valid && access_read;
  assign read_slot = access_slot;
  assign read_bank = access_bank;
  assign read_address = {transform_slot, access_row};

  // Cycle counters, which run only while busy
  always_ff @(posedge datapath_clock or negedge reset_n) begin
    if (!reset_n) begin
      cycle_count <= '0;
      stamp <= '0;
    end else begin
      if (transform_accept) begin
        cycle_count <= 16'd1;
      end else if (busy && (cycle_count != 16'hffff)) begin
        cycle_count <= cycle_count + 16'd1;
      end
      if (busy) begin
        stamp <= stamp + 8'd1;
      end
    end
  end

  // Results and statistics at the last write-back; the ring bank holds the pair
  ha_clock_gate u_result_gate (
    .clock       (clock),
    .enable      (last_write),
    .test_enable (test_enable),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock or negedge reset_n) begin
    if (!reset_n) begin
      result_slot <= 1'b0;
      result_pair <= '0;
      result_tag <= '0;
      transform_cycles_last <= '0;
      transform_cycles_max <= '0;
    end else begin
      result_slot <= transform_slot;
      result_pair <= ring_read_bank;
      result_tag <= tag;
      transform_cycles_last <= cycle_count;
      if (cycle_count > transform_cycles_max) begin
        transform_cycles_max <= cycle_count;
      end
    end
  end

  assert property (@(posedge clock) disable iff (!reset_n)
    !slot_release || !slot_free[slot_release_slot])
    else $error("FFT: release of a slot that is free");

  // The lanes hold one gather between stage two and the multipliers
  assert property (@(posedge clock) disable iff (!reset_n)
    !stage_two || !multiply_valid || (multiply_word == ((mode == MODE_RADIX3) ? 2'd2 : 2'd3)))
    else $error("FFT: gather enters the lanes before the one before has left");

endmodule
