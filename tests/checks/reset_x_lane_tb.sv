`timescale 1ns/1ps

module reset_x_lane_tb;

  localparam realtime RX_A_HALF = 0.5;
  localparam realtime RX_B_DELAY = 0.037;
  localparam realtime CORE_HALF = 1.0015;
  localparam realtime SCAN_HALF = 5.0;
  localparam realtime RESET_TIME = 60.0;
  localparam realtime CHECK_TIME = 2000.0;
  localparam int MIN_CLOCK_EDGES = 900;

  logic         rx_clk_a = 1'b0;
  logic         rx_clk_b = 1'b0;
  logic         core_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [5:0]   scan_in = '0;
  logic         rx_rst_n = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         rate_sel = 1'b0;
  logic [191:0] afe_sample = '0;
  logic [31:0]  afe_margin = '0;
  logic [15:0]  cfg_in_data = '0;
  logic         cfg_in_valid = 1'b0;
  logic         cfg_out_ready = 1'b1;

  wire  [6:0]   afe_interp_code;
  wire  [5:0]   afe_margin_phase;
  wire  [4:0]   afe_margin_offset;
  wire  [63:0]  dec_data;
  wire          dec_valid;
  wire          rx_clk_out;
  wire          cfg_in_ready;
  wire  [15:0]  cfg_out_data;
  wire          cfg_out_valid;
  wire  [5:0]   scan_out;

  rxeq_lane dut (
    .rx_clk_a          (rx_clk_a),
    .rx_clk_b          (rx_clk_b),
    .afe_sample        (afe_sample),
    .afe_margin        (afe_margin),
    .afe_interp_code   (afe_interp_code),
    .afe_margin_phase  (afe_margin_phase),
    .afe_margin_offset (afe_margin_offset),
    .dec_data          (dec_data),
    .dec_valid         (dec_valid),
    .rx_clk_out        (rx_clk_out),
    .cfg_in_data       (cfg_in_data),
    .cfg_in_valid      (cfg_in_valid),
    .cfg_in_ready      (cfg_in_ready),
    .cfg_out_data      (cfg_out_data),
    .cfg_out_valid     (cfg_out_valid),
    .cfg_out_ready     (cfg_out_ready),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .rx_rst_n          (rx_rst_n),
    .rate_sel          (rate_sel),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // clocks, rx_clk_b divided from rx_clk_a behind a short delay as in the AFE
  always #(RX_A_HALF) rx_clk_a = !rx_clk_a;
  always #(CORE_HALF) core_clk = !core_clk;
  always #(SCAN_HALF) scan_clk = !scan_clk;

  always @(posedge rx_clk_a) begin
    rx_clk_b <= #(RX_B_DELAY) !rx_clk_b;
  end

  // known samples that change every cycle
  always @(posedge rx_clk_a) begin
    afe_sample <= #0.2 {6{afe_sample[31:0] * 32'd1103515245 + 32'd12345}};
    afe_margin <= #0.2 afe_sample[63:32];
  end

  // control outputs, every output but cfg_out_data
  wire [107:0] control = {afe_interp_code, afe_margin_phase, afe_margin_offset, dec_data, dec_valid, rx_clk_out,
    cfg_in_ready, cfg_out_valid, scan_out};

  bit      checking = 1'b0;
  int      unknown_count = 0;
  int      clock_edges = 0;
  int      valid_cycles = 0;
  realtime first_unknown = 0.0;

  task automatic report_unknown();
    if (unknown_count == 0) begin
      first_unknown = $realtime;
      $display("unknown at %0.3f ns: afe_interp_code %b afe_margin_phase %b afe_margin_offset %b dec_valid %b",
        $realtime, afe_interp_code, afe_margin_phase, afe_margin_offset, dec_valid);
      $display("  rx_clk_out %b cfg_in_ready %b cfg_out_valid %b scan_out %b dec_data %h", rx_clk_out,
        cfg_in_ready, cfg_out_valid, scan_out, dec_data);
    end
    unknown_count++;
  endtask

  // an unknown must last 1 ps to count, so that zero-time ordering between processes is not reported
  always @(control) begin
    if (checking) begin
      #0.001;
      if ($isunknown(control))
        report_unknown();
    end
  end

  always @(posedge rx_clk_out) begin
    if (checking) begin
      clock_edges++;
      if (dec_valid === 1'b1)
        valid_cycles++;
    end
  end

  initial begin
    if (!$value$plusargs("rate_sel=%b", rate_sel)) begin
      $display("FAIL reset-x rxeq_lane: no +rate_sel given");
      $finish;
    end

    #(RESET_TIME);
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    checking = 1'b1;
    if ($isunknown(control))
      report_unknown();

    #(CHECK_TIME);
    checking = 1'b0;
    $display("rxeq_lane rate_sel %0d: %0d rx_clk_out edges, dec_valid in %0d, checked for %0.1f ns after reset",
      rate_sel, clock_edges, valid_cycles, CHECK_TIME);
    $display("checked: afe_interp_code afe_margin_phase afe_margin_offset dec_data dec_valid rx_clk_out");
    $display("checked: cfg_in_ready cfg_out_valid scan_out");
    $display("free while not valid: cfg_out_data");
    if (clock_edges < MIN_CLOCK_EDGES / (rate_sel ? 2 : 1))
      $display("FAIL reset-x rxeq_lane rate_sel %0d: rx_clk_out gave %0d edges", rate_sel, clock_edges);
    else if (valid_cycles == 0)
      $display("FAIL reset-x rxeq_lane rate_sel %0d: dec_valid never rose, so the lane did not leave reset", rate_sel);
    else if (unknown_count > 0)
      $display("FAIL reset-x rxeq_lane rate_sel %0d: a control output was unknown %0d times, first at %0.3f ns",
        rate_sel, unknown_count, first_unknown);
    else
      $display("PASS reset-x rxeq_lane rate_sel %0d: no control output unknown", rate_sel);
    $finish;
  end

endmodule
