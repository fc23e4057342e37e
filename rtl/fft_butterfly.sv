// Scaled radix-2 butterfly
module fft_butterfly (
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  input  logic               rotate,
  output logic signed [15:0] sum_re,
  output logic signed [15:0] sum_im,
  output logic signed [15:0] difference_re,
  output logic signed [15:0] difference_im
);

  logic signed [16:0] b_rotated_re;
  logic signed [16:0] b_rotated_im;
  logic signed [16:0] full_sum_re;
  logic signed [16:0] full_sum_im;
  logic signed [16:0] full_difference_re;
  logic signed [16:0] full_difference_im;

  // Multiply b by -j when asked, in 17 bits so that -(-32768) is exact
  assign b_rotated_re = rotate ? 17'(b_im) : 17'(b_re);
  assign b_rotated_im = rotate ? -17'(b_re) : 17'(b_im);

  // Add, subtract and halve
  assign full_sum_re = 17'(a_re) + b_rotated_re;
  assign full_sum_im = 17'(a_im) + b_rotated_im;
  assign full_difference_re = 17'(a_re) - b_rotated_re;
  assign full_difference_im = 17'(a_im) - b_rotated_im;

  assign sum_re = full_sum_re[16:1];
  assign sum_im = full_sum_im[16:1];
  assign difference_re = full_difference_re[16:1];
  assign difference_im = full_difference_im[16:1];

endmodule
