`timescale 1ns/1ps

module scan_shift_lane_tb;

  localparam int CHAINS = 6;
  localparam int MAX_CYCLES = 8192;
  localparam realtime SCAN_HALF = 5.0;

  logic         rx_clk_a = 1'b0;
  logic         rx_clk_b = 1'b0;
  logic         core_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [5:0]   scan_in = '0;
  logic         rx_rst_n = 1'b1;
  logic         core_rst_n = 1'b1;
  logic         rate_sel = 1'b0;
  logic [191:0] afe_sample = '0;
  logic [31:0]  afe_margin = '0;
  logic [15:0]  cfg_in_data = '0;
  logic         cfg_in_valid = 1'b0;
  logic         cfg_out_ready = 1'b0;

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

  // the functional clocks keep running, and test_mode must keep them off the tree
  always #0.5 rx_clk_a = !rx_clk_a;
  always @(posedge rx_clk_a) rx_clk_b <= #0.037 !rx_clk_b;
  always #1.0015 core_clk = !core_clk;

  `include "scan_shift_checker.svh"

endmodule
