// Window scheduler
module ha_window_scheduler (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,

  // Restarts and window closes
  input  logic        restart,
  input  logic        window_close,
  input  logic [3:0]  window_end,
  input  logic        window_clean,
  input  logic        window_locked,
  input  logic [1:0]  window_configuration,
  input  logic        window_system,

  // Transform requests
  output logic        transform_request,
  output logic [1:0]  transform_pair,
  output logic [9:0]  transform_base,
  output logic [13:0] transform_tag,
  input  logic        transform_accept,
  input  logic        transform_ring_done,

  // Windows that still read the ring
  output logic        protect_valid_0,
  output logic [3:0]  protect_end_0,
  output logic [3:0]  protect_pairs_0,
  output logic        protect_valid_1,
  output logic [3:0]  protect_end_1,
  output logic        window_waiting,

  // Status
  output logic [31:0] window_count,
  output logic [3:0]  window_status,

  // Sticky window events and their clear from clk_axi
  output logic [2:0]  events,
  input  logic [2:0]  events_clear
);

  // Tag the closing window
  logic [3:0]  clean_count;
  logic        report;
  logic [13:0] new_tag;

  assign report = window_clean && clean_count == 4'd11;
  assign new_tag = {window_system, !window_clean, report, window_count[10:0]};

  // Clock the window counters only on a restart or a close
  logic count_clock;

  ha_clock_gate u_count_gate (
    .clock       (clock),
    .enable      (restart || window_close),
    .test_enable (test_enable),
    .gated_clock (count_clock)
  );

  always_ff @(posedge count_clock or negedge reset_n) begin
    if (!reset_n) begin
      clean_count <= '0;
      window_count <= '0;
      window_status <= '0;
    end else begin
      if (restart || (window_close && (!window_clean || report))) begin
        clean_count <= '0;
      end else if (window_close) begin
        clean_count <= clean_count + 4'd1;
      end

      if (window_close) begin
        window_count <= window_count + 32'd1;
        window_status <= {window_clean, window_locked, window_configuration};
      end
    end
  end

  // Keep the window events until software clears them
  // A clear is high for one clk_axi cycle, which spans two clk_core cycles. It acts only in the first of
  // them, and a window that closes in the same cycle sets its flag, so that no event is lost.
  // Bit 2 marks the close of a report window, at the same edge as bits 0 and 1. Metal revision 1 builds its two
  // registers from spare flops and its logic from spare gates, with the same next-state functions.
  logic [2:0] events_set;
  logic [2:0] events_clear_last;
  logic [2:0] events_clear_first;

  assign events_set = {window_close && report, window_close && !window_locked, window_close && !window_clean};
  assign events_clear_first = events_clear & ~events_clear_last;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      events <= '0;
      events_clear_last <= '0;
    end else begin
      events <= events_set | (events & ~events_clear_first);
      events_clear_last <= events_clear;
    end
  end

  // Queue closed windows
  // The head window is being transformed, and the next one waits for it. The
  // ring writer holds back the sample that would close a third.
  logic        head_valid;
  logic [3:0]  head_end;
  logic [13:0] head_tag;
  logic [2:0]  head_accepted;
  logic [2:0]  head_done;
  logic        next_valid;
  logic [3:0]  next_end;
  logic [13:0] next_tag;
  logic        retire;

  assign retire = transform_ring_done && head_done == 3'd3;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      head_accepted <= '0;
      head_done <= '0;
    end else if (retire) begin
      head_accepted <= '0;
      head_done <= '0;
    end else begin
      if (transform_accept) begin
        head_accepted <= head_accepted + 3'd1;
      end

      if (transform_ring_done) begin
        head_done <= head_done + 3'd1;
      end
    end
  end

  // Clock the queue entries only on a retire or a close
  logic queue_clock;

  ha_clock_gate u_queue_gate (
    .clock       (clock),
    .enable      (retire || window_close),
    .test_enable (test_enable),
    .gated_clock (queue_clock)
  );

  always_ff @(posedge queue_clock or negedge reset_n) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      head_end <= '0;
      head_tag <= '0;
      next_valid <= 1'b0;
      next_end <= '0;
      next_tag <= '0;
    end else if (retire) begin
      if (next_valid) begin
        head_end <= next_end;
        head_tag <= next_tag;
        next_valid <= window_close;
        next_end <= window_end;
        next_tag <= new_tag;
      end else begin
        head_valid <= window_close;
        head_end <= window_end;
        head_tag <= new_tag;
      end
    end else if (window_close && !head_valid) begin
      head_valid <= 1'b1;
      head_end <= window_end;
      head_tag <= new_tag;
    end else if (window_close) begin
      next_valid <= 1'b1;
      next_end <= window_end;
      next_tag <= new_tag;
    end
  end

  // Request one transform at a time
  // The next pair is requested only after the ring reads of the previous one
  // are done, so that at most two windows hold ring space.
  assign transform_request = head_valid && head_accepted == head_done && !head_accepted[2];
  assign transform_pair = head_accepted[1:0];
  assign transform_base = {head_end + 4'd4, 6'd0};
  assign transform_tag = head_tag;

  // Protect ring space
  assign protect_valid_0 = head_valid;
  assign protect_end_0 = head_end;
  assign protect_pairs_0 = {head_done < 3'd4, head_done < 3'd3, head_done < 3'd2, head_done < 3'd1};
  assign protect_valid_1 = next_valid;
  assign protect_end_1 = next_end;
  assign window_waiting = next_valid || (head_valid && head_accepted == 3'd0);

  // Check the handshakes
  assert property (@(posedge clock) disable iff (!reset_n)
    !transform_accept || transform_request)
    else $error("ring: transform accepted without a request");

  assert property (@(posedge clock) disable iff (!reset_n)
    !transform_ring_done || (head_valid && head_done < head_accepted))
    else $error("ring: ring done without an accepted transform");

  assert property (@(posedge clock) disable iff (!reset_n)
    !window_close || !next_valid)
    else $error("ring: window closed while another one waits");

endmodule
