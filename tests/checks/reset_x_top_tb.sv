`timescale 1ns/1ps

module reset_x_top_tb;

  localparam realtime RX_A_HALF = 0.5;
  localparam realtime RX_B_DELAY = 0.037;
  localparam realtime CORE_HALF = 1.0015;
  localparam realtime SCAN_HALF = 5.0;
  localparam realtime RESET_TIME = 60.0;
  localparam realtime CHECK_TIME = 3000.0;
  localparam int MIN_CLOCK_EDGES = 1300;

  logic                 core_clk = 1'b0;
  logic                 core_rst_n = 1'b0;
  logic [31:0]          mgmt_in_data = '0;
  logic                 mgmt_in_valid = 1'b0;
  logic                 mgmt_out_ready = 1'b1;
  logic                 scan_clk = 1'b0;
  logic                 scan_en = 1'b0;
  logic                 test_mode = 1'b0;
  logic [51:0]          scan_in = '0;
  logic [7:0]           rx_clk_a = '0;
  logic [7:0]           rx_clk_b = '0;
  logic [7:0][191:0]    afe_sample = '0;
  logic [7:0][31:0]     afe_margin = '0;
  logic [7:0]           rx_rst_n = '0;

  // lanes 0 to 3 in mode A, 4 to 7 in mode B
  logic [7:0]           rate_sel = 8'hf0;

  wire                  mgmt_in_ready;
  wire  [31:0]          mgmt_out_data;
  wire                  mgmt_out_valid;
  wire  [51:0]          scan_out;
  wire  [7:0][6:0]      afe_interp_code;
  wire  [7:0][5:0]      afe_margin_phase;
  wire  [7:0][4:0]      afe_margin_offset;
  wire  [7:0][63:0]     dec_data;
  wire  [7:0]           dec_valid;
  wire  [7:0]           rx_clk_out;

  rxeq_top dut (
    .core_clk                (core_clk),
    .core_rst_n              (core_rst_n),
    .mgmt_in_data            (mgmt_in_data),
    .mgmt_in_valid           (mgmt_in_valid),
    .mgmt_in_ready           (mgmt_in_ready),
    .mgmt_out_data           (mgmt_out_data),
    .mgmt_out_valid          (mgmt_out_valid),
    .mgmt_out_ready          (mgmt_out_ready),
    .lane0_rx_clk_a          (rx_clk_a[0]),
    .lane0_rx_clk_b          (rx_clk_b[0]),
    .lane0_afe_sample        (afe_sample[0]),
    .lane0_afe_margin        (afe_margin[0]),
    .lane0_afe_interp_code   (afe_interp_code[0]),
    .lane0_afe_margin_phase  (afe_margin_phase[0]),
    .lane0_afe_margin_offset (afe_margin_offset[0]),
    .lane0_dec_data          (dec_data[0]),
    .lane0_dec_valid         (dec_valid[0]),
    .lane0_rx_clk_out        (rx_clk_out[0]),
    .lane0_rate_sel          (rate_sel[0]),
    .lane0_rx_rst_n          (rx_rst_n[0]),
    .lane1_rx_clk_a          (rx_clk_a[1]),
    .lane1_rx_clk_b          (rx_clk_b[1]),
    .lane1_afe_sample        (afe_sample[1]),
    .lane1_afe_margin        (afe_margin[1]),
    .lane1_afe_interp_code   (afe_interp_code[1]),
    .lane1_afe_margin_phase  (afe_margin_phase[1]),
    .lane1_afe_margin_offset (afe_margin_offset[1]),
    .lane1_dec_data          (dec_data[1]),
    .lane1_dec_valid         (dec_valid[1]),
    .lane1_rx_clk_out        (rx_clk_out[1]),
    .lane1_rate_sel          (rate_sel[1]),
    .lane1_rx_rst_n          (rx_rst_n[1]),
    .lane2_rx_clk_a          (rx_clk_a[2]),
    .lane2_rx_clk_b          (rx_clk_b[2]),
    .lane2_afe_sample        (afe_sample[2]),
    .lane2_afe_margin        (afe_margin[2]),
    .lane2_afe_interp_code   (afe_interp_code[2]),
    .lane2_afe_margin_phase  (afe_margin_phase[2]),
    .lane2_afe_margin_offset (afe_margin_offset[2]),
    .lane2_dec_data          (dec_data[2]),
    .lane2_dec_valid         (dec_valid[2]),
    .lane2_rx_clk_out        (rx_clk_out[2]),
    .lane2_rate_sel          (rate_sel[2]),
    .lane2_rx_rst_n          (rx_rst_n[2]),
    .lane3_rx_clk_a          (rx_clk_a[3]),
    .lane3_rx_clk_b          (rx_clk_b[3]),
    .lane3_afe_sample        (afe_sample[3]),
    .lane3_afe_margin        (afe_margin[3]),
    .lane3_afe_interp_code   (afe_interp_code[3]),
    .lane3_afe_margin_phase  (afe_margin_phase[3]),
    .lane3_afe_margin_offset (afe_margin_offset[3]),
    .lane3_dec_data          (dec_data[3]),
    .lane3_dec_valid         (dec_valid[3]),
    .lane3_rx_clk_out        (rx_clk_out[3]),
    .lane3_rate_sel          (rate_sel[3]),
    .lane3_rx_rst_n          (rx_rst_n[3]),
    .lane4_rx_clk_a          (rx_clk_a[4]),
    .lane4_rx_clk_b          (rx_clk_b[4]),
    .lane4_afe_sample        (afe_sample[4]),
    .lane4_afe_margin        (afe_margin[4]),
    .lane4_afe_interp_code   (afe_interp_code[4]),
    .lane4_afe_margin_phase  (afe_margin_phase[4]),
    .lane4_afe_margin_offset (afe_margin_offset[4]),
    .lane4_dec_data          (dec_data[4]),
    .lane4_dec_valid         (dec_valid[4]),
    .lane4_rx_clk_out        (rx_clk_out[4]),
    .lane4_rate_sel          (rate_sel[4]),
    .lane4_rx_rst_n          (rx_rst_n[4]),
    .lane5_rx_clk_a          (rx_clk_a[5]),
    .lane5_rx_clk_b          (rx_clk_b[5]),
    .lane5_afe_sample        (afe_sample[5]),
    .lane5_afe_margin        (afe_margin[5]),
    .lane5_afe_interp_code   (afe_interp_code[5]),
    .lane5_afe_margin_phase  (afe_margin_phase[5]),
    .lane5_afe_margin_offset (afe_margin_offset[5]),
    .lane5_dec_data          (dec_data[5]),
    .lane5_dec_valid         (dec_valid[5]),
    .lane5_rx_clk_out        (rx_clk_out[5]),
    .lane5_rate_sel          (rate_sel[5]),
    .lane5_rx_rst_n          (rx_rst_n[5]),
    .lane6_rx_clk_a          (rx_clk_a[6]),
    .lane6_rx_clk_b          (rx_clk_b[6]),
    .lane6_afe_sample        (afe_sample[6]),
    .lane6_afe_margin        (afe_margin[6]),
    .lane6_afe_interp_code   (afe_interp_code[6]),
    .lane6_afe_margin_phase  (afe_margin_phase[6]),
    .lane6_afe_margin_offset (afe_margin_offset[6]),
    .lane6_dec_data          (dec_data[6]),
    .lane6_dec_valid         (dec_valid[6]),
    .lane6_rx_clk_out        (rx_clk_out[6]),
    .lane6_rate_sel          (rate_sel[6]),
    .lane6_rx_rst_n          (rx_rst_n[6]),
    .lane7_rx_clk_a          (rx_clk_a[7]),
    .lane7_rx_clk_b          (rx_clk_b[7]),
    .lane7_afe_sample        (afe_sample[7]),
    .lane7_afe_margin        (afe_margin[7]),
    .lane7_afe_interp_code   (afe_interp_code[7]),
    .lane7_afe_margin_phase  (afe_margin_phase[7]),
    .lane7_afe_margin_offset (afe_margin_offset[7]),
    .lane7_dec_data          (dec_data[7]),
    .lane7_dec_valid         (dec_valid[7]),
    .lane7_rx_clk_out        (rx_clk_out[7]),
    .lane7_rate_sel          (rate_sel[7]),
    .lane7_rx_rst_n          (rx_rst_n[7]),
    .scan_clk                (scan_clk),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .scan_in                 (scan_in),
    .scan_out                (scan_out)
  );

  // clocks, each lane's rx_clk_a at its own phase, rx_clk_b divided from it behind a short delay
  always #(CORE_HALF) core_clk = !core_clk;
  always #(SCAN_HALF) scan_clk = !scan_clk;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    initial begin
      #(0.113 * lane);
      forever begin
        #(RX_A_HALF) rx_clk_a[lane] = !rx_clk_a[lane];
      end
    end

    always @(posedge rx_clk_a[lane]) begin
      rx_clk_b[lane] <= #(RX_B_DELAY) !rx_clk_b[lane];
    end

    // known samples that change every cycle
    always @(posedge rx_clk_a[lane]) begin
      afe_sample[lane] <= #0.2 {6{afe_sample[lane][31:0] * 32'd1103515245 + 32'(12345 + lane)}};
      afe_margin[lane] <= #0.2 afe_sample[lane][63:32];
    end
  end

  // control outputs, every output but mgmt_out_data
  wire [1058:0] control = {mgmt_in_ready, mgmt_out_valid, scan_out, afe_interp_code, afe_margin_phase,
    afe_margin_offset, dec_data, dec_valid, rx_clk_out};

  bit      checking = 1'b0;
  int      unknown_count = 0;
  int      clock_edges [8];
  int      valid_cycles [8];
  int      ready_cycles = 0;
  bit      short_run = 1'b0;
  realtime first_unknown = 0.0;

  task automatic report_unknown();
    if (unknown_count == 0) begin
      first_unknown = $realtime;
      $display("unknown at %0.3f ns: mgmt_in_ready %b mgmt_out_valid %b scan_out %b", $realtime, mgmt_in_ready,
        mgmt_out_valid, scan_out);
      for (int lane = 0; lane < 8; lane++) begin
        $display("  lane %0d: afe_interp_code %b afe_margin_phase %b afe_margin_offset %b dec_valid %b rx_clk_out %b",
          lane, afe_interp_code[lane], afe_margin_phase[lane], afe_margin_offset[lane], dec_valid[lane],
          rx_clk_out[lane]);
        $display("  lane %0d: dec_data %h", lane, dec_data[lane]);
      end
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

  for (genvar lane = 0; lane < 8; lane++) begin : g_count
    always @(posedge rx_clk_out[lane]) begin
      if (checking) begin
        clock_edges[lane]++;
        if (dec_valid[lane] === 1'b1)
          valid_cycles[lane]++;
      end
    end
  end

  always @(posedge core_clk) begin
    if (checking && mgmt_in_ready === 1'b1)
      ready_cycles++;
  end

  initial begin
    for (int lane = 0; lane < 8; lane++) begin
      clock_edges[lane] = 0;
      valid_cycles[lane] = 0;
    end

    #(RESET_TIME);
    rx_rst_n = '1;
    core_rst_n = 1'b1;
    checking = 1'b1;
    if ($isunknown(control))
      report_unknown();

    #(CHECK_TIME);
    checking = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      $display("rxeq_top lane %0d rate_sel %0d: %0d rx_clk_out edges, dec_valid in %0d", lane, rate_sel[lane],
        clock_edges[lane], valid_cycles[lane]);
      if (clock_edges[lane] < MIN_CLOCK_EDGES / (rate_sel[lane] ? 2 : 1) || valid_cycles[lane] == 0)
        short_run = 1'b1;
    end
    $display("rxeq_top: mgmt_in_ready high in %0d core_clk cycles, checked for %0.1f ns after reset", ready_cycles,
      CHECK_TIME);
    $display("checked: mgmt_in_ready mgmt_out_valid scan_out laneN_afe_interp_code laneN_afe_margin_phase");
    $display("checked: laneN_afe_margin_offset laneN_dec_data laneN_dec_valid laneN_rx_clk_out");
    $display("free while not valid: mgmt_out_data");
    if (short_run)
      $display("FAIL reset-x rxeq_top: a lane's clock did not run or its dec_valid never rose");
    else if (ready_cycles == 0)
      $display("FAIL reset-x rxeq_top: mgmt_in_ready never rose, so the top did not leave reset");
    else if (unknown_count > 0)
      $display("FAIL reset-x rxeq_top: a control output was unknown %0d times, first at %0.3f ns", unknown_count,
        first_unknown);
    else
      $display("PASS reset-x rxeq_top: no control output unknown");
    $finish;
  end

endmodule
