// Pipelined complex multiplier
module complex_multiplier (
  input  logic               clk,
  input  logic signed [15:0] x_re,
  input  logic signed [15:0] x_im,
  input  logic signed [16:0] x_sum,
  input  logic signed [15:0] w_re,
  input  logic signed [16:0] w_difference,
  input  logic signed [16:0] w_sum,
  input  logic signed [32:0] rounding,
  output logic signed [32:0] product_re,
  output logic signed [32:0] product_im
);

  // Three real products: with k1 = w_re * (x_re + x_im),
  // k2 = x_re * (w_im - w_re) and k3 = x_im * (w_re + w_im),
  // re = k1 - k3 and im = k1 + k2. The callers register the sums.
  logic signed [9:0]  sum_low;
  logic signed [8:0]  sum_high;
  logic signed [8:0]  re_low;
  logic signed [7:0]  re_high;
  logic signed [8:0]  im_low;
  logic signed [7:0]  im_high;
  logic signed [24:0] first_high;
  logic signed [24:0] first_low;
  logic signed [24:0] second_high;
  logic signed [24:0] second_low;
  logic signed [24:0] third_high;
  logic signed [24:0] third_low;
  logic signed [32:0] common_high;
  logic signed [32:0] common_low;

  // Split each x operand into a signed high part and an unsigned low byte
  assign sum_low = $signed({2'b0, x_sum[7:0]});
  assign sum_high = x_sum[16:8];
  assign re_low = $signed({1'b0, x_re[7:0]});
  assign re_high = x_re[15:8];
  assign im_low = $signed({1'b0, x_im[7:0]});
  assign im_high = x_im[15:8];

  // Form the partial products
  always_ff @(posedge clk) begin
    first_high <= w_re * sum_high;
    first_low <= w_re * sum_low;
    second_high <= w_difference * re_high;
    second_low <= w_difference * re_low;
    third_high <= w_sum * im_high;
    third_low <= w_sum * im_low;
  end

  // Sum the partial products with the rounding term
  assign common_high = 33'(first_high) <<< 8;
  assign common_low = 33'(first_low) + rounding;

  always_ff @(posedge clk) begin
    product_re <= common_high + common_low - (33'(third_high) <<< 8) - 33'(third_low);
    product_im <= common_high + common_low + (33'(second_high) <<< 8) + 33'(second_low);
  end

endmodule
