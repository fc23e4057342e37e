// Station timestamp and spectrum timing
module timebase
  import jacksmelt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pps_sample,
  input  logic        run,
  input  logic [47:0] time_next,
  input  logic        time_arm,
  output logic [47:0] timestamp,
  output logic        time_pending,
  output logic        run_sample,
  output logic        spectrum_start,
  output logic        running,
  output logic [31:0] spectrum_index,
  output logic        spectrum_boundary,
  output logic        spectrum_boundary_next
);

  // Cycles from a sample in the first stage to its spectrum's chan_first in the first stream stage
  localparam int OUTPUT_OFFSET = 6 + CHAN_LATENCY;

  logic        pps_previous;
  logic        pps_rise;
  logic        time_load;
  logic [47:0] output_time;

  // Detect the pps edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_previous <= 1'b1;
    end else begin
      pps_previous <= pps_sample;
    end
  end

  assign pps_rise = pps_sample && !pps_previous;
  assign time_load = pps_rise && time_pending && !run;

  // Arm and apply the timestamp load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_pending <= 1'b0;
    end else if (time_arm) begin
      time_pending <= 1'b1;
    end else if (time_load) begin
      time_pending <= 1'b0;
    end
  end

  // Count samples in the first ADC stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timestamp <= '0;
    end else if (time_load) begin
      timestamp <= time_next;
    end else begin
      timestamp <= timestamp + 48'd1;
    end
  end

  // Start spectra on the timestamp grid
  // run_sample leads the first spectrum_start by at least one cycle so that
  // the partitions always see run before the first start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_sample <= 1'b0;
      spectrum_start <= 1'b0;
      running <= 1'b0;
    end else begin
      run_sample <= run;
      spectrum_start <= run && run_sample && (timestamp[BRANCH_BITS-1:0] == '1) && !time_load;
      if (!run_sample) begin
        running <= 1'b0;
      end else if (spectrum_start) begin
        running <= 1'b1;
      end
    end
  end

  // Track the spectrum leaving the partitions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_time <= 48'(-OUTPUT_OFFSET);
    end else begin
      output_time <= timestamp - 48'(OUTPUT_OFFSET - 1);
    end
  end

  assign spectrum_index = output_time[BRANCH_BITS+31:BRANCH_BITS];
  assign spectrum_boundary = (output_time[BRANCH_BITS-1:0] == '0);
  assign spectrum_boundary_next = (output_time[BRANCH_BITS-1:0] == '1);

endmodule
