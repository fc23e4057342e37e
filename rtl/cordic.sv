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
  logic               mode_vectoring;
  logic               zero_vector;
  logic               turn_back;
  logic signed [15:0] angle_signed;
  logic               clockwise;

  assign angle_signed = angle_in;
  assign turn_back = vectoring ? (x_in < 0) : ((angle_signed >= 16'sd16384) || (angle_signed < -16'sd16384));
  assign clockwise = mode_vectoring ? (y >= 0) : (z < 0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
      z <= '0;
      step <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      mode_vectoring <= 1'b0;
      zero_vector <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        // Turn the vector into the right half plane first
        x <= turn_back ? -x_in : x_in;
        y <= turn_back ? -y_in : y_in;
        if (vectoring) begin
          z <= turn_back ? 18'sd32768 : 18'sd0;
        end else if (turn_back) begin
          z <= 18'(signed'(angle_in ^ 16'h8000));
        end else begin
          z <= 18'(angle_signed);
        end
        mode_vectoring <= vectoring;
        zero_vector <= vectoring && (x_in == 0) && (y_in == 0);
        step <= '0;
        busy <= 1'b1;
      end else if (busy) begin
        if (clockwise) begin
          x <= x + (y >>> step);
          y <= y - (x >>> step);
        end else begin
          x <= x - (y >>> step);
          y <= y + (x >>> step);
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
