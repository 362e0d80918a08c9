module rxeq_lane_registers (
  input  logic        clk,
  input  logic        rst,

  input  logic        request_valid,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [15:0] request_data,
  output logic        request_ready,
  output logic        response_valid,
  output logic [1:0]  response_kind,
  output logic [7:0]  response_address,
  output logic [15:0] response_data,
  input  logic        response_ready,

  output logic        adapt_enable,
  output logic        adapt_freeze,
  output logic        tr_enable,
  output logic [15:0] startup_len,
  output logic [7:0]  step_ffe,
  output logic [7:0]  step_dfe,
  output logic [7:0]  step_level,
  output logic [7:0]  step_dc,
  output logic [9:0]  rca_target,
  output logic [4:0]  preset_a_c_pre,
  output logic [4:0]  preset_a_c_post,
  output logic [6:0]  preset_a_h1,
  output logic [7:0]  preset_a_level,
  output logic [6:0]  preset_a_dc,
  output logic [6:0]  preset_a_phase,
  output logic [4:0]  preset_b_c_pre,
  output logic [4:0]  preset_b_c_post,
  output logic [6:0]  preset_b_h1,
  output logic [7:0]  preset_b_level,
  output logic [6:0]  preset_b_dc,
  output logic [6:0]  preset_b_phase,
  output logic [5:0]  tr_kp,
  output logic [3:0]  tr_ki,
  output logic [6:0]  tr_post_target,
  output logic [5:0]  margin_phase_first,
  output logic [5:0]  margin_phase_last,
  output logic [4:0]  margin_offset_first,
  output logic [4:0]  margin_offset_last,
  output logic [7:0]  margin_settle,
  output logic [15:0] margin_dwell,
  output logic [7:0]  margin_step,

  input  logic        load_mode,
  output logic [4:0]  preset_c_pre,
  output logic [6:0]  preset_h1,
  output logic [7:0]  preset_level,
  output logic [6:0]  preset_dc,
  output logic [6:0]  preset_phase,

  output logic        restart,
  output logic        margin_start,
  output logic        margin_abort,
  output logic        write_c_pre,
  output logic        write_h1,
  output logic        write_level,
  output logic        write_dc,
  output logic        write_phase,
  output logic [15:0] write_data,

  input  logic [1:0]  adaptation_state,
  input  logic        mode,
  input  logic        switching,
  input  logic        scan_running,
  input  logic        scan_done,
  input  logic        scan_aborted,
  input  logic        dec_valid,
  input  logic [4:0]  c_pre,
  input  logic [6:0]  h1,
  input  logic [7:0]  level,
  input  logic [6:0]  dc,
  input  logic [6:0]  afe_interp_code,
  input  logic [13:0] integrator,
  input  logic [5:0]  afe_margin_phase,
  input  logic [4:0]  afe_margin_offset,
  input  logic [15:0] last_errors
);

  localparam logic [4:0] PRESET_C_PRE_RESET = 5'd0;
  localparam logic [4:0] PRESET_C_POST_RESET = 5'd0;
  localparam logic [6:0] PRESET_H1_RESET = 7'd0;
  localparam logic [7:0] PRESET_LEVEL_RESET = 8'd32;
  localparam logic [6:0] PRESET_DC_RESET = 7'd0;
  localparam logic [6:0] PRESET_PHASE_RESET = 7'd0;

  localparam logic [3:0] TAP_COUNT = 4'd2;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_STARTUP_LEN = 8'h03;
  localparam logic [7:0] ADDRESS_STEP_FFE = 8'h04;
  localparam logic [7:0] ADDRESS_STEP_DFE = 8'h05;
  localparam logic [7:0] ADDRESS_STEP_LEVEL = 8'h06;
  localparam logic [7:0] ADDRESS_STEP_DC = 8'h07;
  localparam logic [7:0] ADDRESS_RCA_TARGET = 8'h08;
  localparam logic [7:0] ADDRESS_PRESET_A_C_PRE = 8'h10;
  localparam logic [7:0] ADDRESS_PRESET_A_C_POST = 8'h11;
  localparam logic [7:0] ADDRESS_PRESET_A_H1 = 8'h12;
  localparam logic [7:0] ADDRESS_PRESET_A_LEVEL = 8'h13;
  localparam logic [7:0] ADDRESS_PRESET_A_DC = 8'h14;
  localparam logic [7:0] ADDRESS_PRESET_A_PHASE = 8'h15;
  localparam logic [7:0] ADDRESS_PRESET_B_C_PRE = 8'h18;
  localparam logic [7:0] ADDRESS_PRESET_B_C_POST = 8'h19;
  localparam logic [7:0] ADDRESS_PRESET_B_H1 = 8'h1A;
  localparam logic [7:0] ADDRESS_PRESET_B_LEVEL = 8'h1B;
  localparam logic [7:0] ADDRESS_PRESET_B_DC = 8'h1C;
  localparam logic [7:0] ADDRESS_PRESET_B_PHASE = 8'h1D;
  localparam logic [7:0] ADDRESS_C_PRE = 8'h20;
  localparam logic [7:0] ADDRESS_C_POST = 8'h21;
  localparam logic [7:0] ADDRESS_H1 = 8'h22;
  localparam logic [7:0] ADDRESS_LEVEL = 8'h23;
  localparam logic [7:0] ADDRESS_DC = 8'h24;
  localparam logic [7:0] ADDRESS_THRESHOLD_HIGH = 8'h25;
  localparam logic [7:0] ADDRESS_TR_KP = 8'h30;
  localparam logic [7:0] ADDRESS_TR_KI = 8'h31;
  localparam logic [7:0] ADDRESS_TR_POST_TARGET = 8'h32;
  localparam logic [7:0] ADDRESS_TR_PHASE = 8'h33;
  localparam logic [7:0] ADDRESS_TR_INTEGRATOR = 8'h34;
  localparam logic [7:0] ADDRESS_MARGIN_CONTROL = 8'h40;
  localparam logic [7:0] ADDRESS_MARGIN_PHASE_RANGE = 8'h41;
  localparam logic [7:0] ADDRESS_MARGIN_OFFSET_RANGE = 8'h42;
  localparam logic [7:0] ADDRESS_MARGIN_SETTLE = 8'h43;
  localparam logic [7:0] ADDRESS_MARGIN_DWELL = 8'h44;
  localparam logic [7:0] ADDRESS_MARGIN_STEP = 8'h45;
  localparam logic [7:0] ADDRESS_MARGIN_POINT = 8'h46;
  localparam logic [7:0] ADDRESS_MARGIN_LAST_ERRORS = 8'h47;

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_ERROR = 2'd2;

  // request handling: take, execute, respond
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_EXECUTE,
    ACCESS_RESPOND
  } access_state_t;

  access_state_t access_state;
  logic          access_write;
  logic [7:0]    access_address;
  logic [15:0]   access_data;
  logic          execute;
  logic          execute_write;

  assign request_ready = access_state == ACCESS_IDLE;
  assign execute = access_state == ACCESS_EXECUTE;
  assign execute_write = execute && access_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_state <= ACCESS_IDLE;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (request_valid) begin
            access_state <= ACCESS_EXECUTE;
          end
        end
        ACCESS_EXECUTE: begin
          access_state <= ACCESS_RESPOND;
        end
        ACCESS_RESPOND: begin
          if (response_ready) begin
            access_state <= ACCESS_IDLE;
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access_write <= 1'b0;
      access_address <= '0;
      access_data <= '0;
    end else if (request_valid && request_ready) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
    end
  end

  assign response_valid = access_state == ACCESS_RESPOND;

  // address decode
  logic mapped;

  always_comb begin
    case (access_address)
      ADDRESS_ID, ADDRESS_CONTROL, ADDRESS_STATUS, ADDRESS_STARTUP_LEN, ADDRESS_STEP_FFE, ADDRESS_STEP_DFE,
      ADDRESS_STEP_LEVEL, ADDRESS_STEP_DC, ADDRESS_RCA_TARGET,
      ADDRESS_PRESET_A_C_PRE, ADDRESS_PRESET_A_C_POST, ADDRESS_PRESET_A_H1, ADDRESS_PRESET_A_LEVEL,
      ADDRESS_PRESET_A_DC, ADDRESS_PRESET_A_PHASE,
      ADDRESS_PRESET_B_C_PRE, ADDRESS_PRESET_B_C_POST, ADDRESS_PRESET_B_H1, ADDRESS_PRESET_B_LEVEL,
      ADDRESS_PRESET_B_DC, ADDRESS_PRESET_B_PHASE,
      ADDRESS_C_PRE, ADDRESS_C_POST, ADDRESS_H1, ADDRESS_LEVEL, ADDRESS_DC, ADDRESS_THRESHOLD_HIGH,
      ADDRESS_TR_KP, ADDRESS_TR_KI, ADDRESS_TR_POST_TARGET, ADDRESS_TR_PHASE, ADDRESS_TR_INTEGRATOR,
      ADDRESS_MARGIN_CONTROL, ADDRESS_MARGIN_PHASE_RANGE, ADDRESS_MARGIN_OFFSET_RANGE, ADDRESS_MARGIN_SETTLE,
      ADDRESS_MARGIN_DWELL, ADDRESS_MARGIN_STEP, ADDRESS_MARGIN_POINT, ADDRESS_MARGIN_LAST_ERRORS: begin
        mapped = 1'b1;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // read data
  logic [15:0] read_data;
  logic [9:0]  threshold_high;

  assign threshold_high = {1'b0, level, 1'b0};

  always_comb begin
    case (access_address)
      ADDRESS_ID: read_data = {4'd0, TAP_COUNT, 8'h01};
      ADDRESS_CONTROL: read_data = {13'd0, tr_enable, adapt_freeze, adapt_enable};
      ADDRESS_STATUS: read_data = {8'd0, dec_valid, scan_aborted, scan_done, scan_running, switching, mode,
                                   adaptation_state};
      ADDRESS_STARTUP_LEN: read_data = startup_len;
      ADDRESS_STEP_FFE: read_data = {8'd0, step_ffe};
      ADDRESS_STEP_DFE: read_data = {8'd0, step_dfe};
      ADDRESS_STEP_LEVEL: read_data = {8'd0, step_level};
      ADDRESS_STEP_DC: read_data = {8'd0, step_dc};
      ADDRESS_RCA_TARGET: read_data = {6'd0, rca_target};
      ADDRESS_PRESET_A_C_PRE: read_data = {11'd0, preset_a_c_pre};
      ADDRESS_PRESET_A_C_POST: read_data = {11'd0, preset_a_c_post};
      ADDRESS_PRESET_A_H1: read_data = {9'd0, preset_a_h1};
      ADDRESS_PRESET_A_LEVEL: read_data = {8'd0, preset_a_level};
      ADDRESS_PRESET_A_DC: read_data = {9'd0, preset_a_dc};
      ADDRESS_PRESET_A_PHASE: read_data = {9'd0, preset_a_phase};
      ADDRESS_PRESET_B_C_PRE: read_data = {11'd0, preset_b_c_pre};
      ADDRESS_PRESET_B_C_POST: read_data = {11'd0, preset_b_c_post};
      ADDRESS_PRESET_B_H1: read_data = {9'd0, preset_b_h1};
      ADDRESS_PRESET_B_LEVEL: read_data = {8'd0, preset_b_level};
      ADDRESS_PRESET_B_DC: read_data = {9'd0, preset_b_dc};
      ADDRESS_PRESET_B_PHASE: read_data = {9'd0, preset_b_phase};
      ADDRESS_C_PRE: read_data = {11'd0, c_pre};
      ADDRESS_C_POST: read_data = 16'd0;
      ADDRESS_H1: read_data = {9'd0, h1};
      ADDRESS_LEVEL: read_data = {8'd0, level};
      ADDRESS_DC: read_data = {9'd0, dc};
      ADDRESS_THRESHOLD_HIGH: read_data = {6'd0, threshold_high};
      ADDRESS_TR_KP: read_data = {10'd0, tr_kp};
      ADDRESS_TR_KI: read_data = {12'd0, tr_ki};
      ADDRESS_TR_POST_TARGET: read_data = {9'd0, tr_post_target};
      ADDRESS_TR_PHASE: read_data = {9'd0, afe_interp_code};
      ADDRESS_TR_INTEGRATOR: read_data = {2'd0, integrator};
      ADDRESS_MARGIN_PHASE_RANGE: read_data = {2'd0, margin_phase_last, 2'd0, margin_phase_first};
      ADDRESS_MARGIN_OFFSET_RANGE: read_data = {3'd0, margin_offset_last, 3'd0, margin_offset_first};
      ADDRESS_MARGIN_SETTLE: read_data = {8'd0, margin_settle};
      ADDRESS_MARGIN_DWELL: read_data = margin_dwell;
      ADDRESS_MARGIN_STEP: read_data = {8'd0, margin_step};
      ADDRESS_MARGIN_POINT: read_data = {3'd0, afe_margin_offset, 2'd0, afe_margin_phase};
      ADDRESS_MARGIN_LAST_ERRORS: read_data = last_errors;
      default: read_data = 16'd0;
    endcase
  end

  // response, registered at the execute edge
  always_ff @(posedge clk) begin
    if (execute) begin
      response_address <= access_address;
      if (!mapped) begin
        response_kind <= KIND_ERROR;
        response_data <= 16'd0;
      end else if (access_write) begin
        response_kind <= KIND_WRITE;
        response_data <= 16'd0;
      end else begin
        response_kind <= KIND_READ;
        response_data <= read_data;
      end
    end
  end

  // stored fields
  always_ff @(posedge clk) begin
    if (rst) begin
      adapt_enable <= 1'b1;
      adapt_freeze <= 1'b0;
      tr_enable <= 1'b1;
      startup_len <= 16'd256;
      step_ffe <= 8'd16;
      step_dfe <= 8'd16;
      step_level <= 8'd16;
      step_dc <= 8'd16;
      rca_target <= 10'd80;
      preset_a_c_pre <= PRESET_C_PRE_RESET;
      preset_a_c_post <= PRESET_C_POST_RESET;
      preset_a_h1 <= PRESET_H1_RESET;
      preset_a_level <= PRESET_LEVEL_RESET;
      preset_a_dc <= PRESET_DC_RESET;
      preset_a_phase <= PRESET_PHASE_RESET;
      preset_b_c_pre <= PRESET_C_PRE_RESET;
      preset_b_c_post <= PRESET_C_POST_RESET;
      preset_b_h1 <= PRESET_H1_RESET;
      preset_b_level <= PRESET_LEVEL_RESET;
      preset_b_dc <= PRESET_DC_RESET;
      preset_b_phase <= PRESET_PHASE_RESET;
      tr_kp <= 6'd8;
      tr_ki <= 4'd1;
      tr_post_target <= 7'd8;
      margin_phase_first <= 6'd0;
      margin_phase_last <= 6'd63;
      margin_offset_first <= 5'd0;
      margin_offset_last <= 5'd31;
      margin_settle <= 8'd12;
      margin_dwell <= 16'd1024;
      margin_step <= 8'd8;
    end else if (execute_write) begin
      case (access_address)
        ADDRESS_CONTROL: begin
          adapt_enable <= access_data[0];
          adapt_freeze <= access_data[1];
          tr_enable <= access_data[2];
        end
        ADDRESS_STARTUP_LEN: startup_len <= access_data;
        ADDRESS_STEP_FFE: step_ffe <= access_data[7:0];
        ADDRESS_STEP_DFE: step_dfe <= access_data[7:0];
        ADDRESS_STEP_LEVEL: step_level <= access_data[7:0];
        ADDRESS_STEP_DC: step_dc <= access_data[7:0];
        ADDRESS_RCA_TARGET: rca_target <= access_data[9:0];
        ADDRESS_PRESET_A_C_PRE: preset_a_c_pre <= access_data[4:0];
        ADDRESS_PRESET_A_C_POST: preset_a_c_post <= access_data[4:0];
        ADDRESS_PRESET_A_H1: preset_a_h1 <= access_data[6:0];
        ADDRESS_PRESET_A_LEVEL: preset_a_level <= access_data[7:0];
        ADDRESS_PRESET_A_DC: preset_a_dc <= access_data[6:0];
        ADDRESS_PRESET_A_PHASE: preset_a_phase <= access_data[6:0];
        ADDRESS_PRESET_B_C_PRE: preset_b_c_pre <= access_data[4:0];
        ADDRESS_PRESET_B_C_POST: preset_b_c_post <= access_data[4:0];
        ADDRESS_PRESET_B_H1: preset_b_h1 <= access_data[6:0];
        ADDRESS_PRESET_B_LEVEL: preset_b_level <= access_data[7:0];
        ADDRESS_PRESET_B_DC: preset_b_dc <= access_data[6:0];
        ADDRESS_PRESET_B_PHASE: preset_b_phase <= access_data[6:0];
        ADDRESS_TR_KP: tr_kp <= access_data[5:0];
        ADDRESS_TR_KI: tr_ki <= access_data[3:0];
        ADDRESS_TR_POST_TARGET: tr_post_target <= access_data[6:0];
        ADDRESS_MARGIN_PHASE_RANGE: begin
          margin_phase_first <= access_data[5:0];
          margin_phase_last <= access_data[13:8];
        end
        ADDRESS_MARGIN_OFFSET_RANGE: begin
          margin_offset_first <= access_data[4:0];
          margin_offset_last <= access_data[12:8];
        end
        ADDRESS_MARGIN_SETTLE: margin_settle <= access_data[7:0];
        ADDRESS_MARGIN_DWELL: margin_dwell <= access_data;
        ADDRESS_MARGIN_STEP: margin_step <= access_data[7:0];
        default: begin
        end
      endcase
    end
  end

  // strobes act at the same edge as a field write
  assign restart = execute_write && access_address == ADDRESS_CONTROL && access_data[3];
  assign margin_start = execute_write && access_address == ADDRESS_MARGIN_CONTROL && access_data[0];
  assign margin_abort = execute_write && access_address == ADDRESS_MARGIN_CONTROL && access_data[1];
  assign write_c_pre = execute_write && access_address == ADDRESS_C_PRE;
  assign write_h1 = execute_write && access_address == ADDRESS_H1;
  assign write_level = execute_write && access_address == ADDRESS_LEVEL;
  assign write_dc = execute_write && access_address == ADDRESS_DC;
  assign write_phase = execute_write && access_address == ADDRESS_TR_PHASE;
  assign write_data = access_data;

  // presets of the mode that the sequencer loads. a reset edge loads the presets' reset values, because the
  // preset registers still hold the written ones at that edge.
  assign preset_c_pre = rst ? PRESET_C_PRE_RESET : load_mode ? preset_b_c_pre : preset_a_c_pre;
  assign preset_h1 = rst ? PRESET_H1_RESET : load_mode ? preset_b_h1 : preset_a_h1;
  assign preset_level = rst ? PRESET_LEVEL_RESET : load_mode ? preset_b_level : preset_a_level;
  assign preset_dc = rst ? PRESET_DC_RESET : load_mode ? preset_b_dc : preset_a_dc;
  assign preset_phase = rst ? PRESET_PHASE_RESET : load_mode ? preset_b_phase : preset_a_phase;

endmodule
