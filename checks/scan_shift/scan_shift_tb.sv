// Scan shift testbench
`timescale 1ps/1ps
module scan_shift_tb;

  localparam longint SCAN_HALF = 20000;
  localparam longint CORE_HALF = 4932;
  localparam longint ACQ_HALF = 5086;
  localparam longint AXI_HALF = 9864;
  localparam int MAX_CYCLES = 1 << 16;

  logic clk_core = 1'b0;
  logic clk_acq = 1'b0;
  logic clk_axi = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic functional_clocks = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic [15:0] stimulus [MAX_CYCLES];

  // Hold every other input at a defined idle value
  harmonic_analyzer u_dut (
    .clk_core    (clk_core),
    .clk_acq     (clk_acq),
    .clk_axi     (clk_axi),
    .scan_clk    (scan_clk),
    .rst_core_n  (1'b1),
    .rst_acq_n   (1'b1),
    .rst_axi_n   (1'b1),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .smp_valid   (1'b0),
    .smp_channel (3'd0),
    .smp_data    (24'd0),
    .smp_ready   (),
    .wave_in     (160'd0),
    .wave_out    (),
    .rec_valid   (),
    .rec_data    (),
    .rec_last    (),
    .rec_ready   (1'b0),
    .axi_awvalid (1'b0),
    .axi_awready (),
    .axi_awaddr  (12'd0),
    .axi_awprot  (3'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_bvalid  (),
    .axi_bready  (1'b0),
    .axi_bresp   (),
    .axi_arvalid (1'b0),
    .axi_arready (),
    .axi_araddr  (12'd0),
    .axi_arprot  (3'd0),
    .axi_rvalid  (),
    .axi_rready  (1'b0),
    .axi_rdata   (),
    .axi_rresp   ()
  );

  // Run the functional clocks only until the controllers have handed over to scan_clk
  initial forever #(CORE_HALF) clk_core = functional_clocks & ~clk_core;
  initial forever #(ACQ_HALF) clk_acq = functional_clocks & ~clk_acq;
  initial forever #(AXI_HALF) clk_axi = functional_clocks & ~clk_axi;
  initial forever #(SCAN_HALF) scan_clk = ~scan_clk;

  initial begin
    string stimulus_file;
    int cycles;
    int handover;
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift: +stimulus=FILE and +cycles=N are needed");
    end
    if (!$value$plusargs("handover=%d", handover)) begin
      handover = 16;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);

    // Start in functional mode, then enter shift with the functional clocks running
    repeat (4) @(negedge scan_clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (handover) @(negedge scan_clk);
    functional_clocks = 1'b0;
    repeat (2) @(negedge scan_clk);
    $display("scan_shift: functional clocks stopped at %0d ns, shifting %0d cycles", $time / 1000, cycles);

    // Sample scan_out and drive scan_in away from the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      $display("OUT %0d %b", cycle, scan_out);
      scan_in = stimulus[cycle];
      if ((cycle + 1) % 200 == 0) begin
        $display("scan_shift: %0d cycles shifted", cycle + 1);
      end
    end
    $display("scan_shift: shift done");
    $finish;
  end

endmodule
