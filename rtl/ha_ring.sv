// Sample ring
module ha_ring (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        system_60hz,

  // Sample FIFO
  input  logic        fifo_valid,
  input  logic [22:0] fifo_data,
  output logic        fifo_ready,

  // Transform requests
  output logic        transform_request,
  output logic [1:0]  transform_pair,
  output logic [9:0]  transform_base,
  output logic [13:0] transform_tag,
  input  logic        transform_accept,
  input  logic        transform_ring_done,

  // Radix-3 reads
  input  logic        ring_read_request,
  input  logic [1:0]  ring_read_bank,
  input  logic [9:0]  ring_read_address,
  output logic        ring_read_grant,
  output logic [63:0] ring_read_data,

  // Status
  output logic [31:0] window_count,
  output logic [3:0]  window_status,
  output logic [2:0]  window_events,
  input  logic [2:0]  window_events_clear
);

  logic        protect_valid_0;
  logic [3:0]  protect_end_0;
  logic [3:0]  protect_pairs_0;
  logic        protect_valid_1;
  logic [3:0]  protect_end_1;
  logic        window_waiting;
  logic        restart;
  logic        window_close;
  logic [3:0]  window_end;
  logic        window_clean;
  logic        window_locked;
  logic [1:0]  window_configuration;
  logic        window_system;
  logic        write_valid;
  logic [1:0]  write_bank;
  logic [9:0]  write_address;
  logic [3:0]  write_lane;
  logic [15:0] write_sample;

  // Register SYSTEM_60HZ, which a clk_axi reset clears between clk_core edges
  logic system_60hz_core;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      system_60hz_core <= 1'b0;
    end else begin
      system_60hz_core <= system_60hz;
    end
  end

  ha_ring_writer u_writer (
    .clock                (clock),
    .reset_n              (reset_n),
    .test_enable          (test_enable),
    .system_60hz          (system_60hz_core),
    .fifo_valid           (fifo_valid),
    .fifo_data            (fifo_data),
    .fifo_ready           (fifo_ready),
    .protect_valid_0      (protect_valid_0),
    .protect_end_0        (protect_end_0),
    .protect_pairs_0      (protect_pairs_0),
    .protect_valid_1      (protect_valid_1),
    .protect_end_1        (protect_end_1),
    .window_waiting       (window_waiting),
    .restart              (restart),
    .window_close         (window_close),
    .window_end           (window_end),
    .window_clean         (window_clean),
    .window_locked        (window_locked),
    .window_configuration (window_configuration),
    .window_system        (window_system),
    .write_valid          (write_valid),
    .write_bank           (write_bank),
    .write_address        (write_address),
    .write_lane           (write_lane),
    .write_sample         (write_sample)
  );

  ha_window_scheduler u_scheduler (
    .clock                (clock),
    .reset_n              (reset_n),
    .test_enable          (test_enable),
    .restart              (restart),
    .window_close         (window_close),
    .window_end           (window_end),
    .window_clean         (window_clean),
    .window_locked        (window_locked),
    .window_configuration (window_configuration),
    .window_system        (window_system),
    .transform_request    (transform_request),
    .transform_pair       (transform_pair),
    .transform_base       (transform_base),
    .transform_tag        (transform_tag),
    .transform_accept     (transform_accept),
    .transform_ring_done  (transform_ring_done),
    .protect_valid_0      (protect_valid_0),
    .protect_end_0        (protect_end_0),
    .protect_pairs_0      (protect_pairs_0),
    .protect_valid_1      (protect_valid_1),
    .protect_end_1        (protect_end_1),
    .window_waiting       (window_waiting),
    .window_count         (window_count),
    .window_status        (window_status),
    .events               (window_events),
    .events_clear         (window_events_clear)
  );

  // Access the banks, writes first
  logic        read_granted;
  logic [1:0]  read_bank;
  logic [63:0] write_mask;
  logic [3:0][63:0] bank_data;

  assign ring_read_grant = !(write_valid && write_bank == ring_read_bank);
  assign read_granted = ring_read_request && ring_read_grant;
  assign write_mask = {{16{write_lane[3]}}, {16{write_lane[2]}}, {16{write_lane[1]}}, {16{write_lane[0]}}};

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic write_here;
    logic read_here;

    assign write_here = write_valid && write_bank == 2'(bank);
    assign read_here = read_granted && ring_read_bank == 2'(bank);

    ha_sram_1024x64 u_memory (
      .clock      (clock),
      .enable     (write_here || read_here),
      .write      (write_here),
      .address    (write_here ? write_address : ring_read_address),
      .write_data ({4{write_sample}}),
      .write_mask (write_mask),
      .read_data  (bank_data[bank])
    );
  end

  // Return the data of the last granted bank
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_bank <= '0;
    end else if (read_granted) begin
      read_bank <= ring_read_bank;
    end
  end

  assign ring_read_data = bank_data[read_bank];

endmodule
