module rxeq_packet_decoder (
  input  logic        clk,
  input  logic        port_rst,
  input  logic        rst,

  input  logic [31:0] mgmt_in_data,
  input  logic        mgmt_in_valid,
  output logic        mgmt_in_ready,

  input  logic        maps_initialized,

  output logic        request_write,
  output logic        request_clear,
  output logic [7:0]  request_address,
  output logic [15:0] request_data,
  output logic [7:0]  link_request_valid,
  input  logic [7:0]  link_request_ready,
  output logic [7:0]  map_request_valid,
  input  logic [7:0]  map_request_ready,

  output logic        error_valid,
  output logic [31:0] error_data,
  input  logic        error_ready
);

  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_READ = 4'd2;
  localparam logic [3:0] OPCODE_MAP_READ = 4'd3;
  localparam logic [3:0] OPCODE_MAP_CLEAR = 4'd4;

  logic [31:0] entry [2];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        push;
  logic        pop;

  logic [31:0] head;
  logic        head_valid;
  logic [3:0]  opcode;
  logic [2:0]  number;
  logic        to_link;
  logic        to_map;
  logic        to_error;
  logic        target_ready;

  // two-word input queue, so that a registered ready still takes a word every cycle
  assign push = mgmt_in_valid && mgmt_in_ready;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (push)
      entry[write_pointer] <= mgmt_in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      if (push)
        write_pointer <= !write_pointer;
      if (pop)
        read_pointer <= !read_pointer;
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst || rst)
      mgmt_in_ready <= 1'b0;
    else
      mgmt_in_ready <= maps_initialized && (count_next != 2'd2);
  end

  // routing
  assign head = entry[read_pointer];
  assign head_valid = (count != 2'd0);
  assign opcode = head[31:28];
  assign number = head[26:24];
  assign to_link = (opcode == OPCODE_WRITE) || (opcode == OPCODE_READ);
  assign to_map = (opcode == OPCODE_MAP_READ) || (opcode == OPCODE_MAP_CLEAR);
  assign to_error = !to_link && !to_map;

  assign request_write = (opcode == OPCODE_WRITE);
  assign request_clear = (opcode == OPCODE_MAP_CLEAR);
  assign request_address = head[23:16];
  assign request_data = head[15:0];
  assign link_request_valid = (head_valid && to_link) ? (8'd1 << number) : 8'd0;
  assign map_request_valid = (head_valid && to_map) ? (8'd1 << number) : 8'd0;

  always_comb begin
    if (to_link)
      target_ready = link_request_ready[number];
    else if (to_map)
      target_ready = map_request_ready[number];
    else
      target_ready = !error_valid;
  end

  assign pop = head_valid && target_ready;

  // unknown opcode
  always_ff @(posedge clk) begin
    if (rst)
      error_valid <= 1'b0;
    else if (pop && to_error)
      error_valid <= 1'b1;
    else if (error_ready)
      error_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (pop && to_error)
      error_data <= {opcode, 1'b1, number, head[23:16], 16'h0000};
  end

endmodule
