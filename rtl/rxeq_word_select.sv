(* keep_hierarchy *)
module rxeq_word_select (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  input  logic        valid_previous,
  input  logic [63:0] prefix,
  input  logic [7:0]  prefix_last,
  output logic [15:0] decision
);

  // every group keeps its own valid bit and select state, so that the loop stays local.
  // the hierarchy is kept because a flat netlist shares the last group's select register
  // with its symbol 31 decision, which is the same function.
  logic       valid;
  logic [1:0] select;
  logic [1:0] select_next;
  logic [15:0] decision_next;

  assign select_next = prefix_last[2*select+:2];

  for (genvar k = 0; k < 8; k++) begin : g_column
    assign decision_next[2*k+1:2*k] = prefix[8*k+2*select+:2];
  end

  // r7 valid copy
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      valid <= 1'b0;
    end else begin
      valid <= valid_previous;
    end
  end

  // r8 decisions and select state
  always_ff @(posedge clk) begin
    if (rst || flush || !valid) begin
      select <= '0;
      decision <= '0;
    end else begin
      select <= select_next;
      decision <= decision_next;
    end
  end

endmodule
