// Multiplier by the eighth roots of unity
module fft_rotator
  import jacksmelt_pkg::*;
(
  input  logic                   clk,
  input  logic [BRANCH_BITS-1:0] next_position,
  input  logic signed [15:0]     in_re,
  input  logic signed [15:0]     in_im,
  output logic signed [15:0]     out_re,
  output logic signed [15:0]     out_im
);

  localparam logic signed [15:0] DIAGONAL = 16'sd11585;

  logic [1:0]         exponent;
  logic [1:0]         exponent_q;
  logic signed [17:0] sum;
  logic signed [17:0] difference;
  logic signed [17:0] first;
  logic signed [17:0] second;
  logic               diagonal;
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;
  logic signed [18:0] scaled_re;
  logic signed [18:0] scaled_im;

  // Exponent n3 * (k1 + 2*k2) of W8 for a block of eight
  assign exponent = next_position[0] ? {next_position[1], next_position[2]} : 2'd0;

  always_ff @(posedge clk) begin
    exponent_q <= exponent;
  end

  // W8^1 and W8^3 scale (re + im) and (im - re) by the table value
  // 11585; W8^0 and W8^2 are 16384 times a swap and a sign. This gives
  // the same products as the general twiddle multiplier.
  assign sum = 18'(in_re) + 18'(in_im);
  assign difference = 18'(in_im) - 18'(in_re);

  always_ff @(posedge clk) begin
    diagonal <= exponent_q[0];
    case (exponent_q)
      2'd0: begin
        first <= 18'(in_re);
        second <= 18'(in_im);
      end
      2'd1: begin
        first <= sum;
        second <= difference;
      end
      2'd2: begin
        first <= 18'(in_im);
        second <= -18'(in_re);
      end
      default: begin
        first <= difference;
        second <= -sum;
      end
    endcase
  end

  // Scale and round
  always_ff @(posedge clk) begin
    if (diagonal) begin
      product_re <= 33'(first) * 33'(DIAGONAL) + 33'sd8192;
      product_im <= 33'(second) * 33'(DIAGONAL) + 33'sd8192;
    end else begin
      product_re <= (33'(first) <<< 14) + 33'sd8192;
      product_im <= (33'(second) <<< 14) + 33'sd8192;
    end
  end

  // Saturate to 16 bits
  assign scaled_re = product_re[32:14];
  assign scaled_im = product_im[32:14];

  always_ff @(posedge clk) begin
    out_re <= saturate(scaled_re);
    out_im <= saturate(scaled_im);
  end

  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -19'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

endmodule
