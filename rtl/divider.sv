// Restoring divider
module divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [28:0] numerator,
  input  logic [17:0] denominator,
  output logic        done,
  output logic [28:0] quotient
);

  logic [18:0] remainder;
  logic [18:0] trial;
  logic [28:0] dividend;
  logic [17:0] divisor;
  logic [4:0]  count;
  logic        busy;

  assign trial = {remainder[17:0], dividend[28]} - {1'b0, divisor};

  // Produce one quotient bit a cycle, most significant first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      dividend <= '0;
      divisor <= '0;
      quotient <= '0;
      count <= '0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        remainder <= '0;
        dividend <= numerator;
        divisor <= denominator;
        quotient <= '0;
        count <= '0;
        busy <= 1'b1;
      end else if (busy) begin
        if (!trial[18]) begin
          remainder <= trial;
          quotient <= {quotient[27:0], 1'b1};
        end else begin
          remainder <= {remainder[17:0], dividend[28]};
          quotient <= {quotient[27:0], 1'b0};
        end
        dividend <= dividend << 1;
        count <= count + 5'd1;
        if (count == 5'd28) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
