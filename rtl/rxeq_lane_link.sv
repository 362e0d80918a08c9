module rxeq_lane_link #(
  parameter int LANE_INDEX = 0
) (
  input  logic        clk,
  input  logic        port_rst,
  input  logic        rst,

  input  logic        request_valid,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [15:0] request_data,
  output logic        request_ready,

  output logic [15:0] cfg_in_data,
  output logic        cfg_in_valid,
  input  logic        cfg_in_ready,
  input  logic [15:0] cfg_out_data,
  input  logic        cfg_out_valid,
  output logic        cfg_out_ready,

  output logic        response_valid,
  output logic [31:0] response_data,
  input  logic        response_ready,

  output logic        report_valid,
  output logic [5:0]  report_phase,
  output logic [4:0]  report_offset,
  output logic [15:0] report_errors,
  input  logic        report_ready
);

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_ERROR = 2'd2;
  localparam logic [1:0] KIND_REPORT = 2'd3;
  localparam logic [2:0] LANE_NUMBER = 3'(LANE_INDEX);

  logic        second_pending;
  logic [15:0] second_flit;
  logic        send_request;
  logic        flit_sent;

  logic        outstanding_write [4];
  logic [1:0]  outstanding_write_pointer;
  logic [1:0]  outstanding_read_pointer;
  logic [2:0]  outstanding_count;
  logic        head_write;

  logic [1:0]  flit_count;
  logic [15:0] header;
  logic [1:0]  kind;
  logic        flit_received;
  logic        header_received;
  logic        response_complete;
  logic        report_second;
  logic        report_complete;
  logic [1:0]  flit_count_next;
  logic [1:0]  kind_next;
  logic        response_valid_next;
  logic        report_valid_next;
  logic        receive_ready_next;

  // request flits
  assign request_ready = !cfg_in_valid && (outstanding_count != 3'd4);
  assign send_request = request_valid && request_ready;
  assign flit_sent = cfg_in_valid && cfg_in_ready;

  always_ff @(posedge clk) begin
    if (port_rst || rst) begin
      cfg_in_valid <= 1'b0;
      cfg_in_data <= 16'h0000;
      second_pending <= 1'b0;
    end else if (send_request) begin
      cfg_in_valid <= 1'b1;
      cfg_in_data <= {request_write, 7'b0000000, request_address};
      second_pending <= 1'b1;
    end else if (flit_sent && second_pending) begin
      cfg_in_data <= second_flit;
      second_pending <= 1'b0;
    end else if (flit_sent) begin
      cfg_in_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_request)
      second_flit <= request_write ? request_data : 16'h0000;
  end

  // an error response does not say whether it answers a write or a read, so the link keeps
  // that bit for every request awaiting its response
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding_write_pointer <= 2'd0;
      outstanding_read_pointer <= 2'd0;
      outstanding_count <= 3'd0;
    end else begin
      if (send_request)
        outstanding_write_pointer <= outstanding_write_pointer + 2'd1;
      if (response_complete)
        outstanding_read_pointer <= outstanding_read_pointer + 2'd1;
      if (send_request && !response_complete)
        outstanding_count <= outstanding_count + 3'd1;
      else if (response_complete && !send_request)
        outstanding_count <= outstanding_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (send_request)
      outstanding_write[outstanding_write_pointer] <= request_write;
  end

  assign head_write = outstanding_write[outstanding_read_pointer];

  // response and report flits
  assign flit_received = cfg_out_valid && cfg_out_ready;
  assign header_received = flit_received && (flit_count == 2'd0);
  assign response_complete = flit_received && (flit_count == 2'd1) && (kind != KIND_REPORT);
  assign report_second = flit_received && (flit_count == 2'd1) && (kind == KIND_REPORT);
  assign report_complete = flit_received && (flit_count == 2'd2);

  always_comb begin
    flit_count_next = flit_count;
    if (header_received)
      flit_count_next = 2'd1;
    else if (response_complete || report_complete)
      flit_count_next = 2'd0;
    else if (report_second)
      flit_count_next = 2'd2;
  end

  assign kind = header[15:14];
  assign kind_next = header_received ? cfg_out_data[15:14] : kind;
  assign response_valid_next = (response_valid && !response_ready) || response_complete;
  assign report_valid_next = (report_valid && !report_ready) || report_complete;

  // ready is a register, so the output that a flit completes must be free one cycle ahead
  always_comb begin
    receive_ready_next = 1'b1;
    if (flit_count_next == 2'd1 && kind_next == KIND_REPORT)
      receive_ready_next = !report_valid_next;
    else if (flit_count_next == 2'd1)
      receive_ready_next = !response_valid_next;
  end

  always_ff @(posedge clk) begin
    if (port_rst || rst)
      cfg_out_ready <= 1'b0;
    else
      cfg_out_ready <= receive_ready_next;
  end

  always_ff @(posedge clk) begin
    if (rst)
      flit_count <= 2'd0;
    else
      flit_count <= flit_count_next;
  end

  always_ff @(posedge clk) begin
    if (header_received)
      header <= cfg_out_data;
  end

  // response word
  always_ff @(posedge clk) begin
    if (rst)
      response_valid <= 1'b0;
    else
      response_valid <= response_valid_next;
  end

  always_ff @(posedge clk) begin
    if (response_complete) begin
      response_data[31:28] <= head_write ? 4'd1 : 4'd2;
      response_data[27] <= (kind == KIND_ERROR);
      response_data[26:24] <= LANE_NUMBER;
      response_data[23:16] <= header[7:0];
      response_data[15:0] <= (kind == KIND_READ) ? cfg_out_data : 16'h0000;
    end
  end

  // dwell report, the dwell length flit is dropped
  always_ff @(posedge clk) begin
    if (rst)
      report_valid <= 1'b0;
    else
      report_valid <= report_valid_next;
  end

  always_ff @(posedge clk) begin
    if (report_second) begin
      report_phase <= header[13:8];
      report_offset <= header[4:0];
      report_errors <= cfg_out_data;
    end
  end

endmodule
