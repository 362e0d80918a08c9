(* keep_hierarchy *)
module rxeq_slicer_group (
  input  logic         clk,
  input  logic [131:0] threshold_next,
  input  logic [79:0]  y,
  output logic [63:0]  candidate
);

  // every group of eight columns registers its own copy of the thresholds, so that no threshold
  // net spans the lane. the hierarchy is kept because a flat netlist merges the equal copies.
  logic [131:0] threshold;

  always_ff @(posedge clk) begin
    threshold <= threshold_next;
  end

  for (genvar k = 0; k < 8; k++) begin : g_column
    rxeq_slicer_column u_slicer (
      .clk(clk),
      .y(y[10*k+9:10*k]),
      .threshold(threshold),
      .candidate(candidate[8*k+7:8*k])
    );
  end

endmodule
