// Two-stage synchronizer
module sync_2ff (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first_q;

  sg13g2_dfrbpq_1 u_first_stage (
    .D(d),
    .CLK(clk),
    .RESET_B(rst_n),
    .Q(first_q)
  );

  sg13g2_dfrbpq_1 u_second_stage (
    .D(first_q),
    .CLK(clk),
    .RESET_B(rst_n),
    .Q(q)
  );

endmodule

// Two-stage synchronizer with the first stage alone cleared from the far side
module sync_2ff_far_clear (
  input  logic clk,
  input  logic far_rst_n,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first_q;

  sg13g2_dfrbpq_1 u_first_stage (
    .D(d),
    .CLK(clk),
    .RESET_B(far_rst_n),
    .Q(first_q)
  );

  sg13g2_dfrbpq_1 u_second_stage (
    .D(first_q),
    .CLK(clk),
    .RESET_B(rst_n),
    .Q(q)
  );

endmodule
