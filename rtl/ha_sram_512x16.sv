// SRAM 512x16
module ha_sram_512x16 (
  input  logic        clock,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0] address,
  input  logic [15:0] write_data,
  input  logic [15:0] write_mask,
  output logic [15:0] read_data
);

  // Tie A_DLY high and the BIST port off, as the datasheet asks
  RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clock),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

endmodule
