// Record output
module ha_record_output (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,

  // Records from the post-processor
  input  logic        push,
  input  logic [63:0] push_record,
  input  logic        push_last,

  // Record stream
  output logic        rec_valid,
  output logic [63:0] rec_data,
  output logic        rec_last,
  input  logic        rec_ready
);

  // Queue records
  logic [3:0][64:0] entry;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       stored;
  logic             port_free;
  logic             load_port;

  assign port_free = !rec_valid || rec_ready;
  assign load_port = port_free && stored != 3'd0;

  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic        entry_clock;
    logic [64:0] record;

    ha_clock_gate u_entry_gate (
      .clock       (clock),
      .enable      (push && write_pointer == 2'(index)),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      record <= {push_last, push_record};
    end

    assign entry[index] = record;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      stored <= stored + {2'b00, push} - {2'b00, load_port};
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (load_port) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  // Load the port registers
  logic port_clock;

  ha_clock_gate u_port_gate (
    .clock       (clock),
    .enable      (load_port),
    .test_enable (test_enable),
    .gated_clock (port_clock)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      rec_valid <= 1'b0;
    end else if (port_free) begin
      rec_valid <= stored != 3'd0;
    end
  end

  always_ff @(posedge port_clock or negedge reset_n) begin
    if (!reset_n) begin
      rec_data <= '0;
      rec_last <= 1'b0;
    end else begin
      rec_data <= entry[read_pointer][63:0];
      rec_last <= entry[read_pointer][64];
    end
  end

  // Check the queue bound
  assert property (@(posedge clock) disable iff (!reset_n)
    !push || stored != 3'd4 || load_port)
    else $error("post: record queue overflow");

endmodule
