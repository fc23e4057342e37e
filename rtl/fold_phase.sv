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
  logic [31:0] addend;
  logic [15:0] addend_high;
  logic [16:0] product_low_sum;
  logic        product_carry;
  logic [5:0]  multiply_count;
  logic        multiply_busy;
  logic [1:0]  finish_step;
  logic        high_pending;
  logic [31:0] phase_next;

  // Multiply the next spectrum index by the step, one bit a cycle
  // The product starts at the step itself, which gives (index + 1) times the
  // step without an incrementer. The addend of each cycle is prepared one
  // cycle ahead, and the same adder then adds the offset and the trim. The
  // adder is split at bit 16: the high half adds its part of each addend and
  // the low half's carry one cycle later.
  assign product_low_sum = {1'b0, product[15:0]} + {1'b0, addend[15:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplier <= '0;
      multiplicand <= '0;
      product <= '0;
      addend <= '0;
      addend_high <= '0;
      product_carry <= 1'b0;
      multiply_count <= '0;
      multiply_busy <= 1'b0;
      finish_step <= '0;
      high_pending <= 1'b0;
      phase_next <= '0;
    end else begin
      finish_step <= '0;
      high_pending <= 1'b0;
      addend_high <= '0;
      product_carry <= 1'b0;
      if (!spectrum_boundary && (multiply_busy || (finish_step != 2'd0))) begin
        product[15:0] <= product_low_sum[15:0];
        product_carry <= product_low_sum[16];
        addend_high <= addend[31:16];
      end
      if (!spectrum_boundary) begin
        product[31:16] <= product[31:16] + addend_high + 16'(product_carry);
      end
      if (spectrum_boundary) begin
        multiplier <= spectrum_index;
        multiplicand <= fold_step;
        product <= fold_step;
        addend <= spectrum_index[0] ? fold_step : '0;
        multiply_count <= 6'd32;
        multiply_busy <= 1'b1;
      end else if (multiply_busy) begin
        multiplier <= multiplier >> 1;
        multiplicand <= multiplicand << 1;
        multiply_count <= multiply_count - 6'd1;
        if (multiply_count == 6'd1) begin
          addend <= fold_offset;
          multiply_busy <= 1'b0;
          finish_step <= 2'd1;
        end else begin
          addend <= multiplier[1] ? (multiplicand << 1) : '0;
        end
      end else if (finish_step == 2'd1) begin
        addend <= trim;
        finish_step <= 2'd2;
      end else if (finish_step == 2'd2) begin
        addend <= '0;
        high_pending <= 1'b1;
      end else if (high_pending) begin
        phase_next <= {product[31:16] + addend_high + 16'(product_carry), product[15:0]};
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
  // then clamp it to the range. Each addition takes three cycles: the
  // operands are registered, then the low 22 bits are added, then the high
  // 21 bits with the carry.
  logic [31:0]        step_used;
  logic [31:0]        range_used;
  logic [3:0]         track_stage;
  logic [1:0]         track_phase;
  logic               track_high;
  logic signed [42:0] accumulator;
  logic signed [42:0] operand_a;
  logic signed [42:0] operand_b;
  logic               carry;
  logic signed [42:0] operand_a_stage;
  logic signed [42:0] operand_b_stage;
  logic               carry_stage;
  logic [22:0]        low_sum;
  logic [21:0]        low_result;
  logic               low_carry;
  logic signed [42:0] sum;
  logic               above;
  logic               below;
  logic               over;
  logic               under;

  // Clamp the step and the range
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_used <= '0;
      range_used <= '0;
    end else begin
      step_used <= (track_step > STEP_LIMIT) ? STEP_LIMIT : track_step;
      range_used <= (track_range > RANGE_LIMIT) ? RANGE_LIMIT : track_range;
    end
  end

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

  assign low_sum = {1'b0, operand_a_stage[21:0]} + {1'b0, operand_b_stage[21:0]} + 23'(carry_stage);
  assign sum = {operand_a_stage[42:22] + operand_b_stage[42:22] + 21'(low_carry), low_result};
  assign track_high = (track_phase == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_stage <= '0;
      track_phase <= '0;
      operand_a_stage <= '0;
      operand_b_stage <= '0;
      carry_stage <= 1'b0;
      low_result <= '0;
      low_carry <= 1'b0;
      accumulator <= '0;
      above <= 1'b0;
      below <= 1'b0;
      over <= 1'b0;
      under <= 1'b0;
      trim <= '0;
      track_error <= '0;
    end else begin
      if (track_phase == 2'd0) begin
        operand_a_stage <= operand_a;
        operand_b_stage <= operand_b;
        carry_stage <= carry;
      end
      low_result <= low_sum[21:0];
      low_carry <= low_sum[22];
      if (track_update) begin
        track_stage <= 4'd1;
        track_phase <= '0;
      end else if (track_stage == 4'd9) begin
        track_stage <= '0;
      end else if (track_stage != 4'd0) begin
        track_phase <= track_high ? 2'd0 : track_phase + 2'd1;
        if (track_high) begin
          track_stage <= track_stage + 4'd1;
        end
      end

      // Keep the error and then the stepped trim
      if (track_high && ((track_stage >= 4'd1 && track_stage <= 4'd3) || track_stage == 4'd6)) begin
        accumulator <= sum;
      end

      // Compare with the dead band and report the error
      if (track_high && track_stage == 4'd4) begin
        above <= !sum[42];
      end
      if (track_high && track_stage == 4'd5) begin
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
      if (track_high && track_stage == 4'd7) begin
        over <= !sum[42];
      end
      if (track_high && track_stage == 4'd8) begin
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
