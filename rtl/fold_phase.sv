// Fold phase generator and tracking loop
module fold_phase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] spectrum_index,
  input  logic        spectrum_boundary,
  input  logic        spectrum_boundary_next,
  input  logic [31:0] fold_step,
  input  logic [31:0] fold_offset,
  input  logic        track_enable,
  input  logic [31:0] track_step,
  input  logic [31:0] track_range,
  input  logic [31:0] track_threshold,
  input  logic        track_update,
  input  logic [39:0] bin_power [4],
  output logic [1:0]  bin,
  output logic [31:0] trim,
  output logic [31:0] track_error
);

  localparam logic [31:0] STEP_LIMIT = 32'h0100_0000;
  localparam logic [31:0] RANGE_LIMIT = 32'h1000_0000;

  logic [31:0] multiplier;
  logic [31:0] multiplicand;
  logic [31:0] product;
  logic [5:0]  multiply_count;
  logic        multiply_busy;
  logic [1:0]  finish_step;
  logic [31:0] phase_next;

  // Multiply the next spectrum index by the step, one bit a cycle
  // The same adder then adds the offset and the trim.
  logic [31:0] addend;

  always_comb begin
    if (finish_step == 2'd1) begin
      addend = fold_offset;
    end else if (finish_step == 2'd2) begin
      addend = trim;
    end else if (multiplier[0]) begin
      addend = multiplicand;
    end else begin
      addend = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplier <= '0;
      multiplicand <= '0;
      product <= '0;
      multiply_count <= '0;
      multiply_busy <= 1'b0;
      finish_step <= '0;
      phase_next <= '0;
    end else begin
      finish_step <= '0;
      if (spectrum_boundary) begin
        multiplier <= spectrum_index + 32'd1;
        multiplicand <= fold_step;
        product <= '0;
        multiply_count <= 6'd32;
        multiply_busy <= 1'b1;
      end else if (multiply_busy) begin
        product <= product + addend;
        multiplier <= multiplier >> 1;
        multiplicand <= multiplicand << 1;
        multiply_count <= multiply_count - 6'd1;
        if (multiply_count == 6'd1) begin
          multiply_busy <= 1'b0;
          finish_step <= 2'd1;
        end
      end else if (finish_step == 2'd1) begin
        product <= product + addend;
        finish_step <= 2'd2;
      end else if (finish_step == 2'd2) begin
        phase_next <= product + addend;
      end
    end
  end

  // Take the bin for the next spectrum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin <= '0;
    end else if (spectrum_boundary_next) begin
      bin <= phase_next[31:30];
    end
  end

  // Tracking loop
  // The update runs once per integration, so one adder is stepped through it:
  // error = (P0 + P3) - (P1 + P2), compare with the dead band, step the trim,
  // then clamp it to the range.
  logic [31:0]        step_used;
  logic [31:0]        range_used;
  logic [3:0]         track_stage;
  logic signed [42:0] accumulator;
  logic signed [42:0] operand_a;
  logic signed [42:0] operand_b;
  logic               carry;
  logic signed [42:0] sum;
  logic               above;
  logic               below;
  logic               over;
  logic               under;

  assign step_used = (track_step > STEP_LIMIT) ? STEP_LIMIT : track_step;
  assign range_used = (track_range > RANGE_LIMIT) ? RANGE_LIMIT : track_range;

  always_comb begin
    operand_a = accumulator;
    operand_b = '0;
    carry = 1'b0;
    case (track_stage)
      4'd1: begin
        operand_a = 43'(bin_power[0]);
        operand_b = 43'(bin_power[3]);
      end
      4'd2: begin
        operand_b = ~43'(bin_power[1]);
        carry = 1'b1;
      end
      4'd3: begin
        operand_b = ~43'(bin_power[2]);
        carry = 1'b1;
      end
      4'd4: begin
        operand_b = ~43'(track_threshold);
      end
      4'd5: begin
        operand_b = 43'(track_threshold);
      end
      4'd6: begin
        operand_a = 43'(signed'(trim));
        operand_b = above ? 43'(step_used) : (below ? ~43'(step_used) : '0);
        carry = below && !above;
      end
      4'd7: begin
        operand_b = ~43'(range_used);
      end
      4'd8: begin
        operand_b = 43'(range_used);
      end
      default: begin
      end
    endcase
  end

  assign sum = operand_a + operand_b + 43'(carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_stage <= '0;
      accumulator <= '0;
      above <= 1'b0;
      below <= 1'b0;
      over <= 1'b0;
      under <= 1'b0;
      trim <= '0;
      track_error <= '0;
    end else begin
      if (track_update) begin
        track_stage <= 4'd1;
      end else if (track_stage != 4'd0) begin
        track_stage <= (track_stage == 4'd9) ? 4'd0 : track_stage + 4'd1;
      end

      // Keep the error and then the stepped trim
      if ((track_stage >= 4'd1 && track_stage <= 4'd3) || track_stage == 4'd6) begin
        accumulator <= sum;
      end

      // Compare with the dead band and report the error
      if (track_stage == 4'd4) begin
        above <= !sum[42];
      end
      if (track_stage == 4'd5) begin
        below <= sum[42];
        if (accumulator > 43'sh7FFF_FFFF) begin
          track_error <= 32'h7FFF_FFFF;
        end else if (accumulator < -43'sh8000_0000) begin
          track_error <= 32'h8000_0000;
        end else begin
          track_error <= accumulator[31:0];
        end
      end

      // Clamp to the range
      if (track_stage == 4'd7) begin
        over <= !sum[42];
      end
      if (track_stage == 4'd8) begin
        under <= sum[42];
      end
      if (track_stage == 4'd9 && track_enable) begin
        if (over) begin
          trim <= range_used;
        end else if (under) begin
          trim <= 32'(-range_used);
        end else begin
          trim <= accumulator[31:0];
        end
      end
    end
  end

endmodule
