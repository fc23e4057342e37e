// Register ring interface
module ring_if (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        clk_ready,
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [1:0]  acknowledge_status,
  input  logic [31:0] acknowledge_data
);

  localparam logic [1:0] STATUS_OK = 2'b00;
  localparam logic [1:0] STATUS_IN_RESET = 2'b01;

  typedef enum logic [1:0] {
    CONTROL_IDLE,
    CONTROL_RELEASE,
    CONTROL_ACCESS,
    CONTROL_SEND
  } control_t;

  control_t    control;
  logic        clk_ready_sync;
  logic        clk_in_reset;
  logic        acknowledge_sync;
  logic        out_reset_sync;
  logic        out_reset_n;
  logic        gated_clk;

  // Carry the clk domain's reset state across
  // The clk domain's reset clears only the first stage, asynchronously. The
  // second stage changes only at ring_clk edges, and it alone feeds the
  // access sequence and the response registers, so they never disagree.
  sync_2ff_far_clear u_clk_state_sync (
    .clk(ring_clk),
    .far_rst_n(clk_rst_n),
    .rst_n(ring_rst_n),
    .d(clk_ready),
    .q(clk_ready_sync)
  );

  assign clk_in_reset = !clk_ready_sync;

  sync_2ff u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // Reset the ring outputs synchronously
  // Both edges of this reset are synchronous, so ring_out_frame never changes
  // between ring_clk edges.
  sync_2ff u_out_reset_sync (
    .clk(ring_clk),
    .rst_n(1'b1),
    .d(ring_rst_n),
    .q(out_reset_sync)
  );

  assign out_reset_n = test_mode ? ring_rst_n : out_reset_sync;

  // Port registers
  // The port registers keep sampling in reset, and the previous frame flag
  // resets high, so a frame already running when the reset ends is never
  // taken for a rising edge while one starting right after it is.
  logic [7:0] in_data;
  logic       in_frame;
  logic       frame_previous;

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
    in_frame <= ring_in_frame;
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_previous <= 1'b1;
    end else begin
      frame_previous <= in_frame;
    end
  end

  // Accept frames only from a rising edge
  logic       frame_rise;
  logic       accept;
  logic       receiving;
  logic [2:0] byte_index;
  logic       byte_valid;
  logic [2:0] position;
  logic       frame_done;

  assign frame_rise = in_frame && !frame_previous;
  assign accept = frame_rise && (control == CONTROL_IDLE);
  assign byte_valid = accept || (receiving && in_frame);
  assign position = accept ? 3'd0 : byte_index;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      receiving <= 1'b0;
      byte_index <= '0;
      frame_done <= 1'b0;
    end else begin
      frame_done <= 1'b0;
      if (accept) begin
        receiving <= 1'b1;
        byte_index <= 3'd1;
      end else if (receiving) begin
        if (!in_frame) begin
          receiving <= 1'b0;
        end else begin
          byte_index <= byte_index + 3'd1;
          if (byte_index == 3'd7) begin
            receiving <= 1'b0;
            frame_done <= 1'b1;
          end
        end
      end
    end
  end

  // Gate the frame and response registers while the ring is quiet
  clock_gate u_clock_gate (
    .clk(ring_clk),
    .enable(byte_valid || frame_done || (control != CONTROL_IDLE)),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Collect the frame bytes
  // No reset: the clk side takes the access at its request edge, and a ring
  // reset alone must not change it under that edge. Each is written before
  // it is read.
  logic [7:0] hop;
  logic [7:0] command;

  always_ff @(posedge gated_clk) begin
    if (byte_valid) begin
      case (position)
        3'd0: hop <= in_data;
        3'd1: command <= in_data;
        3'd2: request_address[15:8] <= in_data;
        3'd3: request_address[7:0] <= in_data;
        3'd4: request_data[31:24] <= in_data;
        3'd5: request_data[23:16] <= in_data;
        3'd6: request_data[15:8] <= in_data;
        default: request_data[7:0] <= in_data;
      endcase
    end
  end

  assign request_write = command[0];

  // Decide what to do with a complete frame
  logic is_response;
  logic is_broadcast;
  logic absorbed;
  logic executed;

  assign is_response = command[7];
  assign is_broadcast = command[1];
  assign absorbed = !is_response && !is_broadcast && (hop == 8'd0);
  assign executed = absorbed || (!is_response && is_broadcast && command[0]);

  // Access sequence and response
  logic        respond;
  logic [1:0]  response_status;
  logic [31:0] response_data;
  logic [2:0]  send_index;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      control <= CONTROL_IDLE;
      request <= 1'b0;
      respond <= 1'b0;
      send_index <= '0;
    end else begin
      case (control)
        CONTROL_IDLE: begin
          send_index <= '0;
          if (frame_done && executed) begin
            respond <= absorbed;
            if (clk_in_reset) begin
              if (absorbed) begin
                control <= CONTROL_SEND;
              end
            end else if (acknowledge_sync) begin
              control <= CONTROL_RELEASE;
            end else begin
              request <= 1'b1;
              control <= CONTROL_ACCESS;
            end
          end
        end
        CONTROL_RELEASE: begin
          if (clk_in_reset) begin
            if (respond) begin
              control <= CONTROL_SEND;
            end else begin
              control <= CONTROL_IDLE;
            end
          end else if (!acknowledge_sync) begin
            request <= 1'b1;
            control <= CONTROL_ACCESS;
          end
        end
        CONTROL_ACCESS: begin
          if (clk_in_reset || acknowledge_sync) begin
            request <= 1'b0;
            if (respond) begin
              control <= CONTROL_SEND;
            end else begin
              control <= CONTROL_IDLE;
            end
          end
        end
        default: begin
          send_index <= send_index + 3'd1;
          if (send_index == 3'd7) begin
            control <= CONTROL_IDLE;
          end
        end
      endcase
    end
  end

  // Capture the outcome
  always_ff @(posedge gated_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      response_status <= STATUS_OK;
      response_data <= '0;
    end else if (control != CONTROL_SEND) begin
      if (clk_in_reset) begin
        response_status <= STATUS_IN_RESET;
        response_data <= request_data;
      end else if ((control == CONTROL_ACCESS) && acknowledge_sync) begin
        response_status <= acknowledge_status;
        response_data <= ((acknowledge_status == STATUS_OK) && !request_write) ? acknowledge_data : request_data;
      end
    end
  end

  // Forward with a fixed latency of two cycles
  logic [7:0] stage_data;
  logic       stage_valid;
  logic [2:0] stage_position;
  logic       forwarding;
  logic       decide;
  logic       forward_frame;
  logic [7:0] forward_hop;
  logic [7:0] response_byte;

  assign decide = byte_valid && (position == 3'd1) && stage_valid && (stage_position == 3'd0);
  assign forward_frame = in_data[7] || in_data[1] || (stage_data != 8'd0);
  assign forward_hop = (!in_data[7] && !in_data[1] && (stage_data != 8'd0)) ? stage_data - 8'd1 : stage_data;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      stage_data <= '0;
      stage_valid <= 1'b0;
      stage_position <= '0;
      forwarding <= 1'b0;
    end else begin
      stage_data <= in_data;
      stage_valid <= byte_valid;
      stage_position <= position;
      if (accept) begin
        forwarding <= 1'b0;
      end else if (decide) begin
        forwarding <= forward_frame;
      end
    end
  end

  always_comb begin
    case (send_index)
      3'd0: response_byte = 8'd0;
      3'd1: response_byte = {1'b1, response_status, 4'd0, request_write};
      3'd2: response_byte = request_address[15:8];
      3'd3: response_byte = request_address[7:0];
      3'd4: response_byte = response_data[31:24];
      3'd5: response_byte = response_data[23:16];
      3'd6: response_byte = response_data[15:8];
      default: response_byte = response_data[7:0];
    endcase
  end

  // Output registers
  always_ff @(posedge ring_clk) begin
    if (!out_reset_n) begin
      ring_out_data <= '0;
      ring_out_frame <= 1'b0;
    end else if (decide) begin
      ring_out_data <= forward_frame ? forward_hop : 8'd0;
      ring_out_frame <= forward_frame;
    end else if (stage_valid && (stage_position != 3'd0) && forwarding) begin
      ring_out_data <= stage_data;
      ring_out_frame <= 1'b1;
    end else if (control == CONTROL_SEND) begin
      ring_out_data <= response_byte;
      ring_out_frame <= 1'b1;
    end else begin
      ring_out_data <= '0;
      ring_out_frame <= 1'b0;
    end
  end

endmodule
