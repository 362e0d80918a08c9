module rxeq_prefix_resolve (
  input  logic         clk,
  input  logic [255:0] candidate,
  output logic [255:0] prefix
);

  // entry i of (later o earlier) is entry earlier[i] of later
  function automatic logic [7:0] compose(input logic [7:0] later, input logic [7:0] earlier);
    logic [7:0] composed;
    for (int i = 0; i < 4; i++) begin
      case (earlier[2*i+:2])
        2'd0: composed[2*i+:2] = later[1:0];
        2'd1: composed[2*i+:2] = later[3:2];
        2'd2: composed[2*i+:2] = later[5:4];
        default: composed[2*i+:2] = later[7:6];
      endcase
    end
    return composed;
  endfunction

  // sklansky levels, three before r6 and two before r7
  logic [31:0][7:0] partial;

  for (genvar l = 0; l < 5; l++) begin : g_level
    logic [31:0][7:0] operand;
    logic [31:0][7:0] result;

    if (l == 0) begin : g_candidate
      assign operand = candidate;
    end else if (l == 3) begin : g_partial
      assign operand = partial;
    end else begin : g_previous
      assign operand = g_level[l-1].result;
    end

    for (genvar k = 0; k < 32; k++) begin : g_column
      localparam int Span = 2 << l;
      localparam int Half = 1 << l;
      localparam int Boundary = k - (k % Span) + Half - 1;

      if (k % Span >= Half) begin : g_compose
        assign result[k] = compose(operand[k], operand[Boundary]);
      end else begin : g_pass
        assign result[k] = operand[k];
      end
    end
  end

  // r6 partial compositions and r7 prefix maps
  always_ff @(posedge clk) begin
    partial <= g_level[2].result;
    prefix <= g_level[4].result;
  end

endmodule
