module rxeq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic port_rst,
  output logic rst
);

  logic       caught;
  logic       stage1;
  logic       stage2;
  logic [2:0] count;
  logic       logic_reset;

  // catch flop, the only asynchronous clear in the design
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      caught <= 1'b0;
    else
      caught <= 1'b1;
  end

  // assertion and release synchronizer
  always_ff @(posedge clk) begin
    stage1 <= caught;
    stage2 <= stage1;
  end

  // release counter
  always_ff @(posedge clk) begin
    if (!stage2)
      count <= 3'd0;
    else if (count != 3'd4)
      count <= count + 3'd1;
  end

  always_ff @(posedge clk) begin
    logic_reset <= !stage2 || (count != 3'd4);
  end

  // test bypass
  assign port_rst = test_mode ? !rst_n : !stage2 || logic_reset;
  assign rst = test_mode ? !rst_n : logic_reset;

endmodule
