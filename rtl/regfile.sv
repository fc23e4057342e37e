// Control and status registers
module regfile
  import jacksmelt_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Ring crossing
  input  logic                    request,
  input  logic                    request_write,
  input  logic [15:0]             request_address,
  input  logic [31:0]             request_data,
  output logic                    acknowledge,
  output logic [1:0]              acknowledge_status,
  output logic [31:0]             acknowledge_data,
  output logic                    clk_ready,

  // Control
  output logic                    run,
  output logic                    coef_set,
  output logic                    track_enable,
  output logic [47:0]             time_next,
  output logic                    time_arm,
  output logic [31:0]             fold_step,
  output logic [31:0]             fold_offset,
  output logic [31:0]             track_step,
  output logic [31:0]             track_range,
  output logic [31:0]             track_threshold,
  output logic [1:0]              cal_mode,
  output logic [4:0]              cal_align,
  output logic [15:0]             integration,
  output logic [CHANNEL_BITS-1:0] range_first,
  output logic [CHANNEL_BITS-1:0] range_last,
  output logic [CHANNEL_BITS-1:0] probe,
  output logic                    cal_start,

  // Status
  input  logic [47:0]             timestamp,
  input  logic                    time_pending,
  input  logic                    running,
  input  logic [31:0]             spectrum_index,
  input  logic [31:0]             spectrum_next,
  input  logic                    spectrum_boundary,
  input  logic [BRANCH_BITS-1:0]  spectrum_position,
  input  logic [31:0]             trim,
  input  logic [31:0]             track_error,
  input  logic [15:0]             bin_count [4],
  input  logic [2:0]              cal_state,
  input  logic [7:0]              completed,
  input  logic                    range_error,
  input  logic [31:0]             last_swap,
  input  logic [23:0]             delay [1:3],
  input  logic [15:0]             offset [1:3],
  input  logic [15:0]             gain [1:3],
  input  logic [31:0]             weight [1:3],
  input  logic [3:0]              overflow,
  input  logic [3:0]              fold_saturated,

  // Coefficient and fold RAM access
  output logic                    coef_enable,
  output logic                    coef_write,
  output logic [7:0]              coef_address,
  output logic [47:0]             coef_data,
  input  logic [47:0]             coef_read_data,
  output logic                    fold_enable,
  output logic [7:0]              fold_address,
  input  logic [63:0]             fold_read_data [4],

  // Weights and bank swap
  input  logic [3:0]              solver_weight_valid,
  input  logic [CHANNEL_BITS-1:0] solver_weight_channel,
  input  logic [31:0]             solver_weight_data,
  input  logic                    swap_request,
  input  logic [31:0]             swap_target,
  output logic                    swap_issued,
  output logic [3:0]              wt_valid,
  output logic                    wt_multiply,
  output logic [CHANNEL_BITS-1:0] wt_channel,
  output logic [31:0]             wt_data,
  output logic                    bank_swap,
  output logic [3:0]              requant_shift
);

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_TIME_NEXT_HIGH = 16'h0004;
  localparam logic [15:0] ADDRESS_TIME_NEXT_LOW = 16'h0005;
  localparam logic [15:0] ADDRESS_TIME_HIGH = 16'h0006;
  localparam logic [15:0] ADDRESS_TIME_LOW = 16'h0007;
  localparam logic [15:0] ADDRESS_SPECTRUM = 16'h0008;
  localparam logic [15:0] ADDRESS_COEF_ADDRESS = 16'h0010;
  localparam logic [15:0] ADDRESS_COEF_DATA_HIGH = 16'h0011;
  localparam logic [15:0] ADDRESS_COEF_DATA_LOW = 16'h0012;
  localparam logic [15:0] ADDRESS_FOLD_STEP = 16'h0020;
  localparam logic [15:0] ADDRESS_FOLD_PHASE = 16'h0021;
  localparam logic [15:0] ADDRESS_TRACK_STEP = 16'h0022;
  localparam logic [15:0] ADDRESS_TRACK_RANGE = 16'h0023;
  localparam logic [15:0] ADDRESS_TRACK_THRESHOLD = 16'h0024;
  localparam logic [15:0] ADDRESS_TRACK_TRIM = 16'h0025;
  localparam logic [15:0] ADDRESS_TRACK_ERROR = 16'h0026;
  localparam logic [15:0] ADDRESS_FOLD_COUNT_LOW = 16'h0027;
  localparam logic [15:0] ADDRESS_FOLD_COUNT_HIGH = 16'h0028;
  localparam logic [15:0] ADDRESS_FOLD_ADDRESS = 16'h0029;
  localparam logic [15:0] ADDRESS_FOLD_DATA_RE = 16'h002A;
  localparam logic [15:0] ADDRESS_FOLD_DATA_IM = 16'h002B;
  localparam logic [15:0] ADDRESS_CAL_CONTROL = 16'h0030;
  localparam logic [15:0] ADDRESS_INTEGRATION = 16'h0031;
  localparam logic [15:0] ADDRESS_CAL_RANGE = 16'h0032;
  localparam logic [15:0] ADDRESS_CAL_PROBE = 16'h0033;
  localparam logic [15:0] ADDRESS_CAL_STATUS = 16'h0034;
  localparam logic [15:0] ADDRESS_CAL_SWAP = 16'h0035;
  localparam logic [15:0] ADDRESS_WT_DATA = 16'h0050;
  localparam logic [15:0] ADDRESS_WT_COMMAND = 16'h0051;
  localparam logic [15:0] ADDRESS_SWAP_SPECTRUM = 16'h0052;

  localparam logic [1:0] STATUS_OK = 2'b00;
  localparam logic [1:0] STATUS_REFUSED = 2'b10;

  localparam logic [2:0] CAL_IDLE = 3'd0;
  localparam logic [2:0] CAL_DONE = 3'd6;

  // Hold the clk domain in reset until the partitions' weight sweep ends
  logic [$clog2(INIT_CYCLES+1)-1:0] init_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_count <= '0;
      clk_ready <= 1'b0;
    end else if (!clk_ready) begin
      init_count <= init_count + 1'b1;
      clk_ready <= (init_count == ($clog2(INIT_CYCLES+1))'(INIT_CYCLES));
    end
  end

  // Take a request edge seen after reset
  logic request_sync;
  logic request_previous;
  logic request_edge;

  sync_2ff u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_previous <= 1'b1;
    end else begin
      request_previous <= request_sync;
    end
  end

  assign request_edge = request_sync && !request_previous && clk_ready;

  // Access sequence
  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_EXECUTE,
    ACCESS_MEMORY,
    ACCESS_DONE
  } access_t;

  access_t     access;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic [1:0]  memory_wait;
  logic        memory_coef;

  // Registers
  logic [3:0]  requant_register;
  logic [3:0]  overflow_sticky;
  logic [3:0]  saturated_sticky;
  logic [15:0] time_high_capture;
  logic [15:0] coef_high;
  logic [9:0]  fold_pointer;
  logic [31:0] fold_re_capture;
  logic [31:0] wt_data_register;
  logic                    wt_multiply_register;
  logic [3:0]              wt_mask;
  logic [CHANNEL_BITS-1:0] wt_command_channel;
  logic [31:0] swap_spectrum;

  logic        swap_pending;
  logic        calibration_free;

  assign calibration_free = (cal_state == CAL_IDLE) || (cal_state == CAL_DONE);

  // Read values and refusals
  logic [31:0] read_value;
  logic        known;
  logic        writable;
  logic        refused;

  always_comb begin
    read_value = '0;
    known = 1'b1;
    writable = 1'b1;
    refused = 1'b0;
    case (access_address)
      ADDRESS_ID: begin
        read_value = {16'h4A43, 8'h01, 8'(CHANNELS)};
        writable = 1'b0;
      end
      ADDRESS_CONTROL: read_value = {23'd0, track_enable, requant_register, 2'd0, coef_set, run};
      ADDRESS_STATUS: read_value = {21'd0, running, swap_pending, time_pending, saturated_sticky, overflow_sticky};
      ADDRESS_TIME_NEXT_HIGH: read_value = {16'd0, time_next[47:32]};
      ADDRESS_TIME_NEXT_LOW: read_value = time_next[31:0];
      ADDRESS_TIME_HIGH: begin
        read_value = {16'd0, time_high_capture};
        writable = 1'b0;
      end
      ADDRESS_TIME_LOW: begin
        read_value = timestamp[31:0];
        writable = 1'b0;
      end
      ADDRESS_SPECTRUM: begin
        read_value = spectrum_index;
        writable = 1'b0;
      end
      ADDRESS_COEF_ADDRESS: read_value = {24'd0, coef_address};
      ADDRESS_COEF_DATA_HIGH: read_value = {16'd0, coef_high};
      ADDRESS_COEF_DATA_LOW: refused = run;
      ADDRESS_FOLD_STEP: read_value = fold_step;
      ADDRESS_FOLD_PHASE: read_value = fold_offset;
      ADDRESS_TRACK_STEP: read_value = track_step;
      ADDRESS_TRACK_RANGE: read_value = track_range;
      ADDRESS_TRACK_THRESHOLD: read_value = track_threshold;
      ADDRESS_TRACK_TRIM: begin
        read_value = trim;
        writable = 1'b0;
      end
      ADDRESS_TRACK_ERROR: begin
        read_value = track_error;
        writable = 1'b0;
      end
      ADDRESS_FOLD_COUNT_LOW: begin
        read_value = {bin_count[1], bin_count[0]};
        writable = 1'b0;
      end
      ADDRESS_FOLD_COUNT_HIGH: begin
        read_value = {bin_count[3], bin_count[2]};
        writable = 1'b0;
      end
      ADDRESS_FOLD_ADDRESS: read_value = {22'd0, fold_pointer};
      ADDRESS_FOLD_DATA_RE: begin
        read_value = fold_re_capture;
        writable = 1'b0;
      end
      ADDRESS_FOLD_DATA_IM: begin
        writable = 1'b0;
        refused = !calibration_free;
      end
      ADDRESS_CAL_CONTROL: begin
        read_value = {19'd0, cal_align, 6'd0, cal_mode};
        refused = access_write && (access_data[1:0] != 2'b00) && calibration_free && swap_pending;
      end
      ADDRESS_INTEGRATION: read_value = {16'd0, integration};
      ADDRESS_CAL_RANGE: read_value = {10'd0, 6'(range_last), 10'd0, 6'(range_first)};
      ADDRESS_CAL_PROBE: read_value = {26'd0, 6'(probe)};
      ADDRESS_CAL_STATUS: begin
        read_value = {15'd0, range_error, completed, 5'd0, cal_state};
        writable = 1'b0;
      end
      ADDRESS_CAL_SWAP: begin
        read_value = last_swap;
        writable = 1'b0;
      end
      16'h0044, 16'h0048, 16'h004C: begin
        read_value = 32'(signed'(delay[access_address[3:2]]));
        writable = 1'b0;
      end
      16'h0045, 16'h0049, 16'h004D: begin
        read_value = {16'd0, offset[access_address[3:2]]};
        writable = 1'b0;
      end
      16'h0046, 16'h004A, 16'h004E: begin
        read_value = {16'd0, gain[access_address[3:2]]};
        writable = 1'b0;
      end
      16'h0047, 16'h004B, 16'h004F: begin
        read_value = weight[access_address[3:2]];
        writable = 1'b0;
      end
      ADDRESS_WT_DATA: read_value = wt_data_register;
      ADDRESS_WT_COMMAND: begin
        read_value = {19'd0, wt_multiply_register, wt_mask, 2'd0, 6'(wt_command_channel)};
        refused = access_write && (!calibration_free || swap_pending);
      end
      ADDRESS_SWAP_SPECTRUM: begin
        read_value = swap_spectrum;
        refused = access_write && (!calibration_free || swap_pending);
      end
      default: known = 1'b0;
    endcase
  end

  // Decode the access one cycle ahead of its execution
  // The refusal and the read value are registered, so the register enables
  // do not hang on the decode. The swap window is checked in the execute
  // cycle against the distance taken in the decode cycle, in two halves,
  // and one spectrum tighter when a spectrum boundary falls in the execute
  // cycle.
  logic        execute_write;
  logic        execute_read;
  logic        access_refused;
  logic        decoded_refused;
  logic        decoded_swap;
  logic [16:0] distance_low;
  logic [15:0] distance_high;
  logic [15:0] distance_high_less;
  logic [15:0] distance_upper;
  logic        swap_window;
  logic [31:0] decoded_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoded_refused <= 1'b0;
      decoded_swap <= 1'b0;
      distance_low <= '0;
      distance_high <= '0;
      distance_high_less <= '0;
      decoded_value <= '0;
    end else if (access == ACCESS_DECODE) begin
      decoded_refused <= !known || (access_write && !writable) || refused;
      decoded_swap <= access_write && (access_address == ADDRESS_SWAP_SPECTRUM);
      distance_low <= {1'b0, access_data[15:0]} - {1'b0, spectrum_index[15:0]};
      distance_high <= access_data[31:16] - spectrum_index[31:16];
      distance_high_less <= access_data[31:16] - spectrum_index[31:16] - 16'd1;
      decoded_value <= read_value;
    end
  end

  // Take the high half of the distance for the borrow of the low half
  assign distance_upper = distance_low[16] ? distance_high_less : distance_high;
  assign swap_window = !distance_upper[15]
                       && ((distance_upper != 16'd0) || (distance_low[15:0] >= (spectrum_boundary ? 16'd3 : 16'd2)));
  assign access_refused = decoded_refused || (decoded_swap && !swap_window);
  assign execute_write = (access == ACCESS_EXECUTE) && access_write && !access_refused;
  assign execute_read = (access == ACCESS_EXECUTE) && !access_write && !access_refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= ACCESS_IDLE;
      access_write <= 1'b0;
      access_address <= '0;
      access_data <= '0;
      acknowledge <= 1'b0;
      memory_wait <= '0;
      memory_coef <= 1'b0;
    end else begin
      case (access)
        ACCESS_IDLE: begin
          if (request_edge) begin
            access_write <= request_write;
            access_address <= request_address;
            access_data <= request_data;
            access <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          access <= ACCESS_EXECUTE;
        end
        ACCESS_EXECUTE: begin
          memory_wait <= '0;
          memory_coef <= (access_address == ADDRESS_COEF_DATA_LOW);
          if (execute_read && ((access_address == ADDRESS_COEF_DATA_LOW) || (access_address == ADDRESS_FOLD_DATA_IM))) begin
            access <= ACCESS_MEMORY;
          end else begin
            acknowledge <= 1'b1;
            access <= ACCESS_DONE;
          end
        end
        ACCESS_MEMORY: begin
          memory_wait <= memory_wait + 2'd1;
          if (memory_wait == 2'd2) begin
            acknowledge <= 1'b1;
            access <= ACCESS_DONE;
          end
        end
        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            access <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // Outcome of the access
  // No reset: the ring side takes these after the acknowledge edge, and a clk
  // reset alone must not change them under it.
  always_ff @(posedge clk) begin
    if (access == ACCESS_EXECUTE) begin
      acknowledge_status <= access_refused ? STATUS_REFUSED : STATUS_OK;
      acknowledge_data <= access_refused ? 32'd0 : decoded_value;
    end else if ((access == ACCESS_MEMORY) && (memory_wait == 2'd2)) begin
      acknowledge_data <= memory_coef ? coef_read_data[31:0] : fold_read_data[fold_pointer[9:8]][31:0];
    end
  end

  // Memory requests
  assign coef_enable = (execute_read || execute_write) && (access_address == ADDRESS_COEF_DATA_LOW);
  assign coef_write = access_write;
  assign coef_data = {coef_high, access_data};
  assign fold_enable = execute_read && (access_address == ADDRESS_FOLD_DATA_IM);
  assign fold_address = fold_pointer[7:0];

  logic memory_capture;

  assign memory_capture = (access == ACCESS_MEMORY) && (memory_wait == 2'd2);

  // Register writes and side effects
  logic       ring_weight;
  logic       ring_swap;
  logic [3:0] clear_overflow;
  logic [3:0] clear_saturated;

  assign clear_overflow = (execute_write && (access_address == ADDRESS_STATUS)) ? access_data[3:0] : 4'd0;
  assign clear_saturated = (execute_write && (access_address == ADDRESS_STATUS)) ? access_data[7:4] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      coef_set <= 1'b0;
      requant_register <= '0;
      track_enable <= 1'b0;
      time_next <= '0;
      time_arm <= 1'b0;
      time_high_capture <= '0;
      coef_address <= '0;
      coef_high <= '0;
      fold_step <= '0;
      fold_offset <= '0;
      track_step <= '0;
      track_range <= '0;
      track_threshold <= '0;
      fold_pointer <= '0;
      fold_re_capture <= '0;
      cal_mode <= '0;
      cal_align <= '0;
      integration <= 16'd1024;
      range_first <= CHANNEL_BITS'(1);
      range_last <= CHANNEL_BITS'(CHANNELS - 1);
      probe <= '0;
      cal_start <= 1'b0;
      wt_data_register <= 32'h4000_0000;
      wt_multiply_register <= 1'b0;
      wt_mask <= '0;
      wt_command_channel <= '0;
      swap_spectrum <= '0;
      ring_weight <= 1'b0;
      ring_swap <= 1'b0;
      overflow_sticky <= '0;
      saturated_sticky <= '0;
    end else begin
      time_arm <= 1'b0;
      cal_start <= 1'b0;
      ring_weight <= 1'b0;
      ring_swap <= 1'b0;
      overflow_sticky <= (overflow_sticky & ~clear_overflow) | overflow;
      saturated_sticky <= (saturated_sticky & ~clear_saturated) | fold_saturated;

      if (execute_write) begin
        case (access_address)
          ADDRESS_CONTROL: begin
            run <= access_data[0];
            coef_set <= access_data[1];
            requant_register <= access_data[7:4];
            track_enable <= access_data[8];
          end
          ADDRESS_TIME_NEXT_HIGH: time_next[47:32] <= access_data[15:0];
          ADDRESS_TIME_NEXT_LOW: begin
            time_next[31:0] <= access_data;
            time_arm <= 1'b1;
          end
          ADDRESS_COEF_ADDRESS: coef_address <= access_data[7:0];
          ADDRESS_COEF_DATA_HIGH: coef_high <= access_data[15:0];
          ADDRESS_COEF_DATA_LOW: coef_address <= coef_address + 8'd1;
          ADDRESS_FOLD_STEP: fold_step <= access_data;
          ADDRESS_FOLD_PHASE: fold_offset <= access_data;
          ADDRESS_TRACK_STEP: track_step <= access_data;
          ADDRESS_TRACK_RANGE: track_range <= access_data;
          ADDRESS_TRACK_THRESHOLD: track_threshold <= access_data;
          ADDRESS_FOLD_ADDRESS: fold_pointer <= access_data[9:0];
          ADDRESS_CAL_CONTROL: begin
            cal_mode <= access_data[1:0];
            cal_align <= access_data[12:8];
            cal_start <= (access_data[1:0] != 2'b00) && calibration_free;
          end
          ADDRESS_INTEGRATION: integration <= access_data[15:0];
          ADDRESS_CAL_RANGE: begin
            range_first <= access_data[CHANNEL_BITS-1:0];
            range_last <= access_data[16+CHANNEL_BITS-1:16];
          end
          ADDRESS_CAL_PROBE: probe <= access_data[CHANNEL_BITS-1:0];
          ADDRESS_WT_DATA: wt_data_register <= access_data;
          ADDRESS_WT_COMMAND: begin
            wt_multiply_register <= access_data[12];
            wt_mask <= access_data[11:8];
            wt_command_channel <= access_data[CHANNEL_BITS-1:0];
            ring_weight <= 1'b1;
          end
          ADDRESS_SWAP_SPECTRUM: begin
            swap_spectrum <= access_data;
            ring_swap <= 1'b1;
          end
          default: begin
          end
        endcase
      end

      // Capture the upper bits with the value decoded for TIME_LOW
      if ((access == ACCESS_DECODE) && !access_write && (access_address == ADDRESS_TIME_LOW)) begin
        time_high_capture <= timestamp[47:32];
      end

      // Step the memory pointers after each word access
      if (memory_capture && memory_coef) begin
        coef_high <= coef_read_data[47:32];
        coef_address <= coef_address + 8'd1;
      end
      if (memory_capture && !memory_coef) begin
        fold_re_capture <= fold_read_data[fold_pointer[9:8]][63:32];
        fold_pointer[7:0] <= fold_pointer[7:0] + 8'd1;
      end
    end
  end

  // Arm and issue bank swaps
  // The swap is issued in the first half of the spectrum before the first
  // spectrum at or after the target, not only at its boundary, so a swap
  // armed a few cycles after that boundary still reaches the partitions more
  // than SWAP_LEAD cycles ahead. The target counts as reached at a signed
  // distance of zero or more, so a timestamp load that moves the count past
  // it still issues the swap. Pending ends at the next spectrum boundary.
  logic [31:0] pending_target;
  logic [31:0] target_distance;
  logic        swap_armed;
  logic        swap_sent;
  logic        first_half;

  assign first_half = !spectrum_position[BRANCH_BITS-1];
  assign target_distance = spectrum_next - pending_target;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_pending <= 1'b0;
      swap_issued <= 1'b0;
      swap_armed <= 1'b0;
      swap_sent <= 1'b0;
      pending_target <= '0;
    end else begin
      swap_issued <= 1'b0;
      swap_armed <= swap_pending;
      if (ring_swap || swap_request) begin
        swap_pending <= 1'b1;
        swap_armed <= 1'b0;
        swap_sent <= 1'b0;
        pending_target <= ring_swap ? swap_spectrum : swap_target;
      end else if (swap_armed && !swap_sent && first_half && !target_distance[31]) begin
        swap_issued <= 1'b1;
        swap_sent <= 1'b1;
      end else if (swap_pending && swap_sent && spectrum_boundary) begin
        swap_pending <= 1'b0;
      end
    end
  end

  // Deliver weights, swaps and the shift to the partitions
  logic [3:0]              weight_stage_valid;
  logic                    weight_stage_multiply;
  logic [CHANNEL_BITS-1:0] weight_stage_channel;
  logic [31:0]             weight_stage_data;
  logic                    swap_stage;
  logic [3:0]              requant_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_stage_valid <= '0;
      wt_valid <= '0;
      swap_stage <= 1'b0;
      bank_swap <= 1'b0;
      requant_stage <= '0;
      requant_shift <= '0;
    end else begin
      weight_stage_valid <= ring_weight ? wt_mask : solver_weight_valid;
      wt_valid <= weight_stage_valid;
      swap_stage <= swap_issued;
      bank_swap <= swap_stage;
      requant_stage <= requant_register;
      requant_shift <= requant_stage;
    end
  end

  always_ff @(posedge clk) begin
    weight_stage_multiply <= ring_weight ? wt_multiply_register : 1'b1;
    weight_stage_channel <= ring_weight ? wt_command_channel : solver_weight_channel;
    weight_stage_data <= ring_weight ? wt_data_register : solver_weight_data;
    wt_multiply <= weight_stage_multiply;
    wt_channel <= weight_stage_channel;
    wt_data <= weight_stage_data;
  end

endmodule
