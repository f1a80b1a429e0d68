// Clock controllers inside a gate netlist
module capture_dut (
  input  logic clk_core,
  input  logic clk_acq,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic core_clock,
  output logic acq_clock
);

  // Hold the rest of the block in reset with idle inputs
  harmonic_analyzer u_top (
    .clk_core    (clk_core),
    .clk_acq     (clk_acq),
    .clk_axi     (1'b0),
    .scan_clk    (scan_clk),
    .rst_core_n  (1'b0),
    .rst_acq_n   (1'b0),
    .rst_axi_n   (1'b0),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (16'd0),
    .scan_out    (),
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

  // Watch the controllers' output nets, which the run script finds in the netlist
  `include "capture_probes.svh"

endmodule
