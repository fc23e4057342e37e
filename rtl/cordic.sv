// Iterative CORDIC, vectoring and rotation
module cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               vectoring,
  input  logic signed [19:0] x_in,
  input  logic signed [19:0] y_in,
  input  logic [15:0]        angle_in,
  output logic               done,
  output logic signed [19:0] x_out,
  output logic signed [19:0] y_out,
  output logic [15:0]        angle_out
);

  localparam int ITERATIONS = 15;

  // Arctangent of 2^-k in units of 2^-16 turn
  function automatic logic [17:0] arctangent(input logic [3:0] k);
    case (k)
      4'd0:    arctangent = 18'd8192;
      4'd1:    arctangent = 18'd4836;
      4'd2:    arctangent = 18'd2555;
      4'd3:    arctangent = 18'd1297;
      4'd4:    arctangent = 18'd651;
      4'd5:    arctangent = 18'd326;
      4'd6:    arctangent = 18'd163;
      4'd7:    arctangent = 18'd81;
      4'd8:    arctangent = 18'd41;
      4'd9:    arctangent = 18'd20;
      4'd10:   arctangent = 18'd10;
      4'd11:   arctangent = 18'd5;
      4'd12:   arctangent = 18'd3;
      4'd13:   arctangent = 18'd1;
      default: arctangent = 18'd1;
    endcase
  endfunction

  logic signed [19:0] x;
  logic signed [19:0] y;
  logic signed [17:0] z;
  logic [3:0]         step;
  logic               busy;
  logic               prepare;
  logic               shifted;
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic               mode_vectoring;
  logic               zero_vector;
  logic               turn_back;
  logic signed [15:0] angle_signed;
  logic               clockwise;

  assign angle_signed = z[15:0];
  assign turn_back = mode_vectoring ? (x < 0) : ((angle_signed >= 16'sd16384) || (angle_signed < -16'sd16384));
  assign clockwise = mode_vectoring ? (y >= 0) : (z < 0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
      z <= '0;
      step <= '0;
      busy <= 1'b0;
      prepare <= 1'b0;
      shifted <= 1'b0;
      x_shifted <= '0;
      y_shifted <= '0;
      done <= 1'b0;
      mode_vectoring <= 1'b0;
      zero_vector <= 1'b0;
    end else begin
      done <= 1'b0;
      // Take the operands, then turn the vector into the right half plane
      if (start) begin
        x <= x_in;
        y <= y_in;
        z <= 18'(angle_in);
        mode_vectoring <= vectoring;
        prepare <= 1'b1;
      end else if (prepare) begin
        x <= turn_back ? -x : x;
        y <= turn_back ? -y : y;
        if (mode_vectoring) begin
          z <= turn_back ? 18'sd32768 : 18'sd0;
        end else if (turn_back) begin
          z <= 18'(signed'(z[15:0] ^ 16'h8000));
        end else begin
          z <= 18'(angle_signed);
        end
        zero_vector <= mode_vectoring && (x == 0) && (y == 0);
        prepare <= 1'b0;
        step <= '0;
        busy <= 1'b1;
        shifted <= 1'b0;

      // Shift in the first cycle of a step and add in the second
      end else if (busy && !shifted) begin
        x_shifted <= x >>> step;
        y_shifted <= y >>> step;
        shifted <= 1'b1;
      end else if (busy) begin
        shifted <= 1'b0;
        if (clockwise) begin
          x <= x + y_shifted;
          y <= y - x_shifted;
        end else begin
          x <= x - y_shifted;
          y <= y + x_shifted;
        end

        // A zero vector keeps angle 0
        if (zero_vector) begin
          z <= '0;
        end else if (clockwise) begin
          z <= z + signed'(arctangent(step));
        end else begin
          z <= z - signed'(arctangent(step));
        end
        step <= step + 4'd1;
        if (step == 4'(ITERATIONS - 1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  assign x_out = x;
  assign y_out = y;
  assign angle_out = z[15:0];

endmodule
