module rxeq_async_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 4
) (
  input  logic             write_clk,
  input  logic             write_rst,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,

  input  logic             read_clk,
  input  logic             read_rst,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_ready
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;
  localparam logic [POINTER_BITS-1:0] FULL_MASK = POINTER_BITS'(3) << (POINTER_BITS - 2);

  logic [WIDTH-1:0]        storage [DEPTH];

  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic                    write_enable;

  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic                    read_enable;

  // write side
  assign write_ready = !write_rst && (write_gray != (read_gray_synced ^ FULL_MASK));
  assign write_enable = write_valid && write_ready;
  assign write_binary_next = write_binary + POINTER_BITS'(write_enable);

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_enable)
      storage[write_binary[ADDRESS_BITS-1:0]] <= write_data;
  end

  rxeq_sync #(
    .WIDTH(POINTER_BITS)
  ) u_read_pointer_sync (
    .clk(write_clk),
    .rst(write_rst),
    .d(read_gray),
    .q(read_gray_synced)
  );

  // read side
  assign read_valid = !read_rst && (read_gray != write_gray_synced);
  assign read_enable = read_valid && read_ready;
  assign read_binary_next = read_binary + POINTER_BITS'(read_enable);
  assign read_data = storage[read_binary[ADDRESS_BITS-1:0]];

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  rxeq_sync #(
    .WIDTH(POINTER_BITS)
  ) u_write_pointer_sync (
    .clk(read_clk),
    .rst(read_rst),
    .d(write_gray),
    .q(write_gray_synced)
  );

endmodule
