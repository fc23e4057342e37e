// Calibration sequencer and solver
module solver
  import jacksmelt_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    start,
  input  logic [1:0]              mode,
  input  logic [4:0]              align,
  input  logic [CHANNEL_BITS-1:0] range_first,
  input  logic [CHANNEL_BITS-1:0] range_last,
  input  logic [CHANNEL_BITS-1:0] probe,
  input  logic [31:0]             spectrum_next,
  input  logic                    swap_issued,
  output logic [2:0]              state,
  output logic                    fold_clear,
  output logic                    collect,
  output logic                    wait_align,
  output logic                    track_update,
  input  logic                    started,
  input  logic                    frozen,
  input  logic [3:0]              visited,
  output logic                    solver_select,
  output logic                    ram_enable,
  output logic                    ram_write,
  output logic [7:0]              ram_address,
  output logic [63:0]             ram_write_data [4],
  input  logic [63:0]             read_data [4],
  output logic [3:0]              weight_valid,
  output logic [CHANNEL_BITS-1:0] weight_channel,
  output logic [31:0]             weight_data,
  output logic                    swap_request,
  output logic [31:0]             swap_target,
  output logic [23:0]             delay [1:3],
  output logic [15:0]             offset [1:3],
  output logic [15:0]             gain [1:3],
  output logic [31:0]             weight [1:3],
  output logic [7:0]              completed,
  output logic                    range_error,
  output logic [31:0]             last_swap
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] WAIT = 3'd1;
  localparam logic [2:0] INTEGRATE = 3'd2;
  localparam logic [2:0] SOLVE = 3'd3;
  localparam logic [2:0] WRITE = 3'd4;
  localparam logic [2:0] SWAP = 3'd5;
  localparam logic [2:0] DONE = 3'd6;

  // Gain term for unity after the rotation gain, and its ceiling
  localparam logic [14:0] GAIN_UNITY = 15'd9949;
  localparam logic [14:0] GAIN_LIMIT = 15'd19897;

  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_A_READ,
    STEP_A_SCALE,
    STEP_A_VECTOR,
    STEP_A_STORE,
    STEP_B_DIVIDE,
    STEP_C_READ,
    STEP_C_ROTATE,
    STEP_C_SCALE,
    STEP_C_VECTOR,
    STEP_D_READ,
    STEP_D_DIVIDE,
    STEP_D_ROTATE,
    STEP_FINISH
  } step_t;

  step_t step;
  logic  solve_go;

  // Sequence the calibration
  logic [31:0] align_mask;
  logic [31:0] swap_floor;
  logic [16:0] target_low;
  logic [1:0]  target_pending;

  // Take the swap floor in the last cycle of the writes
  // The target, the first multiple of the grid at or above the index plus
  // two, is ((index + 1) | mask) + 1. The increment takes two cycles, the
  // low half first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_mask <= '0;
      swap_floor <= '0;
      target_low <= '0;
    end else begin
      align_mask <= ~(32'hFFFF_FFFF << align);
      if ((state == WRITE) && (step == STEP_FINISH)) begin
        swap_floor <= spectrum_next | align_mask;
      end
      target_low <= {1'b0, swap_floor[15:0]} + 17'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      fold_clear <= 1'b0;
      track_update <= 1'b0;
      solve_go <= 1'b0;
      swap_request <= 1'b0;
      swap_target <= '0;
      completed <= '0;
      last_swap <= '0;
      target_pending <= '0;
    end else begin
      fold_clear <= 1'b0;
      track_update <= 1'b0;
      solve_go <= 1'b0;
      swap_request <= 1'b0;
      case (state)
        IDLE, DONE: begin
          if (start) begin
            state <= WAIT;
            fold_clear <= 1'b1;
          end
        end
        WAIT: begin
          if (started) begin
            state <= INTEGRATE;
          end
        end
        INTEGRATE: begin
          if (frozen) begin
            track_update <= 1'b1;
            if (mode == 2'b01) begin
              state <= DONE;
            end else begin
              state <= SOLVE;
              solve_go <= 1'b1;
            end
          end
        end
        SOLVE: begin
          if (step == STEP_D_READ) begin
            state <= WRITE;
          end
        end
        WRITE: begin
          if (step == STEP_FINISH) begin
            target_pending <= 2'd1;
          end else if (target_pending == 2'd1) begin
            target_pending <= 2'd2;
          end else if (target_pending == 2'd2) begin
            target_pending <= 2'd0;
            state <= SWAP;
            swap_request <= 1'b1;
            swap_target <= {swap_floor[31:16] + 16'(target_low[16]), target_low[15:0]};
          end
        end
        SWAP: begin
          if (swap_issued) begin
            completed <= completed + 8'd1;
            last_swap <= swap_target;
            if (mode == 2'b11) begin
              state <= WAIT;
              fold_clear <= 1'b1;
            end else begin
              state <= IDLE;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign collect = (state == WAIT) || (state == INTEGRATE);
  assign wait_align = (state == WAIT);
  assign solver_select = (state == SOLVE) || (state == WRITE);

  // Gate the datapath outside the solve
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(solver_select),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Normalization shift so that every value fits 16 bits
  function automatic logic [4:0] scale_shift(input logic [33:0] merged);
    scale_shift = '0;
    for (int position = 15; position < 34; position++) begin
      if (merged[position]) begin
        scale_shift = 5'(position - 14);
      end
    end
  endfunction

  function automatic logic [33:0] magnitude_bits(input logic [33:0] value);
    magnitude_bits = value ^ {34{value[33]}};
  endfunction

  // Datapath registers
  logic [CHANNEL_BITS-1:0] channel;
  logic [5:0]              tick;
  logic [1:0]              input_select;
  logic                    waiting;
  logic signed [33:0]      folded [8];
  logic [4:0]              shift;
  logic signed [15:0]      reference;
  logic [15:0]             theta [1:3];
  logic [17:0]             magnitude [1:3];
  logic [15:0]             theta_previous [1:3];
  logic signed [21:0]      slope_sum [1:3];
  logic [23:0]             model [1:3];
  logic signed [24:0]      sum_re [1:3];
  logic signed [24:0]      sum_im [1:3];
  logic [14:0]             gain_term;
  logic [15:0]             angle_step;
  logic                    slope_add;
  logic [1:0]              slope_input;

  logic                    in_range;
  logic                    last_channel;
  logic [CHANNEL_BITS-1:0] range_count;

  assign in_range = (channel >= range_first) && (channel <= range_last);
  assign last_channel = (channel == CHANNEL_BITS'(CHANNELS - 1));
  assign range_count = range_last - range_first;
  assign range_error = (range_last <= range_first);

  // Shared CORDIC and divider
  logic               cordic_start;
  logic               cordic_vectoring;
  logic signed [19:0] cordic_x;
  logic signed [19:0] cordic_y;
  logic [15:0]        cordic_angle;
  logic               cordic_done;
  logic signed [19:0] cordic_x_out;
  logic signed [19:0] cordic_y_out;
  logic [15:0]        cordic_angle_out;
  logic               divide_start;
  logic [28:0]        divide_numerator;
  logic [17:0]        divide_denominator;
  logic               divide_done;
  logic [28:0]        divide_quotient;

  cordic u_cordic (
    .clk(gated_clk),
    .rst_n(rst_n),
    .start(cordic_start),
    .vectoring(cordic_vectoring),
    .x_in(cordic_x),
    .y_in(cordic_y),
    .angle_in(cordic_angle),
    .done(cordic_done),
    .x_out(cordic_x_out),
    .y_out(cordic_y_out),
    .angle_out(cordic_angle_out)
  );

  divider u_divider (
    .clk(gated_clk),
    .rst_n(rst_n),
    .start(divide_start),
    .numerator(divide_numerator),
    .denominator(divide_denominator),
    .done(divide_done),
    .quotient(divide_quotient)
  );

  // Select and scale the value for the CORDIC
  logic signed [33:0] scale_re;
  logic signed [33:0] scale_im;
  logic signed [33:0] scaled_re;
  logic signed [33:0] scaled_im;
  logic [33:0]        merged_folds;
  logic [33:0]        merged_sums;

  always_comb begin
    if (step == STEP_A_VECTOR) begin
      scale_re = folded[{input_select, 1'b0}];
      scale_im = folded[{input_select, 1'b1}];
    end else begin
      scale_re = 34'(sum_re[input_select]);
      scale_im = 34'(sum_im[input_select]);
    end
    merged_folds = '0;
    for (int part = 0; part < 8; part++) begin
      merged_folds = merged_folds | magnitude_bits(folded[part]);
    end
    merged_sums = magnitude_bits(34'(sum_re[input_select])) | magnitude_bits(34'(sum_im[input_select]));
  end

  assign scaled_re = scale_re >>> shift;
  assign scaled_im = scale_im >>> shift;

  // Angle of the linear phase model, rounded to 16 bits
  logic [23:0] model_rounded;
  logic [15:0] model_angle;

  assign model_rounded = model[input_select] + 24'd128;
  assign model_angle = model_rounded[23:8];

  // Saturate a rotated weight to 16 bits
  function automatic logic [15:0] weight_part(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      weight_part = 16'sd32767;
    end else if (value < -20'sd32767) begin
      weight_part = -16'sd32767;
    end else begin
      weight_part = value[15:0];
    end
  endfunction

  logic [31:0] rotated_weight;

  assign rotated_weight = {weight_part(cordic_x_out), weight_part(cordic_y_out)};

  // Drive the CORDIC and divider operands
  always_comb begin
    cordic_start = 1'b0;
    cordic_vectoring = 1'b1;
    cordic_x = 20'(scaled_re[15:0]);
    cordic_y = 20'(scaled_im[15:0]);
    cordic_angle = '0;
    divide_start = 1'b0;
    divide_numerator = '0;
    divide_denominator = 18'd1;
    case (step)
      STEP_A_VECTOR: begin
        cordic_start = !waiting && (input_select != 2'd0);
        cordic_x = 20'(signed'(scaled_re[15:0]));
        cordic_y = 20'(signed'(scaled_im[15:0]));
      end
      STEP_C_VECTOR: begin
        cordic_start = !waiting;
        cordic_x = 20'(signed'(scaled_re[15:0]));
        cordic_y = 20'(signed'(scaled_im[15:0]));
      end
      STEP_C_ROTATE: begin
        cordic_start = !waiting;
        cordic_vectoring = 1'b0;
        cordic_x = 20'(magnitude[input_select]);
        cordic_y = '0;
        cordic_angle = theta[input_select] - model_angle;
      end
      STEP_D_ROTATE: begin
        cordic_start = !waiting;
        cordic_vectoring = 1'b0;
        cordic_x = 20'(gain_term);
        cordic_y = '0;
        cordic_angle = -model_angle;
      end
      STEP_B_DIVIDE: begin
        divide_start = !waiting;
        divide_numerator = (slope_sum[input_select] < 0) ? 29'(-slope_sum[input_select]) << 8
                                                         : 29'(slope_sum[input_select]) << 8;
        divide_denominator = range_error ? 18'd1 : 18'(range_count);
      end
      STEP_D_DIVIDE: begin
        divide_start = !waiting;
        divide_numerator = (reference > 0) ? 29'(reference) << 14 : '0;
        divide_denominator = (magnitude[input_select] == '0) ? 18'd1 : magnitude[input_select];
      end
      default: begin
      end
    endcase
  end

  // Fold RAM requests and weight writes
  always_comb begin
    ram_enable = 1'b0;
    ram_write = 1'b0;
    ram_address = 8'({channel, 2'd0});
    ram_write_data[0] = {{16{reference[15]}}, reference, 32'd0};
    for (int input_index = 1; input_index < 4; input_index++) begin
      ram_write_data[input_index] = {14'd0, magnitude[input_index], 16'd0, theta[input_index]};
    end
    weight_valid = '0;
    weight_channel = channel;
    weight_data = rotated_weight;
    case (step)
      STEP_A_READ: begin
        ram_enable = (tick[2:0] == 3'd0) && (tick < 6'd32);
        ram_address = 8'({channel, tick[4:3]});
      end
      STEP_A_STORE: begin
        ram_enable = 1'b1;
        ram_write = 1'b1;
      end
      STEP_C_READ, STEP_D_READ: begin
        ram_enable = (tick == 6'd0) && (in_range || (step == STEP_D_READ));
      end
      default: begin
      end
    endcase
    if ((step == STEP_D_READ) && (tick == 6'd3)) begin
      weight_valid[0] = 1'b1;
      weight_data = 32'h4000_0000;
    end
    if ((step == STEP_D_ROTATE) && waiting && cordic_done) begin
      weight_valid[input_select] = 1'b1;
    end
  end

  // Select one part of the bin word being summed
  // The part is registered next to the solver, because the four fold RAMs
  // are far apart, and added in the next cycle.
  logic [5:0]         term_tick;
  logic [2:0]         term_part;
  logic [1:0]         term_bin;
  logic [31:0]        term_word;
  logic signed [33:0] term;
  logic               term_clear;
  logic               term_negate;
  logic signed [33:0] folded_next;

  assign term_tick = tick - 6'd3;
  assign term_part = term_tick[2:0];
  assign term_bin = term_tick[4:3];
  assign term_word = term_part[0] ? read_data[term_part[2:1]][31:0] : read_data[term_part[2:1]][63:32];

  // Invert the parts of bins 2 and 3 here and add the one with the carry
  always_ff @(posedge gated_clk) begin
    if (!visited[term_bin]) begin
      term <= '0;
    end else if (term_bin[1]) begin
      term <= ~34'(signed'(term_word));
    end else begin
      term <= 34'(signed'(term_word));
    end
    term_clear <= (term_bin == 2'd0);
    term_negate <= term_bin[1] && visited[term_bin];
  end

  // Fold the parts in rotation, part 0 at the head
  assign folded_next = (term_clear ? 34'sd0 : folded[0]) + term + 34'(term_negate);

  // Step through the solve
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      channel <= '0;
      tick <= '0;
      input_select <= '0;
      waiting <= 1'b0;
      shift <= '0;
      reference <= '0;
      gain_term <= '0;
      angle_step <= '0;
      slope_add <= 1'b0;
      slope_input <= '0;
      for (int part = 0; part < 8; part++) begin
        folded[part] <= '0;
      end
      for (int input_index = 1; input_index < 4; input_index++) begin
        theta[input_index] <= '0;
        magnitude[input_index] <= '0;
        theta_previous[input_index] <= '0;
        slope_sum[input_index] <= '0;
        model[input_index] <= '0;
        sum_re[input_index] <= '0;
        sum_im[input_index] <= '0;
        delay[input_index] <= '0;
        offset[input_index] <= '0;
        gain[input_index] <= '0;
        weight[input_index] <= '0;
      end
    end else begin
      // Add the phase step of the last vectoring to the slope sum
      slope_add <= 1'b0;
      if (slope_add) begin
        slope_sum[slope_input] <= slope_sum[slope_input] + 22'(signed'(angle_step));
      end

      case (step)
        STEP_IDLE: begin
          if (solve_go) begin
            step <= STEP_A_READ;
            channel <= '0;
            tick <= '0;
            for (int input_index = 1; input_index < 4; input_index++) begin
              slope_sum[input_index] <= '0;
            end
          end
        end

        // Form on minus off, one part a cycle
        // Each bin word is read every eight cycles and its eight parts are
        // added while the read data holds. The eight sums turn once per bin,
        // so they are back in order after the fourth bin.
        STEP_A_READ: begin
          tick <= tick + 6'd1;
          if (tick >= 6'd4) begin
            for (int part = 0; part < 7; part++) begin
              folded[part] <= folded[part + 1];
            end
            folded[7] <= folded_next;
          end
          if (tick == 6'd35) begin
            step <= STEP_A_SCALE;
          end
        end

        STEP_A_SCALE: begin
          shift <= scale_shift(merged_folds);
          input_select <= 2'd0;
          waiting <= 1'b0;
          step <= STEP_A_VECTOR;
        end

        // Angle and magnitude of inputs 1 to 3
        STEP_A_VECTOR: begin
          if (input_select == 2'd0) begin
            reference <= scaled_re[15:0];
            input_select <= 2'd1;
          end else if (!waiting) begin
            waiting <= 1'b1;
          end else if (cordic_done) begin
            waiting <= 1'b0;
            theta[input_select] <= cordic_angle_out;
            magnitude[input_select] <= 18'(cordic_x_out);
            theta_previous[input_select] <= cordic_angle_out;
            angle_step <= cordic_angle_out - theta_previous[input_select];
            slope_add <= (channel > range_first) && (channel <= range_last);
            slope_input <= input_select;
            if (input_select == 2'd3) begin
              step <= STEP_A_STORE;
            end else begin
              input_select <= input_select + 2'd1;
            end
          end
        end

        // Keep the results in word {channel, 0}
        STEP_A_STORE: begin
          tick <= '0;
          if (last_channel) begin
            step <= STEP_B_DIVIDE;
            input_select <= 2'd1;
            waiting <= 1'b0;
          end else begin
            channel <= channel + CHANNEL_BITS'(1);
            step <= STEP_A_READ;
          end
        end

        // Mean phase step per channel
        STEP_B_DIVIDE: begin
          if (!waiting) begin
            waiting <= 1'b1;
          end else if (divide_done) begin
            waiting <= 1'b0;
            if (range_error) begin
              delay[input_select] <= '0;
            end else if (slope_sum[input_select] < 0) begin
              delay[input_select] <= 24'(-divide_quotient);
            end else begin
              delay[input_select] <= 24'(divide_quotient);
            end
            if (input_select == 2'd3) begin
              step <= STEP_C_READ;
              input_select <= 2'd1;
              channel <= '0;
              tick <= '0;
              for (int input_index = 1; input_index < 4; input_index++) begin
                model[input_index] <= '0;
                sum_re[input_index] <= '0;
                sum_im[input_index] <= '0;
              end
            end else begin
              input_select <= input_select + 2'd1;
            end
          end
        end

        // Sum the residual phasors over the fit range
        STEP_C_READ: begin
          if (!in_range) begin
            model[input_select] <= model[input_select] + delay[input_select];
            if (input_select != 2'd3) begin
              input_select <= input_select + 2'd1;
            end else if (last_channel) begin
              step <= STEP_C_SCALE;
              input_select <= 2'd1;
              waiting <= 1'b0;
            end else begin
              input_select <= 2'd1;
              channel <= channel + CHANNEL_BITS'(1);
            end
          end else if (tick == 6'd3) begin
            for (int input_index = 1; input_index < 4; input_index++) begin
              theta[input_index] <= read_data[input_index][15:0];
              magnitude[input_index] <= read_data[input_index][49:32];
            end
            tick <= '0;
            input_select <= 2'd1;
            waiting <= 1'b0;
            step <= STEP_C_ROTATE;
          end else begin
            tick <= tick + 6'd1;
          end
        end

        STEP_C_ROTATE: begin
          if (!waiting) begin
            waiting <= 1'b1;
          end else if (cordic_done) begin
            waiting <= 1'b0;
            sum_re[input_select] <= sum_re[input_select] + 25'(cordic_x_out);
            sum_im[input_select] <= sum_im[input_select] + 25'(cordic_y_out);
            model[input_select] <= model[input_select] + delay[input_select];
            if (input_select == 2'd3) begin
              input_select <= 2'd1;
              if (last_channel) begin
                step <= STEP_C_SCALE;
              end else begin
                channel <= channel + CHANNEL_BITS'(1);
                step <= STEP_C_READ;
              end
            end else begin
              input_select <= input_select + 2'd1;
            end
          end
        end

        // Offset is the angle of the summed phasor
        STEP_C_SCALE: begin
          shift <= scale_shift(merged_sums);
          waiting <= 1'b0;
          step <= STEP_C_VECTOR;
        end

        STEP_C_VECTOR: begin
          if (!waiting) begin
            waiting <= 1'b1;
          end else if (cordic_done) begin
            waiting <= 1'b0;
            offset[input_select] <= cordic_angle_out;
            if (input_select == 2'd3) begin
              step <= STEP_D_READ;
              channel <= '0;
              tick <= '0;
              for (int input_index = 1; input_index < 4; input_index++) begin
                model[input_index] <= {offset[input_index], 8'd0};
              end
              model[3] <= {cordic_angle_out, 8'd0};
            end else begin
              input_select <= input_select + 2'd1;
              step <= STEP_C_SCALE;
            end
          end
        end

        // Build and write the weights
        STEP_D_READ: begin
          if (tick == 6'd3) begin
            reference <= read_data[0][47:32];
            for (int input_index = 1; input_index < 4; input_index++) begin
              magnitude[input_index] <= read_data[input_index][49:32];
            end
            tick <= '0;
            input_select <= 2'd1;
            waiting <= 1'b0;
            if (in_range) begin
              step <= STEP_D_DIVIDE;
            end else begin
              gain_term <= GAIN_UNITY;
              step <= STEP_D_ROTATE;
            end
          end else begin
            tick <= tick + 6'd1;
          end
        end

        STEP_D_DIVIDE: begin
          if (!waiting) begin
            waiting <= 1'b1;
          end else if (divide_done) begin
            waiting <= 1'b0;
            if ((reference <= 0) || (magnitude[input_select] == '0)) begin
              gain_term <= GAIN_UNITY;
            end else if (divide_quotient > 29'(GAIN_LIMIT)) begin
              gain_term <= GAIN_LIMIT;
            end else begin
              gain_term <= divide_quotient[14:0];
            end
            step <= STEP_D_ROTATE;
          end
        end

        STEP_D_ROTATE: begin
          if (!waiting) begin
            waiting <= 1'b1;
          end else if (cordic_done) begin
            waiting <= 1'b0;
            if (channel == probe) begin
              gain[input_select] <= 16'(gain_term);
              weight[input_select] <= rotated_weight;
            end
            model[input_select] <= model[input_select] + delay[input_select];
            if (input_select == 2'd3) begin
              if (last_channel) begin
                step <= STEP_FINISH;
              end else begin
                channel <= channel + CHANNEL_BITS'(1);
                step <= STEP_D_READ;
              end
            end else begin
              input_select <= input_select + 2'd1;
              if (in_range) begin
                step <= STEP_D_DIVIDE;
              end else begin
                gain_term <= GAIN_UNITY;
              end
            end
          end
        end

        STEP_FINISH: begin
          step <= STEP_IDLE;
        end

        default: begin
          step <= STEP_IDLE;
        end
      endcase
    end
  end

endmodule
