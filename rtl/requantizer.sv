// Output requantizer
module requantizer (
  input  logic signed [32:0] product,
  input  logic [3:0]         shift,
  output logic signed [7:0]  value,
  output logic               saturated
);

  logic signed [32:0] scaled;

  // Drop 14 + shift bits, the rounding term is already in the product
  assign scaled = (product >>> 14) >>> shift;

  // Saturate symmetrically to +-127
  always_comb begin
    if (scaled > 33'sd127) begin
      value = 8'sd127;
      saturated = 1'b1;
    end else if (scaled < -33'sd127) begin
      value = -8'sd127;
      saturated = 1'b1;
    end else begin
      value = scaled[7:0];
      saturated = 1'b0;
    end
  end

endmodule
