module rxeq_timing_recovery (
  input  logic         clk,
  input  logic         rst,
  input  logic         mode,
  input  logic [159:0] tap_y,
  input  logic [63:0]  dec_data,
  input  logic         dec_valid,
  input  logic [7:0]   level,
  input  logic [9:0]   level_times_three,
  input  logic [6:0]   post_target,
  input  logic [5:0]   kp,
  input  logic [3:0]   ki,
  input  logic         tr_enable,
  input  logic         hold,
  input  logic         load,
  input  logic [6:0]   preset_phase,
  input  logic         write_phase,
  input  logic [6:0]   write_data,
  output logic [6:0]   afe_interp_code,
  output logic [13:0]  integrator
);

  // previous word's last symbol
  logic [1:0] tail_31;

  always_ff @(posedge clk) begin
    if (rst || load || !dec_valid) begin
      tail_31 <= 2'd0;
    end else begin
      tail_31 <= dec_data[63:62];
    end
  end

  // the target and its triple are registered here to keep the multiply out of the detector stage, so a target
  // write acts one edge later than other writes
  logic signed [6:0] target;
  logic signed [8:0] target_triple;

  always_ff @(posedge clk) begin
    target <= signed'(post_target);
    target_triple <= 9'(signed'(post_target)) * 9'sd3;
  end

  // mueller and muller pairs (4j, 4j+1)
  logic [7:0] early;
  logic [7:0] late;

  for (genvar j = 0; j < 8; j++) begin : g_pair
    logic [1:0]  d_before;
    logic [1:0]  d_first;
    logic [1:0]  d_second;
    logic [10:0] level_first;
    logic [10:0] level_second;
    logic [10:0] target_before;
    logic [10:0] target_first;
    logic        error_first;
    logic        error_second;

    assign d_first = dec_data[8*j+1:8*j];
    assign d_second = dec_data[8*j+3:8*j+2];

    if (j == 0) begin : g_first
      assign d_before = tail_31;
    end else begin : g_inner
      assign d_before = dec_data[8*j-1:8*j-2];
    end

    assign level_first = (mode || d_first == 2'd0 || d_first == 2'd3) ? {1'b0, level_times_three} : {3'd0, level};
    assign level_second = (mode || d_second == 2'd0 || d_second == 2'd3) ? {1'b0, level_times_three} : {3'd0, level};
    assign target_before = (mode || d_before == 2'd0 || d_before == 2'd3) ? 11'(target_triple) : 11'(target);
    assign target_first = (mode || d_first == 2'd0 || d_first == 2'd3) ? 11'(target_triple) : 11'(target);

    rxeq_error_sign u_error_first (
      .sample(tap_y[20*j+9:20*j]),
      .first(level_first),
      .first_negative(!d_first[1]),
      .second(target_before),
      .second_negative(!d_before[1]),
      .positive(error_first)
    );

    rxeq_error_sign u_error_second (
      .sample(tap_y[20*j+19:20*j+10]),
      .first(level_second),
      .first_negative(!d_second[1]),
      .second(target_first),
      .second_negative(!d_first[1]),
      .positive(error_second)
    );

    // pe is +1 when sn(d(4j))*e1 is +1 and sn(d(4j+1))*e0 is -1, and -1 in the opposite case
    assign early[j] = (d_first[1] == error_second) && (d_second[1] != error_first);
    assign late[j] = (d_first[1] != error_second) && (d_second[1] == error_first);
  end

  // The detector output of word n is registered at edge n+8 as four sums of two pairs (-2 to 2), each a sign
  // and a magnitude of one or two. The filter adds them, which keeps the full sum out of this stage.
  logic [3:0] pd_negative_next;
  logic [3:0] pd_one_next;
  logic [3:0] pd_two_next;
  logic [3:0] pd_negative;
  logic [3:0] pd_one;
  logic [3:0] pd_two;

  for (genvar i = 0; i < 4; i++) begin : g_pair_sum
    assign pd_negative_next[i] = late[2*i] || late[2*i+1];
    assign pd_one_next[i] = (early[2*i] || late[2*i]) != (early[2*i+1] || late[2*i+1]);
    assign pd_two_next[i] = (early[2*i] && early[2*i+1]) || (late[2*i] && late[2*i+1]);
  end

  always_ff @(posedge clk) begin
    if (rst || load) begin
      pd_negative <= '0;
      pd_one <= '0;
      pd_two <= '0;
    end else if (tr_enable) begin
      pd_negative <= dec_valid ? pd_negative_next : 4'd0;
      pd_one <= dec_valid ? pd_one_next : 4'd0;
      pd_two <= dec_valid ? pd_two_next : 4'd0;
    end
  end

  // proportional-integral filter, edge n+9
  logic signed [13:0] integrator_value;
  logic [15:0]        phase;
  logic [15:0]        proportional_row [4];
  logic [14:0]        integral_row [4];
  logic [15:0]        phase_next;
  logic signed [14:0] integrator_sum;
  logic signed [13:0] integrator_next;

  // kp*pd and ki*pd as four rows, a negative row inverted with its carry added below
  for (genvar i = 0; i < 4; i++) begin : g_row
    logic [15:0] proportional_magnitude;
    logic [14:0] integral_magnitude;

    assign proportional_magnitude = pd_two[i] ? {9'd0, kp, 1'b0} : pd_one[i] ? {10'd0, kp} : 16'd0;
    assign integral_magnitude = pd_two[i] ? {10'd0, ki, 1'b0} : pd_one[i] ? {11'd0, ki} : 15'd0;
    assign proportional_row[i] = pd_negative[i] ? ~proportional_magnitude : proportional_magnitude;
    assign integral_row[i] = pd_negative[i] ? ~integral_magnitude : integral_magnitude;
  end

  assign phase_next = phase + 16'(integrator_value >>> 4) + proportional_row[0] + proportional_row[1]
                      + proportional_row[2] + proportional_row[3] + 16'($countones(pd_negative));
  assign integrator_sum = 15'(integrator_value) + signed'(integral_row[0]) + signed'(integral_row[1])
                          + signed'(integral_row[2]) + signed'(integral_row[3]) + 15'($countones(pd_negative));

  always_comb begin
    if (integrator_sum > 15'sd8191) begin
      integrator_next = 14'sd8191;
    end else if (integrator_sum < -15'sd8192) begin
      integrator_next = -14'sd8192;
    end else begin
      integrator_next = 14'(integrator_sum);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || load) begin
      integrator_value <= '0;
    end else if (tr_enable && !hold) begin
      integrator_value <= integrator_next;
    end
  end

  // a phase write wins over the filter update at the same edge
  always_ff @(posedge clk) begin
    if (rst || load) begin
      phase <= {preset_phase, 9'd0};
    end else if (write_phase) begin
      phase <= {write_data, 9'd0};
    end else if (tr_enable && !hold) begin
      phase <= phase_next;
    end
  end

  assign afe_interp_code = phase[15:9];
  assign integrator = integrator_value;

endmodule
