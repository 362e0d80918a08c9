module rxeq_ffe_column #(
  parameter int FFE_TAPS = 2
) (
  input  logic              clk,
  input  logic signed [5:0] x_previous,
  input  logic signed [5:0] x_current,
  input  logic signed [5:0] x_next,
  input  logic signed [4:0] c_pre,
  input  logic signed [4:0] c_post,
  input  logic signed [6:0] dc,
  output logic signed [9:0] y
);

  logic signed [5:0]  x_r3;
  logic signed [10:0] pp_pre_r3;
  logic signed [10:0] pp_post_r3;
  logic signed [11:0] sum;

  // r3 partial products
  always_ff @(posedge clk) begin
    x_r3 <= x_current;
    pp_pre_r3 <= c_pre * x_next;
  end

  if (FFE_TAPS == 3) begin : g_post
    always_ff @(posedge clk) begin
      pp_post_r3 <= c_post * x_previous;
    end
  end else begin : g_no_post
    assign pp_post_r3 = '0;
  end

  // r4 sum with dc offset
  assign sum = 12'(x_r3 * 16) + 12'(pp_pre_r3) + 12'(pp_post_r3) + 12'(dc * 4);

  always_ff @(posedge clk) begin
    y <= 10'(sum >>> 2);
  end

endmodule
