// Pending write-back queue
module ha_fft_write_queue (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       test_enable,

  // Entry for each word read, in read order
  input  logic       push,
  input  logic [1:0] push_bank,
  input  logic [8:0] push_address,
  input  logic [7:0] push_stamp,
  input  logic       push_measured,

  // Oldest entry, taken at its write-back
  input  logic       pop,
  output logic [1:0] head_bank,
  output logic [8:0] head_address,
  output logic [7:0] head_stamp,
  output logic       head_measured,

  // Read that must not find its word pending
  input  logic       check_valid,
  input  logic [1:0] check_bank,
  input  logic [8:0] check_address
);

  // A word waits from the cycle after its read until its write-back, up to nine words
  // when both streams read
  localparam int DEPTH = 9;
  localparam int WIDTH = 20;

  // Entries shift in at index 0, the oldest sits at count - 1
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [3:0]                  count;
  logic [WIDTH-1:0]            head;
  logic                        empty;
  logic                        entry_clock;

  function automatic logic pending(input logic [DEPTH-1:0][WIDTH-1:0] entries,
                                   input logic [3:0] valid_count,
                                   input logic [1:0] bank,
                                   input logic [8:0] address);
    pending = 1'b0;
    for (int index = 0; index < DEPTH; index++) begin
      if ((4'(index) < valid_count) && (entries[index][10:0] == {bank, address})) begin
        pending = 1'b1;
      end
    end
  endfunction

  ha_clock_gate u_entry_gate (
    .clock       (clock),
    .enable      (push),
    .test_enable (test_enable),
    .gated_clock (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry <= {entry[DEPTH-2:0], {push_measured, push_stamp, push_bank, push_address}};
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      count <= '0;
    end else if (push && !pop) begin
      count <= count + 4'd1;
    end else if (pop && !push) begin
      count <= count - 4'd1;
    end
  end

  assign empty = (count == 4'd0);
  assign head = entry[count - 4'd1];
  assign {head_measured, head_stamp, head_bank, head_address} = head;

  assert property (@(posedge clock) disable iff (!reset_n) !pop || !empty)
    else $error("FFT: write-back without a pending read");

  assert property (@(posedge clock) disable iff (!reset_n) !push || pop || (count < 4'(DEPTH)))
    else $error("FFT: write-back queue overflow");

  assert property (@(posedge clock) disable iff (!reset_n)
    !check_valid || !pending(entry, count, check_bank, check_address))
    else $error("FFT: working-store read of a word whose write-back is pending");

endmodule
