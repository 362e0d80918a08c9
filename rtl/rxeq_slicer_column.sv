module rxeq_slicer_column (
  input  logic               clk,
  input  logic signed [9:0]  y,
  input  logic        [131:0] threshold,
  output logic        [7:0]  candidate
);

  logic signed [10:0] y_wide;
  logic        [7:0]  candidate_next;

  assign y_wide = 11'(y);

  // one slicer set per previous index, giving the number of thresholds passed
  for (genvar i = 0; i < 4; i++) begin : g_set
    logic signed [10:0] threshold_low;
    logic signed [10:0] threshold_centre;
    logic signed [10:0] threshold_high;
    logic               above_low;
    logic               above_centre;
    logic               above_high;

    assign threshold_low = threshold[33*i+10:33*i];
    assign threshold_centre = threshold[33*i+21:33*i+11];
    assign threshold_high = threshold[33*i+32:33*i+22];

    assign above_low = y_wide >= threshold_low;
    assign above_centre = y_wide >= threshold_centre;
    assign above_high = y_wide >= threshold_high;

    assign candidate_next[2*i+1] = (above_low & above_centre) | (above_low & above_high) | (above_centre & above_high);
    assign candidate_next[2*i] = above_low ^ above_centre ^ above_high;
  end

  // r5 candidates
  always_ff @(posedge clk) begin
    candidate <= candidate_next;
  end

endmodule
