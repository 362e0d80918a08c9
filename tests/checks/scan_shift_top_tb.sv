`timescale 1ns/1ps

module scan_shift_top_tb;

  localparam int CHAINS = 52;
  localparam int MAX_CYCLES = 8192;
  localparam realtime SCAN_HALF = 5.0;

  logic                 core_clk = 1'b0;
  logic                 core_rst_n = 1'b1;
  logic [31:0]          mgmt_in_data = '0;
  logic                 mgmt_in_valid = 1'b0;
  logic                 mgmt_out_ready = 1'b0;
  logic                 scan_clk = 1'b0;
  logic                 scan_en = 1'b1;
  logic                 test_mode = 1'b1;
  logic [51:0]          scan_in = '0;
  logic [7:0]           rx_clk_a = '0;
  logic [7:0]           rx_clk_b = '0;
  logic [7:0][191:0]    afe_sample = '0;
  logic [7:0][31:0]     afe_margin = '0;
  logic [7:0]           rate_sel = '0;
  logic [7:0]           rx_rst_n = '1;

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

  // the functional clocks keep running, and test_mode must keep them off the trees
  always #1.0015 core_clk = !core_clk;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    initial begin
      #(0.113 * lane);
      forever begin
        #0.5 rx_clk_a[lane] = !rx_clk_a[lane];
      end
    end

    always @(posedge rx_clk_a[lane]) begin
      rx_clk_b[lane] <= #0.037 !rx_clk_b[lane];
    end
  end

  `include "scan_shift_checker.svh"

endmodule
