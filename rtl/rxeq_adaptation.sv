module rxeq_adaptation (
  input  logic         clk,
  input  logic         free_clk,
  input  logic         rst,
  input  logic         mode,
  input  logic [159:0] tap_y,
  input  logic [63:0]  dec_data,
  input  logic         dec_valid,
  input  logic         hold,
  input  logic         load,
  input  logic         adapt_enable,
  input  logic         adapt_freeze,
  input  logic [15:0]  startup_len,
  input  logic [7:0]   step_ffe,
  input  logic [7:0]   step_dfe,
  input  logic [7:0]   step_level,
  input  logic [7:0]   step_dc,
  input  logic [9:0]   rca_target,
  input  logic [4:0]   preset_c_pre,
  input  logic [6:0]   preset_h1,
  input  logic [7:0]   preset_level,
  input  logic [6:0]   preset_dc,
  input  logic         write_c_pre,
  input  logic         write_h1,
  input  logic         write_level,
  input  logic         write_dc,
  input  logic [15:0]  write_data,
  output logic [4:0]   c_pre,
  output logic [6:0]   h1,
  output logic [7:0]   level,
  output logic [9:0]   level_times_three,
  output logic [6:0]   dc,
  output logic [1:0]   state,
  output logic         clock_enable
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_STARTUP = 2'd1;
  localparam logic [1:0] STATE_TRACKING = 2'd2;
  localparam logic [1:0] STATE_FROZEN = 2'd3;

  logic signed [12:0] acc_c_pre;
  logic signed [14:0] acc_h1;
  logic [15:0]        acc_level;
  logic signed [14:0] acc_dc;
  logic signed [8:0]  h1_triple;
  logic [9:0]         level_triple;
  logic               tracking;
  logic [15:0]        startup_count;
  logic               running;

  // state and gate
  assign running = adapt_enable && !adapt_freeze;

  always_comb begin
    if (!adapt_enable) begin
      state = STATE_IDLE;
    end else if (adapt_freeze) begin
      state = STATE_FROZEN;
    end else if (tracking) begin
      state = STATE_TRACKING;
    end else begin
      state = STATE_STARTUP;
    end
  end

  assign clock_enable = rst || running;

  // previous word tail, on the free clock so that it is current when the gate opens
  logic [1:0] tail_31;

  always_ff @(posedge free_clk) begin
    if (rst || load || !dec_valid) begin
      tail_31 <= 2'd0;
    end else begin
      tail_31 <= dec_data[63:62];
    end
  end

  // error signs of the tapped symbols, edge n+8
  logic [7:0] error_next;
  logic [7:0] sign_next;
  logic [7:0] sign_current;
  logic [7:0] sign_previous;

  for (genvar j = 0; j < 8; j++) begin : g_error
    logic [1:0]  d_current;
    logic [1:0]  d_previous;
    logic [1:0]  d_next;
    logic [10:0] feedback;
    logic [10:0] target;
    logic        target_negative;

    assign d_current = dec_data[8*j+1:8*j];
    assign d_next = dec_data[8*j+3:8*j+2];

    if (j == 0) begin : g_first
      assign d_previous = tail_31;
    end else begin : g_inner
      assign d_previous = dec_data[8*j-1:8*j-2];
    end

    // h1*L(d(k-1)) and the target as a magnitude and a sign
    assign feedback = (mode || d_previous == 2'd0 || d_previous == 2'd3) ? 11'(h1_triple) : 11'(signed'(h1));

    always_comb begin
      if (!tracking) begin
        target = {1'b0, rca_target};
      end else if (mode || d_current == 2'd0 || d_current == 2'd3) begin
        target = {1'b0, level_triple};
      end else begin
        target = {3'd0, level};
      end
    end

    assign target_negative = !d_current[1];

    rxeq_error_sign u_error (
      .sample(tap_y[20*j+9:20*j]),
      .first(feedback),
      .first_negative(!d_previous[1]),
      .second(target),
      .second_negative(target_negative),
      .positive(error_next[j])
    );

    assign sign_next[j] = d_next[1];
    assign sign_current[j] = d_current[1];
    assign sign_previous[j] = d_previous[1];
  end

  logic [7:0] error_sign;
  logic [7:0] error_sign_next;
  logic [7:0] error_sign_current;
  logic [7:0] error_sign_previous;
  logic       error_startup;
  logic       error_valid;

  always_ff @(posedge clk) begin
    error_sign <= error_next;
    error_sign_next <= sign_next;
    error_sign_current <= sign_current;
    error_sign_previous <= sign_previous;
    error_startup <= !tracking;
  end

  // the valid bits run on the free clock and drop at every edge that the gate suppresses
  always_ff @(posedge free_clk) begin
    if (rst || load) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= clock_enable && dec_valid;
    end
  end

  // gradient signs, edge n+9
  logic [3:0] count_pre;
  logic [3:0] count_h1;
  logic [3:0] count_level;
  logic [3:0] count_dc;

  assign count_pre = 4'($countones(~(error_sign ^ error_sign_next)));
  assign count_h1 = 4'($countones(~(error_sign ^ error_sign_previous)));
  assign count_level = 4'($countones(~(error_sign ^ error_sign_current)));
  assign count_dc = 4'($countones(error_sign));

  logic [1:0] gradient_pre;
  logic [1:0] gradient_h1;
  logic [1:0] gradient_level;
  logic [1:0] gradient_dc;
  logic       gradient_startup;
  logic       gradient_valid;

  // bit 1 marks a positive gradient and bit 0 a negative one, so four positive terms of eight give neither
  always_ff @(posedge clk) begin
    gradient_pre <= {count_pre > 4'd4, count_pre < 4'd4};
    gradient_h1 <= {count_h1 > 4'd4, count_h1 < 4'd4};
    gradient_level <= {count_level > 4'd4, count_level < 4'd4};
    gradient_dc <= {count_dc > 4'd4, count_dc < 4'd4};
    gradient_startup <= error_startup;
  end

  always_ff @(posedge free_clk) begin
    if (rst || load) begin
      gradient_valid <= 1'b0;
    end else begin
      gradient_valid <= clock_enable && error_valid;
    end
  end

  // accumulator updates, edge n+10
  logic apply;

  assign apply = gradient_valid && running && !hold;

  logic signed [13:0] sum_c_pre;
  logic signed [15:0] sum_h1;
  logic signed [17:0] sum_level;
  logic signed [15:0] sum_dc;

  assign sum_c_pre = gradient_pre[1] ? 14'(acc_c_pre) - 14'(step_ffe) : 14'(acc_c_pre) + 14'(step_ffe);
  assign sum_h1 = gradient_h1[1] ? 16'(acc_h1) + 16'(step_dfe) : 16'(acc_h1) - 16'(step_dfe);
  assign sum_level = gradient_level[1] ? 18'(acc_level) + 18'(step_level) : 18'(acc_level) - 18'(step_level);
  assign sum_dc = gradient_dc[1] ? 16'(acc_dc) - 16'(step_dc) : 16'(acc_dc) + 16'(step_dc);

  logic signed [12:0] saturated_c_pre;
  logic signed [14:0] saturated_h1;
  logic [15:0]        saturated_level;
  logic signed [14:0] saturated_dc;

  always_comb begin
    if (sum_c_pre > 14'sd4095) begin
      saturated_c_pre = 13'sd4095;
    end else if (sum_c_pre < -14'sd4096) begin
      saturated_c_pre = -13'sd4096;
    end else begin
      saturated_c_pre = 13'(sum_c_pre);
    end
  end

  always_comb begin
    if (sum_h1 > 16'sd16383) begin
      saturated_h1 = 15'sd16383;
    end else if (sum_h1 < -16'sd16384) begin
      saturated_h1 = -15'sd16384;
    end else begin
      saturated_h1 = 15'(sum_h1);
    end
  end

  always_comb begin
    if (sum_level > 18'sd65535) begin
      saturated_level = 16'hFFFF;
    end else if (sum_level < 18'sd0) begin
      saturated_level = 16'h0000;
    end else begin
      saturated_level = 16'(sum_level);
    end
  end

  always_comb begin
    if (sum_dc > 16'sd16383) begin
      saturated_dc = 15'sd16383;
    end else if (sum_dc < -16'sd16384) begin
      saturated_dc = -15'sd16384;
    end else begin
      saturated_dc = 15'(sum_dc);
    end
  end

  // a write wins over an update at the same edge
  always_ff @(posedge free_clk) begin
    if (rst || load) begin
      acc_c_pre <= {preset_c_pre, 8'd0};
    end else if (write_c_pre) begin
      acc_c_pre <= {write_data[4:0], 8'd0};
    end else if (apply && gradient_pre != 2'b00) begin
      acc_c_pre <= saturated_c_pre;
    end
  end

  always_ff @(posedge free_clk) begin
    if (rst || load) begin
      acc_h1 <= {preset_h1, 8'd0};
    end else if (write_h1) begin
      acc_h1 <= {write_data[6:0], 8'd0};
    end else if (apply && gradient_h1 != 2'b00) begin
      acc_h1 <= saturated_h1;
    end
  end

  // level adapts in the decision-directed phase only
  always_ff @(posedge free_clk) begin
    if (rst || load) begin
      acc_level <= {preset_level, 8'd0};
    end else if (write_level) begin
      acc_level <= {write_data[7:0], 8'd0};
    end else if (apply && !gradient_startup && gradient_level != 2'b00) begin
      acc_level <= saturated_level;
    end
  end

  always_ff @(posedge free_clk) begin
    if (rst || load) begin
      acc_dc <= {preset_dc, 8'd0};
    end else if (write_dc) begin
      acc_dc <= {write_data[6:0], 8'd0};
    end else if (apply && gradient_dc != 2'b00) begin
      acc_dc <= saturated_dc;
    end
  end

  // h1 and level times three are registered for the error stage. A step is below one, so an update moves the
  // integer part by one at most, and only where the fraction carries and the value is not at its limit.
  logic h1_up;
  logic h1_down;
  logic level_up;
  logic level_down;

  assign h1_up = gradient_h1[1] && {1'b0, acc_h1[7:0]} + {1'b0, step_dfe} >= 9'd256 && h1 != 7'h3F;
  assign h1_down = gradient_h1[0] && acc_h1[7:0] < step_dfe && h1 != 7'h40;
  assign level_up = gradient_level[1] && {1'b0, acc_level[7:0]} + {1'b0, step_level} >= 9'd256 && level != 8'hFF;
  assign level_down = gradient_level[0] && acc_level[7:0] < step_level && level != 8'h00;

  always_ff @(posedge free_clk) begin
    if (rst || load) begin
      h1_triple <= 9'(signed'(preset_h1)) * 9'sd3;
    end else if (write_h1) begin
      h1_triple <= 9'(signed'(write_data[6:0])) * 9'sd3;
    end else if (apply && h1_up) begin
      h1_triple <= h1_triple + 9'sd3;
    end else if (apply && h1_down) begin
      h1_triple <= h1_triple - 9'sd3;
    end
  end

  always_ff @(posedge free_clk) begin
    if (rst || load) begin
      level_triple <= 10'(preset_level) * 10'd3;
    end else if (write_level) begin
      level_triple <= 10'(write_data[7:0]) * 10'd3;
    end else if (apply && !gradient_startup && level_up) begin
      level_triple <= level_triple + 10'd3;
    end else if (apply && !gradient_startup && level_down) begin
      level_triple <= level_triple - 10'd3;
    end
  end

  // start-up counts applied updates, the last one switches to tracking
  logic startup_last;

  assign startup_last = {1'b0, startup_count} + 17'd1 >= {1'b0, startup_len};

  always_ff @(posedge free_clk) begin
    if (rst || load) begin
      tracking <= 1'b0;
      startup_count <= '0;
    end else if (apply && !tracking) begin
      startup_count <= startup_count + 16'd1;
      tracking <= startup_last;
    end
  end

  assign c_pre = acc_c_pre[12:8];
  assign h1 = acc_h1[14:8];
  assign level = acc_level[15:8];
  assign dc = acc_dc[14:8];
  assign level_times_three = level_triple;

endmodule
