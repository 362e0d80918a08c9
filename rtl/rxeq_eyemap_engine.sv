module rxeq_eyemap_engine #(
  parameter int MAP_INDEX = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        report_valid,
  input  logic [5:0]  report_phase,
  input  logic [4:0]  report_offset,
  input  logic [15:0] report_errors,
  output logic        report_ready,

  input  logic        request_valid,
  input  logic        request_clear,
  input  logic [7:0]  request_address,
  output logic        request_ready,

  output logic        response_valid,
  output logic [31:0] response_data,
  output logic        response_last,
  input  logic        response_ready,

  output logic        initialized
);

  localparam logic [3:0] OPCODE_READ = 4'd3;
  localparam logic [3:0] OPCODE_CLEAR = 4'd4;
  localparam logic [2:0] MAP_NUMBER = 3'(MAP_INDEX);

  typedef enum logic [1:0] {
    IDLE,
    CAPTURE,
    WRITE,
    CLEAR
  } state_t;

  state_t       state;
  logic [7:0]   counter;
  logic         answer_clear;
  logic         capture_for_report;

  logic         held_report_valid;
  logic [7:0]   held_report_address;
  logic [2:0]   held_report_field;
  logic [15:0]  held_report_errors;
  logic         held_request_valid;
  logic         held_request_clear;
  logic [7:0]   held_request_address;
  logic         request_older;

  logic [7:0]   work_address;
  logic [127:0] work_word;

  logic         output_valid;
  logic [2:0]   output_index;
  logic         output_clear;
  logic [7:0]   output_address;
  logic [127:0] output_word;

  logic         issue_report;
  logic         issue_request;
  logic         release_report;
  logic         capture_report;
  logic         capture_request;
  logic         report_held_next;
  logic         request_held_next;
  logic         clear_done;
  logic         output_taken;

  logic [15:0]  old_count;
  logic [16:0]  sum;
  logic [15:0]  new_count;
  logic [127:0] merged_word;

  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [127:0] sram_write_data;
  logic [127:0] sram_read_data;

  // arrival order, a report first when both arrive together
  assign issue_report = (state == IDLE) && held_report_valid && !(held_request_valid && request_older);
  assign issue_request = (state == IDLE) && held_request_valid && (!held_report_valid || request_older) && !output_valid;

  assign capture_report = report_valid && report_ready;
  assign capture_request = request_valid && request_ready;
  assign release_report = (state == CAPTURE) && capture_for_report;
  assign report_held_next = (held_report_valid && !release_report) || capture_report;
  assign request_held_next = (held_request_valid && !issue_request) || capture_request;

  // input holding registers
  always_ff @(posedge clk) begin
    if (rst) begin
      held_report_valid <= 1'b0;
      held_request_valid <= 1'b0;
      request_older <= 1'b0;
      report_ready <= 1'b0;
      request_ready <= 1'b0;
    end else begin
      held_report_valid <= report_held_next;
      held_request_valid <= request_held_next;
      if (capture_request)
        request_older <= !report_held_next;
      else if (capture_report)
        request_older <= request_held_next;
      report_ready <= (initialized || clear_done) && !report_held_next;
      request_ready <= (initialized || clear_done) && !request_held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_report) begin
      held_report_address <= {report_phase, report_offset[4:3]};
      held_report_field <= report_offset[2:0];
      held_report_errors <= report_errors;
    end
    if (capture_request) begin
      held_request_clear <= request_clear;
      held_request_address <= request_address;
    end
  end

  // sequencer
  assign clear_done = (state == CLEAR) && (counter == 8'd255);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= CLEAR;
      counter <= 8'd0;
      answer_clear <= 1'b0;
      initialized <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (issue_report) begin
            state <= CAPTURE;
          end else if (issue_request && held_request_clear) begin
            state <= CLEAR;
            answer_clear <= 1'b1;
          end else if (issue_request) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          if (capture_for_report)
            state <= WRITE;
          else
            state <= IDLE;
        end
        WRITE: begin
          state <= IDLE;
        end
        CLEAR: begin
          counter <= counter + 8'd1;
          if (clear_done) begin
            state <= IDLE;
            answer_clear <= 1'b0;
            initialized <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (issue_report)
      capture_for_report <= 1'b1;
    else if (issue_request)
      capture_for_report <= 1'b0;
  end

  // saturating add into one field of the word just read
  always_comb begin
    old_count = 16'h0000;
    for (int f = 0; f < 8; f++) begin
      if (held_report_field == 3'(f))
        old_count = sram_read_data[16 * f +: 16];
    end
  end

  assign sum = {1'b0, old_count} + {1'b0, held_report_errors};
  assign new_count = sum[16] ? 16'hFFFF : sum[15:0];

  always_comb begin
    for (int f = 0; f < 8; f++) begin
      if (held_report_field == 3'(f))
        merged_word[16 * f +: 16] = new_count;
      else
        merged_word[16 * f +: 16] = sram_read_data[16 * f +: 16];
    end
  end

  // read data is valid only in the cycle after a read
  always_ff @(posedge clk) begin
    if (release_report) begin
      work_word <= merged_word;
      work_address <= held_report_address;
    end
    if (state == CAPTURE && !capture_for_report)
      output_word <= sram_read_data;
  end

  // sram port
  always_comb begin
    sram_enable = 1'b0;
    sram_write = 1'b0;
    sram_address = counter;
    sram_write_data = '0;
    case (state)
      IDLE: begin
        sram_enable = issue_report || (issue_request && !held_request_clear);
        sram_address = issue_report ? held_report_address : held_request_address;
      end
      WRITE: begin
        sram_enable = 1'b1;
        sram_write = 1'b1;
        sram_address = work_address;
        sram_write_data = work_word;
      end
      CLEAR: begin
        sram_enable = 1'b1;
        sram_write = 1'b1;
      end
      default: begin
        sram_enable = 1'b0;
      end
    endcase
  end

  rxeq_sram_256x128 u_sram (
    .clk          (clk),
    .chip_enable  (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (sram_write_data),
    .read_data    (sram_read_data)
  );

  // response words
  assign output_taken = output_valid && response_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
      output_index <= 3'd0;
    end else if (state == CAPTURE && !capture_for_report) begin
      output_valid <= 1'b1;
      output_index <= 3'd0;
    end else if (clear_done && answer_clear) begin
      output_valid <= 1'b1;
      output_index <= 3'd0;
    end else if (output_taken && response_last) begin
      output_valid <= 1'b0;
    end else if (output_taken) begin
      output_index <= output_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_request) begin
      output_clear <= held_request_clear;
      output_address <= held_request_address;
    end
  end

  assign response_valid = output_valid;
  assign response_last = output_clear || (output_index == 3'd4);

  always_comb begin
    case (output_index)
      3'd1:
        response_data = output_word[31:0];
      3'd2:
        response_data = output_word[63:32];
      3'd3:
        response_data = output_word[95:64];
      3'd4:
        response_data = output_word[127:96];
      default:
        response_data = {output_clear ? OPCODE_CLEAR : OPCODE_READ, 1'b0, MAP_NUMBER, output_address, 16'h0000};
    endcase
  end

endmodule
