// Post-processor multiplier pair
module ha_post_multiplier (
  input  logic               first_clock,
  input  logic               second_clock,
  input  logic signed [16:0] a_0,
  input  logic signed [16:0] b_0,
  input  logic signed [16:0] a_1,
  input  logic signed [16:0] b_1,
  output logic signed [33:0] product_0,
  output logic signed [33:0] product_1
);

  // Split each multiplier on the lower operand, so that one cycle holds a
  // 17x9 product and the next holds the final addition.
  logic signed [25:0] low_0;
  logic signed [25:0] high_0;
  logic signed [25:0] low_1;
  logic signed [25:0] high_1;

  // Form partial products
  always_ff @(posedge first_clock) begin
    low_0 <= a_0 * $signed({1'b0, b_0[7:0]});
    high_0 <= a_0 * $signed(b_0[16:8]);
    low_1 <= a_1 * $signed({1'b0, b_1[7:0]});
    high_1 <= a_1 * $signed(b_1[16:8]);
  end

  // Add partial products
  always_ff @(posedge second_clock) begin
    product_0 <= $signed({high_0, 8'd0}) + 34'(low_0);
    product_1 <= $signed({high_1, 8'd0}) + 34'(low_1);
  end

endmodule
