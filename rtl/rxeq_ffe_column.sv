module rxeq_ffe_column (
  input  logic              clk,
  input  logic signed [5:0] x_current,
  input  logic signed [5:0] x_next,
  input  logic signed [4:0] c_pre,
  input  logic signed [6:0] dc,
  output logic signed [9:0] y
);

  logic signed [5:0]  x_r3;
  logic signed [10:0] pp_pre_r3;
  logic signed [11:0] sum;

  // r3 partial products
  always_ff @(posedge clk) begin
    x_r3 <= x_current;
    pp_pre_r3 <= c_pre * x_next;
  end

  // r4 sum with dc offset
  assign sum = 12'(x_r3 * 16) + 12'(dc * 4) + 12'(pp_pre_r3);

  always_ff @(posedge clk) begin
    y <= 10'(sum >>> 2);
  end

endmodule
