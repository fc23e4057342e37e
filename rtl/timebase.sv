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
  output logic [31:0] spectrum_next,
  output logic        spectrum_boundary,
  output logic [BRANCH_BITS-1:0] spectrum_position,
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

  // A load is held off while the previous one is still on its way to the stream
  logic [$clog2(OUTPUT_OFFSET+1)-1:0] load_count;

  assign pps_rise = pps_sample && !pps_previous;
  assign time_load = pps_rise && time_pending && !run && (load_count == '0);

  // Arm and apply the timestamp load
  // time_arm and time_next change at the same edge, so a load in the cycle of
  // time_arm takes the new value and consumes that arm.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_pending <= 1'b0;
    end else if (time_load) begin
      time_pending <= 1'b0;
    end else if (time_arm) begin
      time_pending <= 1'b1;
    end
  end

  // Count samples in the first ADC stage
  // The count is split at bit 24 and the carry into the upper half is
  // registered, so neither half needs a 48-bit carry chain.
  logic [23:0] timestamp_low_next;
  logic        low_carry;

  assign timestamp_low_next = time_load ? time_next[23:0] : timestamp[23:0] + 24'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timestamp <= '0;
      low_carry <= 1'b0;
    end else begin
      timestamp[23:0] <= timestamp_low_next;
      low_carry <= (timestamp_low_next == 24'hFF_FFFF);
      if (time_load) begin
        timestamp[47:24] <= time_next[47:24];
      end else if (low_carry) begin
        timestamp[47:24] <= timestamp[47:24] + 24'd1;
      end
    end
  end

  // Start spectra on the timestamp grid
  // run_sample leads the first spectrum_start by at least one cycle so that
  // the partitions always see run before the first start.
  // After a load the first grid point starts nothing, so that the fold phase
  // of the first spectrum of the new count is computed on that count.
  logic start_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_sample <= 1'b0;
      spectrum_start <= 1'b0;
      running <= 1'b0;
      start_hold <= 1'b0;
    end else begin
      run_sample <= run;
      spectrum_start <= run && run_sample && (timestamp[BRANCH_BITS-1:0] == '1) && !time_load && !start_hold;
      if (time_load) begin
        start_hold <= 1'b1;
      end else if (timestamp[BRANCH_BITS-1:0] == '1) begin
        start_hold <= 1'b0;
      end
      if (!run_sample) begin
        running <= 1'b0;
      end else if (spectrum_start) begin
        running <= 1'b1;
      end
    end
  end

  // Track the spectrum leaving the partitions
  // The offset is subtracted in two halves over two cycles, so the aligned
  // count follows the timestamp two cycles later and the constant is two
  // smaller. After a load the count of the spectra still leaving runs on
  // until the load's first sample reaches the stream, OUTPUT_OFFSET cycles
  // later, and then takes the aligned count.
  localparam logic [47:0] OUTPUT_DISTANCE = 48'(OUTPUT_OFFSET - 2);
  localparam logic [47:0] RESET_DIFFERENCE = 48'(-1) - OUTPUT_DISTANCE;
  localparam logic [47:0] NEXT_DISTANCE = OUTPUT_DISTANCE - 48'(BRANCHES);
  localparam logic [47:0] NEXT_RESET_DIFFERENCE = 48'(-1) - NEXT_DISTANCE;

  logic [24:0] low_difference;
  logic [23:0] high_stage;
  logic [24:0] next_low_difference;
  logic [47:0] output_aligned;
  logic [47:0] next_aligned;
  logic [47:0] next_time;
  logic        count_held;
  logic [23:0] output_low_next;
  logic [23:0] next_low_next;
  logic        output_carry;
  logic        next_carry;

  assign output_aligned = {high_stage - OUTPUT_DISTANCE[47:24] - 24'(low_difference[24]), low_difference[23:0]};
  assign next_aligned = {high_stage - NEXT_DISTANCE[47:24] - 24'(next_low_difference[24]), next_low_difference[23:0]};
  assign count_held = (load_count > ($clog2(OUTPUT_OFFSET+1))'(1));

  // While held, each count steps as the timestamp does, its upper half by
  // a registered carry, so neither needs a 48-bit carry chain.
  assign output_low_next = count_held ? output_time[23:0] + 24'd1 : output_aligned[23:0];
  assign next_low_next = count_held ? next_time[23:0] + 24'd1 : next_aligned[23:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_count <= '0;
      low_difference <= {1'b0, RESET_DIFFERENCE[23:0]};
      next_low_difference <= {1'b0, NEXT_RESET_DIFFERENCE[23:0]};
      high_stage <= '1;
      output_time <= 48'(-OUTPUT_OFFSET);
      next_time <= 48'(BRANCHES - OUTPUT_OFFSET);
      output_carry <= 1'b0;
      next_carry <= 1'b0;
    end else begin
      if (time_load) begin
        load_count <= ($clog2(OUTPUT_OFFSET+1))'(OUTPUT_OFFSET);
      end else if (load_count != '0) begin
        load_count <= load_count - 1'b1;
      end
      low_difference <= {1'b0, timestamp[23:0]} - {1'b0, OUTPUT_DISTANCE[23:0]};
      next_low_difference <= {1'b0, timestamp[23:0]} - {1'b0, NEXT_DISTANCE[23:0]};
      high_stage <= timestamp[47:24];
      output_time[23:0] <= output_low_next;
      next_time[23:0] <= next_low_next;
      output_carry <= (output_low_next == 24'hFF_FFFF);
      next_carry <= (next_low_next == 24'hFF_FFFF);
      if (!count_held) begin
        output_time[47:24] <= output_aligned[47:24];
        next_time[47:24] <= next_aligned[47:24];
      end else begin
        if (output_carry) begin
          output_time[47:24] <= output_time[47:24] + 24'd1;
        end
        if (next_carry) begin
          next_time[47:24] <= next_time[47:24] + 24'd1;
        end
      end
    end
  end

  assign spectrum_next = next_time[BRANCH_BITS+31:BRANCH_BITS];

  assign spectrum_index = output_time[BRANCH_BITS+31:BRANCH_BITS];
  assign spectrum_position = output_time[BRANCH_BITS-1:0];
  assign spectrum_boundary = (output_time[BRANCH_BITS-1:0] == '0);
  assign spectrum_boundary_next = (output_time[BRANCH_BITS-1:0] == '1);

endmodule
