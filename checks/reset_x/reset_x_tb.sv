// Reset from unknown state
`timescale 1ps/1ps
module reset_x_tb;

  localparam longint CORE_HALF = 4932;
  localparam longint ACQ_HALF = 5086;
  localparam longint RESET_TIME = 200_000;
  localparam longint SETTLE_TIME = 100_000;
  localparam longint RUN_TIME = 5_000_000;

  logic clk_core = 1'b0;
  logic clk_acq = 1'b0;
  logic clk_axi = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_acq_n = 1'b0;
  logic rst_axi_n = 1'b0;

  wire [15:0] scan_out;
  wire smp_ready;
  wire [159:0] wave_out;
  wire rec_valid;
  wire [63:0] rec_data;
  wire rec_last;
  wire axi_awready;
  wire axi_wready;
  wire axi_bvalid;
  wire [1:0] axi_bresp;
  wire axi_arready;
  wire axi_rvalid;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  harmonic_analyzer u_dut (
    .clk_core    (clk_core),
    .clk_acq     (clk_acq),
    .clk_axi     (clk_axi),
    .scan_clk    (1'b0),
    .rst_core_n  (rst_core_n),
    .rst_acq_n   (rst_acq_n),
    .rst_axi_n   (rst_axi_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out),
    .smp_valid   (1'b0),
    .smp_channel (3'd0),
    .smp_data    (24'd0),
    .smp_ready   (smp_ready),
    .wave_in     (160'd0),
    .wave_out    (wave_out),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_last    (rec_last),
    .rec_ready   (1'b0),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_awaddr  (12'd0),
    .axi_awprot  (3'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b0),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_araddr  (12'd0),
    .axi_arprot  (3'd0),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b0),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp)
  );

  // Run clk_acq at a seed-dependent phase to clk_core, and clk_axi at half clk_core
  longint acq_start;

  initial begin
    acq_start = longint'($urandom_range(1, 2 * ACQ_HALF));
    #(acq_start);
    forever #(ACQ_HALF) clk_acq = ~clk_acq;
  end

  initial forever #(CORE_HALF) clk_core = ~clk_core;

  always @(posedge clk_core) begin
    clk_axi <= ~clk_axi;
  end

  // Release the three resets apart from each other
  longint released;

  initial begin
    longint core_delay;
    longint acq_delay;
    longint axi_delay;
    core_delay = longint'($urandom_range(0, 30_000));
    acq_delay = longint'($urandom_range(0, 30_000));
    axi_delay = longint'($urandom_range(0, 30_000));
    $display("reset_x: resets low for %0d ns from an unknown state", RESET_TIME / 1000);
    fork
      begin
        #(RESET_TIME + core_delay);
        rst_core_n = 1'b1;
      end
      begin
        #(RESET_TIME + acq_delay);
        rst_acq_n = 1'b1;
      end
      begin
        #(RESET_TIME + axi_delay);
        rst_axi_n = 1'b1;
      end
    join
    released = $time;
    $display("reset_x: resets released by %0d ns", released / 1000);
  end

  // Check the control outputs every nanosecond once the synchronizers have let go
  localparam int CONTROLS = 9;

  logic [CONTROLS-1:0] unknown;
  assign unknown = {$isunknown(smp_ready), $isunknown(rec_valid), $isunknown(rec_last), $isunknown(axi_awready),
                    $isunknown(axi_wready), $isunknown(axi_arready), $isunknown(axi_bvalid), $isunknown(axi_rvalid),
                    $isunknown(scan_out)};

  string names [CONTROLS] = '{"smp_ready", "rec_valid", "rec_last", "axi_awready", "axi_wready", "axi_arready",
                              "axi_bvalid", "axi_rvalid", "scan_out"};

  initial begin
    int errors;
    int checks;
    logic [CONTROLS-1:0] reported;
    errors = 0;
    checks = 0;
    reported = '0;
    wait (rst_core_n && rst_acq_n && rst_axi_n);
    #(SETTLE_TIME);
    $display("reset_x: checking control outputs from %0d ns", $time / 1000);
    while ($time < released + SETTLE_TIME + RUN_TIME) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if (unknown[CONTROLS - 1 - index] && !reported[index]) begin
          $display("reset_x: ERROR %s unknown at %0d ns", names[index], $time / 1000);
          reported[index] = 1'b1;
          errors++;
        end
      end
      checks++;
      if (checks % 1000 == 0) begin
        $display("reset_x: %0d ns checked", checks);
      end
      #1000;
    end

    // Note the data outputs without failing on them
    $display("reset_x: unknown data output bits at the end: rec_data %0d, axi_rdata %0d, axi_bresp %0d, axi_rresp %0d, wave_out %0d",
             count_unknown(rec_data), count_unknown(axi_rdata), count_unknown(axi_bresp), count_unknown(axi_rresp),
             count_unknown(wave_out));
    if (errors != 0) begin
      $display("reset_x: FAIL, %0d control outputs unknown after reset", errors);
      $error("control outputs unknown after reset");
    end else begin
      $display("reset_x: PASS, %0d checks of %0d control outputs", checks, CONTROLS);
    end
    $finish;
  end

  function automatic int count_unknown(logic [159:0] value);
    int count;
    count = 0;
    for (int index = 0; index < 160; index++) begin
      count += int'($isunknown(value[index]));
    end
    return count;
  endfunction

endmodule
