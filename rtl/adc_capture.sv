// ADC lane capture
module adc_capture (
  input  logic       clk,
  input  logic [7:0] adc_lane0,
  input  logic [7:0] adc_lane1,
  input  logic [7:0] adc_lane2,
  input  logic [7:0] adc_lane3,
  input  logic       pps,
  output logic [7:0] adc_sample [4],
  output logic       pps_sample
);

  // Port register, four stages matching the coefficient read, two delivery stages
  localparam int STAGES = 7;

  logic [7:0] lane_pipe [4][STAGES];

  always_ff @(posedge clk) begin
    lane_pipe[0][0] <= adc_lane0;
    lane_pipe[1][0] <= adc_lane1;
    lane_pipe[2][0] <= adc_lane2;
    lane_pipe[3][0] <= adc_lane3;
    pps_sample <= pps;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    for (genvar stage = 1; stage < STAGES; stage++) begin : g_stage
      always_ff @(posedge clk) begin
        lane_pipe[lane][stage] <= lane_pipe[lane][stage-1];
      end
    end
    assign adc_sample[lane] = lane_pipe[lane][STAGES-1];
  end

endmodule
