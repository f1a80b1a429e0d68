// Working-store word split
module ha_fft_word_split (
  input  logic [9:0] word,
  output logic [1:0] bank,
  output logic [7:0] row
);

  logic [3:0]  digit_sum;
  logic [17:0] scaled;

  // Sum the base-4 digits, which keeps the value modulo 3
  assign digit_sum = 4'(word[1:0]) + 4'(word[3:2]) + 4'(word[5:4]) + 4'(word[7:6]) + 4'(word[9:8]);

  always_comb begin
    case (digit_sum)
      4'd0, 4'd3, 4'd6, 4'd9, 4'd12, 4'd15: bank = 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10, 4'd13:       bank = 2'd1;
      default:                              bank = 2'd2;
    endcase
  end

  // Divide by 3 as (word + 1) * 341 / 1024, exact for every 10-bit word; the row fits
  // eight bits for the 768 words of a slot
  assign scaled = (18'(word) << 8) + (18'(word) << 6) + (18'(word) << 4) + (18'(word) << 2)
                + 18'(word) + 18'd341;
  assign row = 8'(scaled >> 10);

endmodule
