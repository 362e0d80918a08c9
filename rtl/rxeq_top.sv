module rxeq_top (
  input  logic          core_clk,
  input  logic          core_rst_n,

  input  logic [31:0]   mgmt_in_data,
  input  logic          mgmt_in_valid,
  output logic          mgmt_in_ready,
  output logic [31:0]   mgmt_out_data,
  output logic          mgmt_out_valid,
  input  logic          mgmt_out_ready,

  input  logic          lane0_rx_clk_a,
  input  logic          lane0_rx_clk_b,
  input  logic [191:0]  lane0_afe_sample,
  input  logic [31:0]   lane0_afe_margin,
  output logic [6:0]    lane0_afe_interp_code,
  output logic [5:0]    lane0_afe_margin_phase,
  output logic [4:0]    lane0_afe_margin_offset,
  output logic [63:0]   lane0_dec_data,
  output logic          lane0_dec_valid,
  output logic          lane0_rx_clk_out,
  input  logic          lane0_rate_sel,
  input  logic          lane0_rx_rst_n,

  input  logic          lane1_rx_clk_a,
  input  logic          lane1_rx_clk_b,
  input  logic [191:0]  lane1_afe_sample,
  input  logic [31:0]   lane1_afe_margin,
  output logic [6:0]    lane1_afe_interp_code,
  output logic [5:0]    lane1_afe_margin_phase,
  output logic [4:0]    lane1_afe_margin_offset,
  output logic [63:0]   lane1_dec_data,
  output logic          lane1_dec_valid,
  output logic          lane1_rx_clk_out,
  input  logic          lane1_rate_sel,
  input  logic          lane1_rx_rst_n,

  input  logic          lane2_rx_clk_a,
  input  logic          lane2_rx_clk_b,
  input  logic [191:0]  lane2_afe_sample,
  input  logic [31:0]   lane2_afe_margin,
  output logic [6:0]    lane2_afe_interp_code,
  output logic [5:0]    lane2_afe_margin_phase,
  output logic [4:0]    lane2_afe_margin_offset,
  output logic [63:0]   lane2_dec_data,
  output logic          lane2_dec_valid,
  output logic          lane2_rx_clk_out,
  input  logic          lane2_rate_sel,
  input  logic          lane2_rx_rst_n,

  input  logic          lane3_rx_clk_a,
  input  logic          lane3_rx_clk_b,
  input  logic [191:0]  lane3_afe_sample,
  input  logic [31:0]   lane3_afe_margin,
  output logic [6:0]    lane3_afe_interp_code,
  output logic [5:0]    lane3_afe_margin_phase,
  output logic [4:0]    lane3_afe_margin_offset,
  output logic [63:0]   lane3_dec_data,
  output logic          lane3_dec_valid,
  output logic          lane3_rx_clk_out,
  input  logic          lane3_rate_sel,
  input  logic          lane3_rx_rst_n,

  input  logic          lane4_rx_clk_a,
  input  logic          lane4_rx_clk_b,
  input  logic [191:0]  lane4_afe_sample,
  input  logic [31:0]   lane4_afe_margin,
  output logic [6:0]    lane4_afe_interp_code,
  output logic [5:0]    lane4_afe_margin_phase,
  output logic [4:0]    lane4_afe_margin_offset,
  output logic [63:0]   lane4_dec_data,
  output logic          lane4_dec_valid,
  output logic          lane4_rx_clk_out,
  input  logic          lane4_rate_sel,
  input  logic          lane4_rx_rst_n,

  input  logic          lane5_rx_clk_a,
  input  logic          lane5_rx_clk_b,
  input  logic [191:0]  lane5_afe_sample,
  input  logic [31:0]   lane5_afe_margin,
  output logic [6:0]    lane5_afe_interp_code,
  output logic [5:0]    lane5_afe_margin_phase,
  output logic [4:0]    lane5_afe_margin_offset,
  output logic [63:0]   lane5_dec_data,
  output logic          lane5_dec_valid,
  output logic          lane5_rx_clk_out,
  input  logic          lane5_rate_sel,
  input  logic          lane5_rx_rst_n,

  input  logic          lane6_rx_clk_a,
  input  logic          lane6_rx_clk_b,
  input  logic [191:0]  lane6_afe_sample,
  input  logic [31:0]   lane6_afe_margin,
  output logic [6:0]    lane6_afe_interp_code,
  output logic [5:0]    lane6_afe_margin_phase,
  output logic [4:0]    lane6_afe_margin_offset,
  output logic [63:0]   lane6_dec_data,
  output logic          lane6_dec_valid,
  output logic          lane6_rx_clk_out,
  input  logic          lane6_rate_sel,
  input  logic          lane6_rx_rst_n,

  input  logic          lane7_rx_clk_a,
  input  logic          lane7_rx_clk_b,
  input  logic [191:0]  lane7_afe_sample,
  input  logic [31:0]   lane7_afe_margin,
  output logic [6:0]    lane7_afe_interp_code,
  output logic [5:0]    lane7_afe_margin_phase,
  output logic [4:0]    lane7_afe_margin_offset,
  output logic [63:0]   lane7_dec_data,
  output logic          lane7_dec_valid,
  output logic          lane7_rx_clk_out,
  input  logic          lane7_rate_sel,
  input  logic          lane7_rx_rst_n,

  input  logic          scan_clk,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [51:0]   scan_in,
  output logic [51:0]   scan_out
);

  logic              clk;
  logic              port_rst;
  logic              rst;

  logic [7:0][15:0]  cfg_in_data;
  logic [7:0]        cfg_in_valid;
  logic [7:0]        cfg_in_ready;
  logic [7:0][15:0]  cfg_out_data;
  logic [7:0]        cfg_out_valid;
  logic [7:0]        cfg_out_ready;

  logic              request_write;
  logic              request_clear;
  logic [7:0]        request_address;
  logic [15:0]       request_data;
  logic [7:0]        link_request_valid;
  logic [7:0]        link_request_ready;
  logic [7:0]        map_request_valid;
  logic [7:0]        map_request_ready;
  logic [7:0]        map_initialized;
  logic [1:0]        group_initialized;
  logic              maps_initialized;

  logic [7:0]        report_valid;
  logic [7:0][5:0]   report_phase;
  logic [7:0][4:0]   report_offset;
  logic [7:0][15:0]  report_errors;
  logic [7:0]        report_ready;

  logic [16:0]       source_valid;
  logic [16:0][31:0] source_data;
  logic [16:0]       source_last;
  logic [16:0]       source_ready;

  // core clock and reset
  rxeq_core_clock_mux u_core_clock_mux (
    .core_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk)
  );

  rxeq_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .port_rst  (port_rst),
    .rst       (rst)
  );

  // management requests
  rxeq_packet_decoder u_decoder (
    .clk                (clk),
    .port_rst           (port_rst),
    .rst                (rst),
    .mgmt_in_data       (mgmt_in_data),
    .mgmt_in_valid      (mgmt_in_valid),
    .mgmt_in_ready      (mgmt_in_ready),
    .maps_initialized   (maps_initialized),
    .request_write      (request_write),
    .request_clear      (request_clear),
    .request_address    (request_address),
    .request_data       (request_data),
    .link_request_valid (link_request_valid),
    .link_request_ready (link_request_ready),
    .map_request_valid  (map_request_valid),
    .map_request_ready  (map_request_ready),
    .error_valid        (source_valid[16]),
    .error_data         (source_data[16]),
    .error_ready        (source_ready[16])
  );

  assign source_last[16] = 1'b1;

  // the maps stand at both ends of the die, so their start-up flags are joined in two registered steps, one beside
  // each SRAM group and one beside the decoder
  always_ff @(posedge clk) begin
    if (rst) begin
      group_initialized <= 2'b00;
      maps_initialized <= 1'b0;
    end else begin
      group_initialized[0] <= &map_initialized[3:0];
      group_initialized[1] <= &map_initialized[7:4];
      maps_initialized <= &group_initialized;
    end
  end

  // lanes
  rxeq_lane u_lane0 (
    .rx_clk_a          (lane0_rx_clk_a),
    .rx_clk_b          (lane0_rx_clk_b),
    .afe_sample        (lane0_afe_sample),
    .afe_margin        (lane0_afe_margin),
    .afe_interp_code   (lane0_afe_interp_code),
    .afe_margin_phase  (lane0_afe_margin_phase),
    .afe_margin_offset (lane0_afe_margin_offset),
    .dec_data          (lane0_dec_data),
    .dec_valid         (lane0_dec_valid),
    .rx_clk_out        (lane0_rx_clk_out),
    .cfg_in_data       (cfg_in_data[0]),
    .cfg_in_valid      (cfg_in_valid[0]),
    .cfg_in_ready      (cfg_in_ready[0]),
    .cfg_out_data      (cfg_out_data[0]),
    .cfg_out_valid     (cfg_out_valid[0]),
    .cfg_out_ready     (cfg_out_ready[0]),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .rx_rst_n          (lane0_rx_rst_n),
    .rate_sel          (lane0_rate_sel),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[5:0]),
    .scan_out          (scan_out[5:0])
  );

  rxeq_lane u_lane1 (
    .rx_clk_a          (lane1_rx_clk_a),
    .rx_clk_b          (lane1_rx_clk_b),
    .afe_sample        (lane1_afe_sample),
    .afe_margin        (lane1_afe_margin),
    .afe_interp_code   (lane1_afe_interp_code),
    .afe_margin_phase  (lane1_afe_margin_phase),
    .afe_margin_offset (lane1_afe_margin_offset),
    .dec_data          (lane1_dec_data),
    .dec_valid         (lane1_dec_valid),
    .rx_clk_out        (lane1_rx_clk_out),
    .cfg_in_data       (cfg_in_data[1]),
    .cfg_in_valid      (cfg_in_valid[1]),
    .cfg_in_ready      (cfg_in_ready[1]),
    .cfg_out_data      (cfg_out_data[1]),
    .cfg_out_valid     (cfg_out_valid[1]),
    .cfg_out_ready     (cfg_out_ready[1]),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .rx_rst_n          (lane1_rx_rst_n),
    .rate_sel          (lane1_rate_sel),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[11:6]),
    .scan_out          (scan_out[11:6])
  );

  rxeq_lane u_lane2 (
    .rx_clk_a          (lane2_rx_clk_a),
    .rx_clk_b          (lane2_rx_clk_b),
    .afe_sample        (lane2_afe_sample),
    .afe_margin        (lane2_afe_margin),
    .afe_interp_code   (lane2_afe_interp_code),
    .afe_margin_phase  (lane2_afe_margin_phase),
    .afe_margin_offset (lane2_afe_margin_offset),
    .dec_data          (lane2_dec_data),
    .dec_valid         (lane2_dec_valid),
    .rx_clk_out        (lane2_rx_clk_out),
    .cfg_in_data       (cfg_in_data[2]),
    .cfg_in_valid      (cfg_in_valid[2]),
    .cfg_in_ready      (cfg_in_ready[2]),
    .cfg_out_data      (cfg_out_data[2]),
    .cfg_out_valid     (cfg_out_valid[2]),
    .cfg_out_ready     (cfg_out_ready[2]),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .rx_rst_n          (lane2_rx_rst_n),
    .rate_sel          (lane2_rate_sel),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[17:12]),
    .scan_out          (scan_out[17:12])
  );

  rxeq_lane u_lane3 (
    .rx_clk_a          (lane3_rx_clk_a),
    .rx_clk_b          (lane3_rx_clk_b),
    .afe_sample        (lane3_afe_sample),
    .afe_margin        (lane3_afe_margin),
    .afe_interp_code   (lane3_afe_interp_code),
    .afe_margin_phase  (lane3_afe_margin_phase),
    .afe_margin_offset (lane3_afe_margin_offset),
    .dec_data          (lane3_dec_data),
    .dec_valid         (lane3_dec_valid),
    .rx_clk_out        (lane3_rx_clk_out),
    .cfg_in_data       (cfg_in_data[3]),
    .cfg_in_valid      (cfg_in_valid[3]),
    .cfg_in_ready      (cfg_in_ready[3]),
    .cfg_out_data      (cfg_out_data[3]),
    .cfg_out_valid     (cfg_out_valid[3]),
    .cfg_out_ready     (cfg_out_ready[3]),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .rx_rst_n          (lane3_rx_rst_n),
    .rate_sel          (lane3_rate_sel),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[23:18]),
    .scan_out          (scan_out[23:18])
  );

  rxeq_lane u_lane4 (
    .rx_clk_a          (lane4_rx_clk_a),
    .rx_clk_b          (lane4_rx_clk_b),
    .afe_sample        (lane4_afe_sample),
    .afe_margin        (lane4_afe_margin),
    .afe_interp_code   (lane4_afe_interp_code),
    .afe_margin_phase  (lane4_afe_margin_phase),
    .afe_margin_offset (lane4_afe_margin_offset),
    .dec_data          (lane4_dec_data),
    .dec_valid         (lane4_dec_valid),
    .rx_clk_out        (lane4_rx_clk_out),
    .cfg_in_data       (cfg_in_data[4]),
    .cfg_in_valid      (cfg_in_valid[4]),
    .cfg_in_ready      (cfg_in_ready[4]),
    .cfg_out_data      (cfg_out_data[4]),
    .cfg_out_valid     (cfg_out_valid[4]),
    .cfg_out_ready     (cfg_out_ready[4]),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .rx_rst_n          (lane4_rx_rst_n),
    .rate_sel          (lane4_rate_sel),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[29:24]),
    .scan_out          (scan_out[29:24])
  );

  rxeq_lane u_lane5 (
    .rx_clk_a          (lane5_rx_clk_a),
    .rx_clk_b          (lane5_rx_clk_b),
    .afe_sample        (lane5_afe_sample),
    .afe_margin        (lane5_afe_margin),
    .afe_interp_code   (lane5_afe_interp_code),
    .afe_margin_phase  (lane5_afe_margin_phase),
    .afe_margin_offset (lane5_afe_margin_offset),
    .dec_data          (lane5_dec_data),
    .dec_valid         (lane5_dec_valid),
    .rx_clk_out        (lane5_rx_clk_out),
    .cfg_in_data       (cfg_in_data[5]),
    .cfg_in_valid      (cfg_in_valid[5]),
    .cfg_in_ready      (cfg_in_ready[5]),
    .cfg_out_data      (cfg_out_data[5]),
    .cfg_out_valid     (cfg_out_valid[5]),
    .cfg_out_ready     (cfg_out_ready[5]),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .rx_rst_n          (lane5_rx_rst_n),
    .rate_sel          (lane5_rate_sel),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[35:30]),
    .scan_out          (scan_out[35:30])
  );

  rxeq_lane u_lane6 (
    .rx_clk_a          (lane6_rx_clk_a),
    .rx_clk_b          (lane6_rx_clk_b),
    .afe_sample        (lane6_afe_sample),
    .afe_margin        (lane6_afe_margin),
    .afe_interp_code   (lane6_afe_interp_code),
    .afe_margin_phase  (lane6_afe_margin_phase),
    .afe_margin_offset (lane6_afe_margin_offset),
    .dec_data          (lane6_dec_data),
    .dec_valid         (lane6_dec_valid),
    .rx_clk_out        (lane6_rx_clk_out),
    .cfg_in_data       (cfg_in_data[6]),
    .cfg_in_valid      (cfg_in_valid[6]),
    .cfg_in_ready      (cfg_in_ready[6]),
    .cfg_out_data      (cfg_out_data[6]),
    .cfg_out_valid     (cfg_out_valid[6]),
    .cfg_out_ready     (cfg_out_ready[6]),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .rx_rst_n          (lane6_rx_rst_n),
    .rate_sel          (lane6_rate_sel),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[41:36]),
    .scan_out          (scan_out[41:36])
  );

  rxeq_lane u_lane7 (
    .rx_clk_a          (lane7_rx_clk_a),
    .rx_clk_b          (lane7_rx_clk_b),
    .afe_sample        (lane7_afe_sample),
    .afe_margin        (lane7_afe_margin),
    .afe_interp_code   (lane7_afe_interp_code),
    .afe_margin_phase  (lane7_afe_margin_phase),
    .afe_margin_offset (lane7_afe_margin_offset),
    .dec_data          (lane7_dec_data),
    .dec_valid         (lane7_dec_valid),
    .rx_clk_out        (lane7_rx_clk_out),
    .cfg_in_data       (cfg_in_data[7]),
    .cfg_in_valid      (cfg_in_valid[7]),
    .cfg_in_ready      (cfg_in_ready[7]),
    .cfg_out_data      (cfg_out_data[7]),
    .cfg_out_valid     (cfg_out_valid[7]),
    .cfg_out_ready     (cfg_out_ready[7]),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .rx_rst_n          (lane7_rx_rst_n),
    .rate_sel          (lane7_rate_sel),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[47:42]),
    .scan_out          (scan_out[47:42])
  );

  // configuration links
  rxeq_lane_link #(
    .LANE_INDEX (0)
  ) u_link0 (
    .clk             (clk),
    .port_rst        (port_rst),
    .rst             (rst),
    .request_valid   (link_request_valid[0]),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_ready   (link_request_ready[0]),
    .cfg_in_data     (cfg_in_data[0]),
    .cfg_in_valid    (cfg_in_valid[0]),
    .cfg_in_ready    (cfg_in_ready[0]),
    .cfg_out_data    (cfg_out_data[0]),
    .cfg_out_valid   (cfg_out_valid[0]),
    .cfg_out_ready   (cfg_out_ready[0]),
    .response_valid  (source_valid[0]),
    .response_data   (source_data[0]),
    .response_ready  (source_ready[0]),
    .report_valid    (report_valid[0]),
    .report_phase    (report_phase[0]),
    .report_offset   (report_offset[0]),
    .report_errors   (report_errors[0]),
    .report_ready    (report_ready[0])
  );

  rxeq_lane_link #(
    .LANE_INDEX (1)
  ) u_link1 (
    .clk             (clk),
    .port_rst        (port_rst),
    .rst             (rst),
    .request_valid   (link_request_valid[1]),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_ready   (link_request_ready[1]),
    .cfg_in_data     (cfg_in_data[1]),
    .cfg_in_valid    (cfg_in_valid[1]),
    .cfg_in_ready    (cfg_in_ready[1]),
    .cfg_out_data    (cfg_out_data[1]),
    .cfg_out_valid   (cfg_out_valid[1]),
    .cfg_out_ready   (cfg_out_ready[1]),
    .response_valid  (source_valid[1]),
    .response_data   (source_data[1]),
    .response_ready  (source_ready[1]),
    .report_valid    (report_valid[1]),
    .report_phase    (report_phase[1]),
    .report_offset   (report_offset[1]),
    .report_errors   (report_errors[1]),
    .report_ready    (report_ready[1])
  );

  rxeq_lane_link #(
    .LANE_INDEX (2)
  ) u_link2 (
    .clk             (clk),
    .port_rst        (port_rst),
    .rst             (rst),
    .request_valid   (link_request_valid[2]),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_ready   (link_request_ready[2]),
    .cfg_in_data     (cfg_in_data[2]),
    .cfg_in_valid    (cfg_in_valid[2]),
    .cfg_in_ready    (cfg_in_ready[2]),
    .cfg_out_data    (cfg_out_data[2]),
    .cfg_out_valid   (cfg_out_valid[2]),
    .cfg_out_ready   (cfg_out_ready[2]),
    .response_valid  (source_valid[2]),
    .response_data   (source_data[2]),
    .response_ready  (source_ready[2]),
    .report_valid    (report_valid[2]),
    .report_phase    (report_phase[2]),
    .report_offset   (report_offset[2]),
    .report_errors   (report_errors[2]),
    .report_ready    (report_ready[2])
  );

  rxeq_lane_link #(
    .LANE_INDEX (3)
  ) u_link3 (
    .clk             (clk),
    .port_rst        (port_rst),
    .rst             (rst),
    .request_valid   (link_request_valid[3]),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_ready   (link_request_ready[3]),
    .cfg_in_data     (cfg_in_data[3]),
    .cfg_in_valid    (cfg_in_valid[3]),
    .cfg_in_ready    (cfg_in_ready[3]),
    .cfg_out_data    (cfg_out_data[3]),
    .cfg_out_valid   (cfg_out_valid[3]),
    .cfg_out_ready   (cfg_out_ready[3]),
    .response_valid  (source_valid[3]),
    .response_data   (source_data[3]),
    .response_ready  (source_ready[3]),
    .report_valid    (report_valid[3]),
    .report_phase    (report_phase[3]),
    .report_offset   (report_offset[3]),
    .report_errors   (report_errors[3]),
    .report_ready    (report_ready[3])
  );

  rxeq_lane_link #(
    .LANE_INDEX (4)
  ) u_link4 (
    .clk             (clk),
    .port_rst        (port_rst),
    .rst             (rst),
    .request_valid   (link_request_valid[4]),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_ready   (link_request_ready[4]),
    .cfg_in_data     (cfg_in_data[4]),
    .cfg_in_valid    (cfg_in_valid[4]),
    .cfg_in_ready    (cfg_in_ready[4]),
    .cfg_out_data    (cfg_out_data[4]),
    .cfg_out_valid   (cfg_out_valid[4]),
    .cfg_out_ready   (cfg_out_ready[4]),
    .response_valid  (source_valid[4]),
    .response_data   (source_data[4]),
    .response_ready  (source_ready[4]),
    .report_valid    (report_valid[4]),
    .report_phase    (report_phase[4]),
    .report_offset   (report_offset[4]),
    .report_errors   (report_errors[4]),
    .report_ready    (report_ready[4])
  );

  rxeq_lane_link #(
    .LANE_INDEX (5)
  ) u_link5 (
    .clk             (clk),
    .port_rst        (port_rst),
    .rst             (rst),
    .request_valid   (link_request_valid[5]),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_ready   (link_request_ready[5]),
    .cfg_in_data     (cfg_in_data[5]),
    .cfg_in_valid    (cfg_in_valid[5]),
    .cfg_in_ready    (cfg_in_ready[5]),
    .cfg_out_data    (cfg_out_data[5]),
    .cfg_out_valid   (cfg_out_valid[5]),
    .cfg_out_ready   (cfg_out_ready[5]),
    .response_valid  (source_valid[5]),
    .response_data   (source_data[5]),
    .response_ready  (source_ready[5]),
    .report_valid    (report_valid[5]),
    .report_phase    (report_phase[5]),
    .report_offset   (report_offset[5]),
    .report_errors   (report_errors[5]),
    .report_ready    (report_ready[5])
  );

  rxeq_lane_link #(
    .LANE_INDEX (6)
  ) u_link6 (
    .clk             (clk),
    .port_rst        (port_rst),
    .rst             (rst),
    .request_valid   (link_request_valid[6]),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_ready   (link_request_ready[6]),
    .cfg_in_data     (cfg_in_data[6]),
    .cfg_in_valid    (cfg_in_valid[6]),
    .cfg_in_ready    (cfg_in_ready[6]),
    .cfg_out_data    (cfg_out_data[6]),
    .cfg_out_valid   (cfg_out_valid[6]),
    .cfg_out_ready   (cfg_out_ready[6]),
    .response_valid  (source_valid[6]),
    .response_data   (source_data[6]),
    .response_ready  (source_ready[6]),
    .report_valid    (report_valid[6]),
    .report_phase    (report_phase[6]),
    .report_offset   (report_offset[6]),
    .report_errors   (report_errors[6]),
    .report_ready    (report_ready[6])
  );

  rxeq_lane_link #(
    .LANE_INDEX (7)
  ) u_link7 (
    .clk             (clk),
    .port_rst        (port_rst),
    .rst             (rst),
    .request_valid   (link_request_valid[7]),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_ready   (link_request_ready[7]),
    .cfg_in_data     (cfg_in_data[7]),
    .cfg_in_valid    (cfg_in_valid[7]),
    .cfg_in_ready    (cfg_in_ready[7]),
    .cfg_out_data    (cfg_out_data[7]),
    .cfg_out_valid   (cfg_out_valid[7]),
    .cfg_out_ready   (cfg_out_ready[7]),
    .response_valid  (source_valid[7]),
    .response_data   (source_data[7]),
    .response_ready  (source_ready[7]),
    .report_valid    (report_valid[7]),
    .report_phase    (report_phase[7]),
    .report_offset   (report_offset[7]),
    .report_errors   (report_errors[7]),
    .report_ready    (report_ready[7])
  );

  assign source_last[7:0] = 8'hFF;

  // eye-map engines
  rxeq_eyemap_engine #(
    .MAP_INDEX (0)
  ) u_eyemap0 (
    .clk             (clk),
    .rst             (rst),
    .report_valid    (report_valid[0]),
    .report_phase    (report_phase[0]),
    .report_offset   (report_offset[0]),
    .report_errors   (report_errors[0]),
    .report_ready    (report_ready[0]),
    .request_valid   (map_request_valid[0]),
    .request_clear   (request_clear),
    .request_address (request_address),
    .request_ready   (map_request_ready[0]),
    .response_valid  (source_valid[8]),
    .response_data   (source_data[8]),
    .response_last   (source_last[8]),
    .response_ready  (source_ready[8]),
    .initialized     (map_initialized[0])
  );

  rxeq_eyemap_engine #(
    .MAP_INDEX (1)
  ) u_eyemap1 (
    .clk             (clk),
    .rst             (rst),
    .report_valid    (report_valid[1]),
    .report_phase    (report_phase[1]),
    .report_offset   (report_offset[1]),
    .report_errors   (report_errors[1]),
    .report_ready    (report_ready[1]),
    .request_valid   (map_request_valid[1]),
    .request_clear   (request_clear),
    .request_address (request_address),
    .request_ready   (map_request_ready[1]),
    .response_valid  (source_valid[9]),
    .response_data   (source_data[9]),
    .response_last   (source_last[9]),
    .response_ready  (source_ready[9]),
    .initialized     (map_initialized[1])
  );

  rxeq_eyemap_engine #(
    .MAP_INDEX (2)
  ) u_eyemap2 (
    .clk             (clk),
    .rst             (rst),
    .report_valid    (report_valid[2]),
    .report_phase    (report_phase[2]),
    .report_offset   (report_offset[2]),
    .report_errors   (report_errors[2]),
    .report_ready    (report_ready[2]),
    .request_valid   (map_request_valid[2]),
    .request_clear   (request_clear),
    .request_address (request_address),
    .request_ready   (map_request_ready[2]),
    .response_valid  (source_valid[10]),
    .response_data   (source_data[10]),
    .response_last   (source_last[10]),
    .response_ready  (source_ready[10]),
    .initialized     (map_initialized[2])
  );

  rxeq_eyemap_engine #(
    .MAP_INDEX (3)
  ) u_eyemap3 (
    .clk             (clk),
    .rst             (rst),
    .report_valid    (report_valid[3]),
    .report_phase    (report_phase[3]),
    .report_offset   (report_offset[3]),
    .report_errors   (report_errors[3]),
    .report_ready    (report_ready[3]),
    .request_valid   (map_request_valid[3]),
    .request_clear   (request_clear),
    .request_address (request_address),
    .request_ready   (map_request_ready[3]),
    .response_valid  (source_valid[11]),
    .response_data   (source_data[11]),
    .response_last   (source_last[11]),
    .response_ready  (source_ready[11]),
    .initialized     (map_initialized[3])
  );

  rxeq_eyemap_engine #(
    .MAP_INDEX (4)
  ) u_eyemap4 (
    .clk             (clk),
    .rst             (rst),
    .report_valid    (report_valid[4]),
    .report_phase    (report_phase[4]),
    .report_offset   (report_offset[4]),
    .report_errors   (report_errors[4]),
    .report_ready    (report_ready[4]),
    .request_valid   (map_request_valid[4]),
    .request_clear   (request_clear),
    .request_address (request_address),
    .request_ready   (map_request_ready[4]),
    .response_valid  (source_valid[12]),
    .response_data   (source_data[12]),
    .response_last   (source_last[12]),
    .response_ready  (source_ready[12]),
    .initialized     (map_initialized[4])
  );

  rxeq_eyemap_engine #(
    .MAP_INDEX (5)
  ) u_eyemap5 (
    .clk             (clk),
    .rst             (rst),
    .report_valid    (report_valid[5]),
    .report_phase    (report_phase[5]),
    .report_offset   (report_offset[5]),
    .report_errors   (report_errors[5]),
    .report_ready    (report_ready[5]),
    .request_valid   (map_request_valid[5]),
    .request_clear   (request_clear),
    .request_address (request_address),
    .request_ready   (map_request_ready[5]),
    .response_valid  (source_valid[13]),
    .response_data   (source_data[13]),
    .response_last   (source_last[13]),
    .response_ready  (source_ready[13]),
    .initialized     (map_initialized[5])
  );

  rxeq_eyemap_engine #(
    .MAP_INDEX (6)
  ) u_eyemap6 (
    .clk             (clk),
    .rst             (rst),
    .report_valid    (report_valid[6]),
    .report_phase    (report_phase[6]),
    .report_offset   (report_offset[6]),
    .report_errors   (report_errors[6]),
    .report_ready    (report_ready[6]),
    .request_valid   (map_request_valid[6]),
    .request_clear   (request_clear),
    .request_address (request_address),
    .request_ready   (map_request_ready[6]),
    .response_valid  (source_valid[14]),
    .response_data   (source_data[14]),
    .response_last   (source_last[14]),
    .response_ready  (source_ready[14]),
    .initialized     (map_initialized[6])
  );

  rxeq_eyemap_engine #(
    .MAP_INDEX (7)
  ) u_eyemap7 (
    .clk             (clk),
    .rst             (rst),
    .report_valid    (report_valid[7]),
    .report_phase    (report_phase[7]),
    .report_offset   (report_offset[7]),
    .report_errors   (report_errors[7]),
    .report_ready    (report_ready[7]),
    .request_valid   (map_request_valid[7]),
    .request_clear   (request_clear),
    .request_address (request_address),
    .request_ready   (map_request_ready[7]),
    .response_valid  (source_valid[15]),
    .response_data   (source_data[15]),
    .response_last   (source_last[15]),
    .response_ready  (source_ready[15]),
    .initialized     (map_initialized[7])
  );

  // management responses
  rxeq_packet_encoder u_encoder (
    .clk            (clk),
    .port_rst       (port_rst),
    .rst            (rst),
    .source_valid   (source_valid),
    .source_data    (source_data),
    .source_last    (source_last),
    .source_ready   (source_ready),
    .mgmt_out_data  (mgmt_out_data),
    .mgmt_out_valid (mgmt_out_valid),
    .mgmt_out_ready (mgmt_out_ready)
  );

  // chains are not stitched yet
  assign scan_out[51:48] = 4'd0;

endmodule
