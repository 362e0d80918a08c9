module rxeq_datapath (
  input  logic         clk,
  input  logic         rst,
  input  logic [191:0] afe_sample,
  input  logic [31:0]  afe_margin,
  input  logic         capture_valid,
  input  logic         flush,
  input  logic         mode,
  input  logic [4:0]   c_pre,
  input  logic [6:0]   h1,
  input  logic [7:0]   level,
  input  logic [6:0]   dc,
  output logic [63:0]  dec_data,
  output logic         dec_valid,
  output logic [159:0] tap_y,
  output logic [31:0]  margin_word
);

  logic [191:0] sample_r1;
  logic [191:0] sample_r2;
  logic         valid_r1;
  logic         valid_r2;
  logic         valid_r3;
  logic         valid_r4;
  logic         valid_r5;
  logic         valid_r6;
  logic         valid_r7;

  // r1 and r2 samples
  always_ff @(posedge clk) begin
    sample_r1 <= afe_sample;
    sample_r2 <= sample_r1;
  end

  // valid bits
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      valid_r1 <= 1'b0;
      valid_r2 <= 1'b0;
      valid_r3 <= 1'b0;
      valid_r4 <= 1'b0;
      valid_r5 <= 1'b0;
      valid_r6 <= 1'b0;
      valid_r7 <= 1'b0;
      dec_valid <= 1'b0;
    end else begin
      valid_r1 <= capture_valid;
      valid_r2 <= valid_r1;
      valid_r3 <= valid_r2;
      valid_r4 <= valid_r3;
      valid_r5 <= valid_r4;
      valid_r6 <= valid_r5;
      valid_r7 <= valid_r6;
      dec_valid <= valid_r7;
    end
  end

  // slicer thresholds, registered in each slicer group
  logic signed [8:0]  h1_triple;
  logic signed [8:0]  h1_term [4];
  logic signed [10:0] level_double;
  logic [131:0]       threshold_next;

  assign h1_triple = 9'($signed(h1) * 3);
  assign level_double = 11'({1'b0, level} * 2);

  assign h1_term[0] = -h1_triple;
  assign h1_term[1] = mode ? -h1_triple : -9'($signed(h1));
  assign h1_term[2] = mode ? h1_triple : 9'($signed(h1));
  assign h1_term[3] = h1_triple;

  // in mode b the low threshold equals the centre one and the high one is out of reach, so the
  // slicer's count of thresholds passed is 0 or 2 and the slicers need no mode input
  for (genvar i = 0; i < 4; i++) begin : g_threshold
    always_comb begin
      if (mode) begin
        threshold_next[33*i+10:33*i] = 11'(h1_term[i]);
        threshold_next[33*i+32:33*i+22] = 11'sd1023;
      end else begin
        threshold_next[33*i+10:33*i] = 11'(h1_term[i]) - level_double;
        threshold_next[33*i+32:33*i+22] = 11'(h1_term[i]) + level_double;
      end
    end

    assign threshold_next[33*i+21:33*i+11] = 11'(h1_term[i]);
  end

  // ffe per column
  logic [319:0] y;
  logic [255:0] candidate;
  logic [159:0] tap_y_r4;

  for (genvar k = 0; k < 32; k++) begin : g_column
    logic [5:0] x_next;

    if (k == 31) begin : g_last
      assign x_next = sample_r1[5:0];
    end else begin : g_inner_next
      assign x_next = sample_r2[6*k+11:6*k+6];
    end

    rxeq_ffe_column u_ffe (
      .clk(clk),
      .x_current(sample_r2[6*k+5:6*k]),
      .x_next(x_next),
      .c_pre(c_pre),
      .dc(dc),
      .y(y[10*k+9:10*k])
    );

    if (k % 4 < 2) begin : g_tap
      assign tap_y_r4[10*(k/4*2+k%4)+9:10*(k/4*2+k%4)] = y[10*k+9:10*k];
    end
  end

  // speculative slicers in four groups of eight columns
  for (genvar g = 0; g < 4; g++) begin : g_slicer_group
    rxeq_slicer_group u_slicers (
      .clk(clk),
      .threshold_next(threshold_next),
      .y(y[80*g+79:80*g]),
      .candidate(candidate[64*g+63:64*g])
    );
  end

  // r6 and r7 resolve
  logic [255:0] prefix;

  rxeq_prefix_resolve u_resolve (
    .clk(clk),
    .candidate(candidate),
    .prefix(prefix)
  );

  // r8 word select in four groups of eight columns
  for (genvar g = 0; g < 4; g++) begin : g_group
    rxeq_word_select u_select (
      .clk(clk),
      .rst(rst),
      .flush(flush),
      .valid_previous(valid_r6),
      .prefix(prefix[64*g+63:64*g]),
      .prefix_last(prefix[255:248]),
      .decision(dec_data[16*g+15:16*g])
    );
  end

  // tapped outputs aligned to dec_data
  logic [159:0] tap_y_r5;
  logic [159:0] tap_y_r6;
  logic [159:0] tap_y_r7;

  always_ff @(posedge clk) begin
    tap_y_r5 <= tap_y_r4;
    tap_y_r6 <= tap_y_r5;
    tap_y_r7 <= tap_y_r6;
    tap_y <= tap_y_r7;
  end

  // margin bits travel with their word
  logic [31:0] margin_r1;
  logic [31:0] margin_r2;
  logic [31:0] margin_r3;
  logic [31:0] margin_r4;
  logic [31:0] margin_r5;
  logic [31:0] margin_r6;
  logic [31:0] margin_r7;

  always_ff @(posedge clk) begin
    margin_r1 <= afe_margin;
    margin_r2 <= margin_r1;
    margin_r3 <= margin_r2;
    margin_r4 <= margin_r3;
    margin_r5 <= margin_r4;
    margin_r6 <= margin_r5;
    margin_r7 <= margin_r6;
    margin_word <= margin_r7;
  end

endmodule
