module rxeq_config_endpoint (
  input  logic        core_clk,
  input  logic        core_port_rst,
  input  logic        core_rst,
  input  logic        rx_clk,
  input  logic        rx_rst,

  input  logic [15:0] cfg_in_data,
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  output logic [15:0] cfg_out_data,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,

  output logic        request_valid,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [15:0] request_data,
  input  logic        request_ready,

  input  logic        response_valid,
  input  logic [1:0]  response_kind,
  input  logic [7:0]  response_address,
  input  logic [15:0] response_data,
  output logic        response_ready,

  input  logic        report_valid,
  input  logic [5:0]  report_phase,
  input  logic [4:0]  report_offset,
  input  logic [15:0] report_errors,
  input  logic [15:0] report_cycles,
  output logic        report_ready
);

  localparam int QUEUE_DEPTH = 4;
  localparam logic [1:0] KIND_ERROR = 2'd2;
  localparam logic [1:0] KIND_REPORT = 2'd3;

  logic        rx_down_crossing;
  logic        rx_down;
  logic        rx_acknowledge;
  logic        core_awaiting;
  logic        core_side_reset;
  logic        core_write_reset;
  logic        core_down_crossing;
  logic        core_down;
  logic        rx_awaiting;
  logic        rx_side_reset;
  logic [3:0]  rx_write_delay;

  logic        flit_in;
  logic        second_flit;
  logic        second_flit_next;
  logic        head_write;
  logic [7:0]  head_address;
  logic        held_valid;
  logic        held_valid_next;
  logic [24:0] held_request;
  logic        held_refused;
  logic        refuse_request;
  logic        queue_open;
  logic        accept_request;

  logic [7:0]  queue_address [QUEUE_DEPTH];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic [2:0]  queue_count_next;
  logic [2:0]  error_count;
  logic        queue_pop;

  logic        out_advance;
  logic        error_pending;
  logic        load_packet;
  logic        load_error;
  logic        load_entry;
  logic        entry_is_report;
  logic [1:0]  rest_count;
  logic [31:0] rest_flits;

  logic        request_fifo_write_valid;
  logic        request_fifo_write_ready;
  logic        request_fifo_read_valid;
  logic [24:0] request_fifo_read_data;
  logic        request_fifo_read_ready;

  logic        response_fifo_write_valid;
  logic        response_fifo_write_ready;
  logic [47:0] response_fifo_write_data;
  logic        response_fifo_read_valid;
  logic [47:0] response_fifo_read_data;
  logic        response_fifo_read_ready;

  logic        request_take;
  logic        pending;
  logic        stale;
  logic        response_done;
  logic        slot_open;
  logic        response_kept;
  logic        report_kept;
  logic        last_was_response;

  // A side leaves reset only after the other side has entered it, so both resets overlap and clear all four
  // pointers. A write pointer is cleared two core or four rx cycles after its crossing starts, at least one
  // period of the reading clock, so that the read side sees the reset before the backward jump of the pointer.

  // rx to core
  always_ff @(posedge rx_clk) begin
    rx_down_crossing <= rx_rst;
  end

  rxeq_sync u_rx_down_sync (
    .clk(core_clk),
    .rst(1'b0),
    .d(rx_down_crossing),
    .q(rx_down)
  );

  rxeq_sync u_rx_acknowledge_sync (
    .clk(core_clk),
    .rst(1'b0),
    .d(rx_write_delay[3]),
    .q(rx_acknowledge)
  );

  always_ff @(posedge core_clk) begin
    core_awaiting <= core_rst || (core_awaiting && !rx_acknowledge);
  end

  assign core_side_reset = core_rst || rx_down || core_awaiting;

  always_ff @(posedge core_clk) begin
    core_write_reset <= core_side_reset;
  end

  // core to rx, starting from the port reset one cycle ahead of the logic reset
  always_ff @(posedge core_clk) begin
    core_down_crossing <= core_port_rst || core_rst || rx_down;
  end

  rxeq_sync u_core_down_sync (
    .clk(rx_clk),
    .rst(1'b0),
    .d(core_down_crossing),
    .q(core_down)
  );

  always_ff @(posedge rx_clk) begin
    rx_awaiting <= rx_rst || (rx_awaiting && !core_down);
  end

  assign rx_side_reset = rx_rst || core_down || rx_awaiting;

  always_ff @(posedge rx_clk) begin
    rx_write_delay <= {rx_write_delay[2:0], rx_side_reset};
  end

  // request framing
  assign flit_in = cfg_in_valid && cfg_in_ready;
  assign queue_open = queue_count != 3'(QUEUE_DEPTH);
  assign refuse_request = held_refused || rx_down;
  assign request_fifo_write_valid = held_valid && queue_open && !refuse_request;
  assign accept_request = held_valid && queue_open && (refuse_request || request_fifo_write_ready);
  assign second_flit_next = second_flit ^ flit_in;
  assign held_valid_next = (held_valid && !accept_request) || (flit_in && second_flit);

  always_ff @(posedge core_clk) begin
    if (core_port_rst)
      cfg_in_ready <= 1'b0;
    else
      cfg_in_ready <= !core_rst && (!second_flit_next || !held_valid_next);
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      second_flit <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      second_flit <= second_flit_next;
      held_valid <= held_valid_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (flit_in && !second_flit) begin
      head_write <= cfg_in_data[15];
      head_address <= cfg_in_data[7:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (flit_in && second_flit)
      held_request <= {head_write, head_address, cfg_in_data};
  end

  // a request taken, or waiting for the queue, while the rx side is seen in reset is refused, also when it enters
  // the queue after the release
  always_ff @(posedge core_clk) begin
    if (core_rst)
      held_refused <= 1'b0;
    else if (flit_in && second_flit)
      held_refused <= rx_down;
    else if (held_valid)
      held_refused <= held_refused || rx_down;
  end

  rxeq_async_fifo #(
    .WIDTH(25),
    .DEPTH(4)
  ) u_request_fifo (
    .write_clk(core_clk),
    .write_rst(core_write_reset),
    .write_valid(request_fifo_write_valid),
    .write_data(held_request),
    .write_ready(request_fifo_write_ready),
    .read_clk(rx_clk),
    .read_rst(rx_side_reset),
    .read_valid(request_fifo_read_valid),
    .read_data(request_fifo_read_data),
    .read_ready(request_fifo_read_ready)
  );

  // addresses of accepted requests awaiting their response
  assign queue_pop = load_error || (load_entry && !entry_is_report);
  assign queue_count_next = queue_count + 3'(accept_request) - 3'(queue_pop);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (accept_request)
        queue_tail <= queue_tail + 2'd1;
      if (queue_pop)
        queue_head <= queue_head + 2'd1;
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept_request)
      queue_address[queue_tail] <= held_request[23:16];
  end

  // while the rx side is down every waiting request is owed an error response, and the count
  // keeps that number once it is back, so that the error responses go out ahead of newer responses. a refused
  // request that enters the queue after the release joins the count.
  always_ff @(posedge core_clk) begin
    if (core_rst)
      error_count <= 3'd0;
    else if (rx_down)
      error_count <= queue_count_next;
    else
      error_count <= error_count + 3'(accept_request && held_refused) - 3'(load_error);
  end

  // response and report flits
  assign out_advance = !cfg_out_valid || cfg_out_ready;
  assign error_pending = (rx_down && (queue_count != 3'd0)) || (error_count != 3'd0);
  assign load_packet = out_advance && (rest_count == 2'd0);
  assign load_error = load_packet && error_pending;
  assign response_fifo_read_ready = load_packet && !error_pending;
  assign load_entry = response_fifo_read_ready && response_fifo_read_valid;
  assign entry_is_report = response_fifo_read_data[15:14] == KIND_REPORT;

  always_ff @(posedge core_clk) begin
    if (core_port_rst)
      cfg_out_valid <= 1'b0;
    else if (out_advance)
      cfg_out_valid <= !core_rst && ((rest_count != 2'd0) || load_error || load_entry);
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      cfg_out_data <= 16'h0000;
    else if (out_advance && (rest_count != 2'd0))
      cfg_out_data <= rest_flits[15:0];
    else if (load_error)
      cfg_out_data <= {KIND_ERROR, 6'd0, queue_address[queue_head]};
    else if (load_entry)
      cfg_out_data <= response_fifo_read_data[15:0];
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      rest_count <= 2'd0;
    else if (out_advance && (rest_count != 2'd0))
      rest_count <= rest_count - 2'd1;
    else if (load_error)
      rest_count <= 2'd1;
    else if (load_entry)
      rest_count <= entry_is_report ? 2'd2 : 2'd1;
  end

  always_ff @(posedge core_clk) begin
    if (out_advance && (rest_count != 2'd0))
      rest_flits <= {16'h0000, rest_flits[31:16]};
    else if (load_error)
      rest_flits <= 32'h0000_0000;
    else if (load_entry)
      rest_flits <= response_fifo_read_data[47:16];
  end

  rxeq_async_fifo #(
    .WIDTH(48),
    .DEPTH(4)
  ) u_response_fifo (
    .write_clk(rx_clk),
    .write_rst(rx_write_delay[3]),
    .write_valid(response_fifo_write_valid),
    .write_data(response_fifo_write_data),
    .write_ready(response_fifo_write_ready),
    .read_clk(core_clk),
    .read_rst(core_side_reset),
    .read_valid(response_fifo_read_valid),
    .read_data(response_fifo_read_data),
    .read_ready(response_fifo_read_ready)
  );

  // rx side requests, one at a time
  assign request_fifo_read_ready = !pending;
  assign request_take = request_fifo_read_valid && !pending;

  always_ff @(posedge rx_clk) begin
    if (rx_rst)
      request_valid <= 1'b0;
    else if (request_take)
      request_valid <= 1'b1;
    else if (request_ready)
      request_valid <= 1'b0;
  end

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      request_write <= 1'b0;
      request_address <= 8'h00;
      request_data <= 16'h0000;
    end else if (request_take) begin
      request_write <= request_fifo_read_data[24];
      request_address <= request_fifo_read_data[23:16];
      request_data <= request_fifo_read_data[15:0];
    end
  end

  // a response to a request taken before a core reset is dropped, as the core side no longer waits for it
  assign response_done = response_valid && response_ready;

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      pending <= 1'b0;
      stale <= 1'b0;
    end else begin
      pending <= request_take || (pending && !response_done);
      stale <= (stale || (core_down && pending)) && !response_done;
    end
  end

  // response and report merge, alternating when both wait
  assign slot_open = !response_fifo_write_valid;
  assign response_ready = rx_side_reset || stale || (slot_open && (!report_valid || !last_was_response));
  assign report_ready = rx_side_reset || (slot_open && (!response_valid || stale || last_was_response));
  assign response_kept = response_done && !rx_side_reset && !stale;
  assign report_kept = report_valid && report_ready && !rx_side_reset;

  always_ff @(posedge rx_clk) begin
    if (rx_side_reset)
      response_fifo_write_valid <= 1'b0;
    else if (response_kept || report_kept)
      response_fifo_write_valid <= 1'b1;
    else if (response_fifo_write_ready)
      response_fifo_write_valid <= 1'b0;
  end

  always_ff @(posedge rx_clk) begin
    if (rx_rst)
      last_was_response <= 1'b0;
    else if (response_kept)
      last_was_response <= 1'b1;
    else if (report_kept)
      last_was_response <= 1'b0;
  end

  always_ff @(posedge rx_clk) begin
    if (response_kept)
      response_fifo_write_data <= {16'h0000, response_data, response_kind, 6'd0, response_address};
    else if (report_kept)
      response_fifo_write_data <= {report_cycles, report_errors, KIND_REPORT, report_phase, 3'd0, report_offset};
  end

endmodule
