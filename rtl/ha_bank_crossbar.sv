// Bank crossbar and working store
module ha_bank_crossbar (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,

  // Reads, one cycle ahead and in the access cycle
  input  logic        next_read_valid,
  input  logic [1:0]  next_read_bank,
  input  logic        read_valid,
  input  logic [1:0]  read_slot,
  input  logic [1:0]  read_bank,
  input  logic [8:0]  read_address,

  // Ring words for the radix-3 pass
  input  logic        ring_taken,
  input  logic [1:0]  ring_slot,
  input  logic [63:0] ring_read_data,

  // Gather words to both lanes
  output logic        load_valid,
  output logic [1:0]  load_slot,
  output logic [63:0] load_data,

  // Write-back: the queue's oldest entry in its write cycle, the lanes' data in the next
  input  logic        write_valid,
  input  logic [1:0]  write_bank,
  input  logic [8:0]  write_address,
  input  logic [7:0]  write_stamp,
  input  logic        write_measured,
  input  logic [63:0] store_data,
  input  logic [7:0]  stamp,
  output logic [7:0]  writeback_cycles_max,

  // Unload port
  input  logic        unload_request,
  input  logic        unload_slot,
  input  logic [9:0]  unload_word,
  output logic        unload_grant,
  output logic        unload_data_valid,
  output logic [63:0] unload_data
);

  logic [1:0]        unload_bank;
  logic [7:0]        unload_row;
  logic [2:0]        bank_busy;
  logic              unload_blocked;

  // Unload access, two cycles of read latency, output
  logic              unload_access;
  logic [1:0]        unload_access_bank;
  logic [8:0]        unload_access_address;
  logic              unload_read;
  logic [1:0]        unload_read_bank;
  logic              unload_ready;
  logic [1:0]        unload_ready_bank;

  // Write-back register
  logic              store_valid;
  logic [1:0]        store_bank;
  logic [8:0]        store_address;
  logic [7:0]        store_stamp;
  logic              store_measured;
  logic [7:0]        store_distance;

  // Gather word token from the access to the lanes
  logic              fetch_valid;
  logic              fetch_ring;
  logic [1:0]        fetch_slot;
  logic [1:0]        fetch_bank;
  logic              load_ring;
  logic [1:0]        load_bank;

  logic [2:0]        bank_read;
  logic [2:0][63:0]  bank_data;
  logic [2:0][63:0]  memory_read_data;
  logic [63:0]       ring_data;

  logic [2:0]        bank_clock;
  logic              ring_clock;
  logic              store_clock;
  logic              unload_clock;
  logic              access_clock;
  logic              distance_clock;

  function automatic logic [63:0] select_bank(input logic [2:0][63:0] data, input logic [1:0] bank);
    case (bank)
      2'd0:    select_bank = data[0];
      2'd1:    select_bank = data[1];
      default: select_bank = data[2];
    endcase
  endfunction

  ha_fft_word_split u_unload_split (
    .word (unload_word),
    .bank (unload_bank),
    .row  (unload_row)
  );

  // Grant the unload a bank that is neither read nor written in the next cycle
  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      bank_busy[bank] = (next_read_valid && (next_read_bank == 2'(bank)))
                      || (write_valid && (write_bank == 2'(bank)));
    end
  end

  always_comb begin
    case (unload_bank)
      2'd0:    unload_blocked = bank_busy[0];
      2'd1:    unload_blocked = bank_busy[1];
      default: unload_blocked = bank_busy[2];
    endcase
  end

  assign unload_grant = unload_request && !unload_blocked;

  // Take the unload address on a grant, which needs the request
  ha_clock_gate u_access_gate (
    .clock       (clock),
    .enable      (unload_request),
    .test_enable (test_enable),
    .gated_clock (access_clock)
  );

  always_ff @(posedge access_clock or negedge reset_n) begin
    if (!reset_n) begin
      unload_access_bank <= '0;
      unload_access_address <= '0;
    end else if (unload_grant) begin
      unload_access_bank <= unload_bank;
      unload_access_address <= {unload_slot, unload_row};
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      unload_access <= 1'b0;
      unload_read <= 1'b0;
      unload_read_bank <= '0;
      unload_ready <= 1'b0;
      unload_ready_bank <= '0;
      unload_data_valid <= 1'b0;
    end else begin
      unload_access <= unload_grant;
      unload_read <= unload_access;
      unload_read_bank <= unload_access_bank;
      unload_ready <= unload_read;
      unload_ready_bank <= unload_read_bank;
      unload_data_valid <= unload_ready;
    end
  end

  // Write-back address and stamp; the data comes from the lanes' own registers
  ha_clock_gate u_store_gate (
    .clock       (clock),
    .enable      (write_valid),
    .test_enable (test_enable),
    .gated_clock (store_clock)
  );

  always_ff @(posedge store_clock) begin
    store_bank <= write_bank;
    store_address <= write_address;
    store_stamp <= write_stamp;
    store_measured <= write_measured;
  end

  // Measure each word from its read to its write-back
  assign store_distance = stamp - store_stamp;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= write_valid;
    end
  end

  ha_clock_gate u_distance_gate (
    .clock       (clock),
    .enable      (store_valid),
    .test_enable (test_enable),
    .gated_clock (distance_clock)
  );

  always_ff @(posedge distance_clock or negedge reset_n) begin
    if (!reset_n) begin
      writeback_cycles_max <= '0;
    end else if (store_measured && (store_distance > writeback_cycles_max)) begin
      writeback_cycles_max <= store_distance;
    end
  end

  // Working-store banks
  for (genvar bank = 0; bank < 3; bank++) begin : g_bank
    logic       write_here;
    logic       unload_here;
    logic       read_here;
    logic [8:0] address;

    assign write_here = store_valid && (store_bank == 2'(bank));
    assign unload_here = unload_access && (unload_access_bank == 2'(bank));
    assign read_here = read_valid && (read_bank == 2'(bank));

    always_comb begin
      if (write_here) begin
        address = store_address;
      end else if (unload_here) begin
        address = unload_access_address;
      end else begin
        address = read_address;
      end
    end

    ha_sram_512x64 u_memory (
      .clock      (clock),
      .enable     (write_here || unload_here || read_here),
      .write      (write_here),
      .address    (address),
      .write_data (store_data),
      .write_mask ('1),
      .read_data  (memory_read_data[bank])
    );

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        bank_read[bank] <= 1'b0;
      end else begin
        bank_read[bank] <= unload_here || read_here;
      end
    end

    // Register the read data with no logic in front
    ha_clock_gate u_gate (
      .clock       (clock),
      .enable      (bank_read[bank]),
      .test_enable (test_enable),
      .gated_clock (bank_clock[bank])
    );

    logic [63:0] data;

    always_ff @(posedge bank_clock[bank]) begin
      data <= memory_read_data[bank];
    end

    assign bank_data[bank] = data;
  end

  // Follow each gather word from its access to the lane
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fetch_valid <= 1'b0;
      fetch_ring <= 1'b0;
      fetch_slot <= '0;
      fetch_bank <= '0;
      load_valid <= 1'b0;
      load_slot <= '0;
    end else begin
      fetch_valid <= read_valid || ring_taken;
      fetch_ring <= ring_taken;
      fetch_slot <= ring_taken ? ring_slot : read_slot;
      fetch_bank <= read_bank;
      load_valid <= fetch_valid;
      load_slot <= fetch_slot;
    end
  end

  ha_clock_gate u_ring_gate (
    .clock       (clock),
    .enable      (fetch_valid && fetch_ring),
    .test_enable (test_enable),
    .gated_clock (ring_clock)
  );

  always_ff @(posedge ring_clock) begin
    ring_data <= ring_read_data;
  end

  // One stage of crossbar between the read registers and the lanes
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      load_ring <= 1'b0;
      load_bank <= '0;
    end else begin
      load_ring <= fetch_ring;
      load_bank <= fetch_bank;
    end
  end

  assign load_data = load_ring ? ring_data : select_bank(bank_data, load_bank);

  ha_clock_gate u_unload_gate (
    .clock       (clock),
    .enable      (unload_ready),
    .test_enable (test_enable),
    .gated_clock (unload_clock)
  );

  always_ff @(posedge unload_clock) begin
    unload_data <= select_bank(bank_data, unload_ready_bank);
  end

  // Reads, write-backs and the unload never meet on a bank
  assert property (@(posedge clock) disable iff (!reset_n)
    !(read_valid && store_valid && (read_bank == store_bank)))
    else $error("FFT: read and write-back on one working-store bank");

  assert property (@(posedge clock) disable iff (!reset_n)
    !(read_valid && unload_access && (read_bank == unload_access_bank)))
    else $error("FFT: gather read and unload on one working-store bank");

  assert property (@(posedge clock) disable iff (!reset_n)
    !(store_valid && unload_access && (store_bank == unload_access_bank)))
    else $error("FFT: write-back and unload on one working-store bank");

  assert property (@(posedge clock) disable iff (!reset_n)
    !unload_request || (unload_word < 10'd768))
    else $error("FFT: unload word outside the slot");

endmodule
