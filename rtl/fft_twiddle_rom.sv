// Twiddle factor table
module fft_twiddle_rom (
  input  logic [6:0]         index,
  output logic signed [15:0] twiddle_re,
  output logic signed [15:0] twiddle_im
);

  logic [1:0]  quadrant;
  logic [5:0]  near;
  logic [5:0]  far;
  logic [14:0] near_cosine;
  logic [14:0] far_cosine;

  // Cosine of 2*pi*m/128 for m = 32 down to 0, scaled by 16384 and rounded
  localparam logic [33*15-1:0] COSINE = {
    15'd0, 15'd804, 15'd1606, 15'd2404, 15'd3196, 15'd3981, 15'd4756, 15'd5520,
    15'd6270, 15'd7005, 15'd7723, 15'd8423, 15'd9102, 15'd9760, 15'd10394, 15'd11003,
    15'd11585, 15'd12140, 15'd12665, 15'd13160, 15'd13623, 15'd14053, 15'd14449, 15'd14811,
    15'd15137, 15'd15426, 15'd15679, 15'd15893, 15'd16069, 15'd16207, 15'd16305, 15'd16364,
    15'd16384
  };

  // Fold the index into the first quadrant
  assign quadrant = index[6:5];
  assign near = {1'b0, index[4:0]};
  assign far = 6'd32 - near;
  assign near_cosine = COSINE[15*near +: 15];
  assign far_cosine = COSINE[15*far +: 15];

  // Restore the signs of W = exp(-j*2*pi*index/128)
  always_comb begin
    case (quadrant)
      2'd0: begin
        twiddle_re = 16'(near_cosine);
        twiddle_im = -16'(far_cosine);
      end
      2'd1: begin
        twiddle_re = -16'(far_cosine);
        twiddle_im = -16'(near_cosine);
      end
      2'd2: begin
        twiddle_re = -16'(near_cosine);
        twiddle_im = 16'(far_cosine);
      end
      default: begin
        twiddle_re = 16'(far_cosine);
        twiddle_im = 16'(near_cosine);
      end
    endcase
  end

endmodule
