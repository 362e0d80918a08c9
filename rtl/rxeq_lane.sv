module rxeq_lane (
  input  logic         rx_clk_a,
  input  logic         rx_clk_b,
  input  logic [191:0] afe_sample,
  input  logic [31:0]  afe_margin,
  output logic [6:0]   afe_interp_code,
  output logic [5:0]   afe_margin_phase,
  output logic [4:0]   afe_margin_offset,
  output logic [63:0]  dec_data,
  output logic         dec_valid,
  output logic         rx_clk_out,
  input  logic [15:0]  cfg_in_data,
  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  output logic [15:0]  cfg_out_data,
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_rst_n,
  input  logic         rate_sel,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);

  // clocks
  logic rx_clk;
  logic core_clock;
  logic adaptation_clk;
  logic margining_clk;
  logic clock_select;

  rxeq_clock_switch u_clock_switch (
    .rx_clk_a(rx_clk_a),
    .rx_clk_b(rx_clk_b),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .select(clock_select),
    .clk_out(rx_clk)
  );

  assign rx_clk_out = rx_clk;

  rxeq_core_clock_mux u_core_clock_mux (
    .core_clk(core_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(core_clock)
  );

  // resets
  logic rx_rst;
  logic core_port_rst;
  logic core_rst;

  rxeq_reset_sync u_rx_reset (
    .clk(rx_clk),
    .rst_n(rx_rst_n),
    .test_mode(test_mode),
    .port_rst(),
    .rst(rx_rst)
  );

  rxeq_reset_sync u_core_reset (
    .clk(core_clock),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .port_rst(core_port_rst),
    .rst(core_rst)
  );

  // rate select, which must keep running through reset
  logic rate_sync;

  rxeq_sync u_rate_sync (
    .clk(rx_clk),
    .rst(1'b0),
    .d(rate_sel),
    .q(rate_sync)
  );

  // rate switch and restart sequence
  logic mode;
  logic load_mode;
  logic flush;
  logic capture_valid;
  logic hold;
  logic load;
  logic switching;
  logic abort_scan;
  logic restart;

  rxeq_rate_sequencer u_sequencer (
    .clk(rx_clk),
    .rst(rx_rst),
    .rate_sync(rate_sync),
    .restart(restart),
    .clock_select(clock_select),
    .mode(mode),
    .load_mode(load_mode),
    .flush(flush),
    .capture_valid(capture_valid),
    .hold(hold),
    .load(load),
    .switching(switching),
    .abort_scan(abort_scan)
  );

  // datapath
  logic [4:0]   c_pre;
  logic [6:0]   h1;
  logic [7:0]   level;
  logic [9:0]   level_times_three;
  logic [6:0]   dc;
  logic [159:0] tap_y;
  logic [31:0]  margin_word;

  rxeq_datapath u_datapath (
    .clk(rx_clk),
    .rst(rx_rst),
    .afe_sample(afe_sample),
    .afe_margin(afe_margin),
    .capture_valid(capture_valid),
    .flush(flush),
    .mode(mode),
    .c_pre(c_pre),
    .h1(h1),
    .level(level),
    .dc(dc),
    .dec_data(dec_data),
    .dec_valid(dec_valid),
    .tap_y(tap_y),
    .margin_word(margin_word)
  );

  // register fields
  logic        adapt_enable;
  logic        adapt_freeze;
  logic        tr_enable;
  logic [15:0] startup_len;
  logic [7:0]  step_ffe;
  logic [7:0]  step_dfe;
  logic [7:0]  step_level;
  logic [7:0]  step_dc;
  logic [9:0]  rca_target;
  logic [4:0]  preset_c_pre;
  logic [6:0]  preset_h1;
  logic [7:0]  preset_level;
  logic [6:0]  preset_dc;
  logic [6:0]  preset_phase;
  logic [5:0]  tr_kp;
  logic [3:0]  tr_ki;
  logic [6:0]  tr_post_target;
  logic [5:0]  margin_phase_first;
  logic [5:0]  margin_phase_last;
  logic [4:0]  margin_offset_first;
  logic [4:0]  margin_offset_last;
  logic [7:0]  margin_settle;
  logic [15:0] margin_dwell;
  logic [7:0]  margin_step;
  logic        margin_start;
  logic        margin_abort;
  logic        write_c_pre;
  logic        write_h1;
  logic        write_level;
  logic        write_dc;
  logic        write_phase;
  logic [15:0] write_data;

  // adaptation
  logic [1:0] adaptation_state;
  logic       adaptation_clock_enable;

  rxeq_clock_gate u_adaptation_gate (
    .clk(rx_clk),
    .enable(adaptation_clock_enable),
    .test_enable(scan_en),
    .gated_clk(adaptation_clk)
  );

  rxeq_adaptation u_adaptation (
    .clk(adaptation_clk),
    .free_clk(rx_clk),
    .rst(rx_rst),
    .mode(mode),
    .tap_y(tap_y),
    .dec_data(dec_data),
    .dec_valid(dec_valid),
    .hold(hold),
    .load(load),
    .adapt_enable(adapt_enable),
    .adapt_freeze(adapt_freeze),
    .startup_len(startup_len),
    .step_ffe(step_ffe),
    .step_dfe(step_dfe),
    .step_level(step_level),
    .step_dc(step_dc),
    .rca_target(rca_target),
    .preset_c_pre(preset_c_pre),
    .preset_h1(preset_h1),
    .preset_level(preset_level),
    .preset_dc(preset_dc),
    .write_c_pre(write_c_pre),
    .write_h1(write_h1),
    .write_level(write_level),
    .write_dc(write_dc),
    .write_data(write_data),
    .c_pre(c_pre),
    .h1(h1),
    .level(level),
    .level_times_three(level_times_three),
    .dc(dc),
    .state(adaptation_state),
    .clock_enable(adaptation_clock_enable)
  );

  // timing recovery
  logic [13:0] integrator;

  rxeq_timing_recovery u_timing_recovery (
    .clk(rx_clk),
    .rst(rx_rst),
    .mode(mode),
    .tap_y(tap_y),
    .dec_data(dec_data),
    .dec_valid(dec_valid),
    .level(level),
    .level_times_three(level_times_three),
    .post_target(tr_post_target),
    .kp(tr_kp),
    .ki(tr_ki),
    .tr_enable(tr_enable),
    .hold(hold),
    .load(load),
    .preset_phase(preset_phase),
    .write_phase(write_phase),
    .write_data(write_data[6:0]),
    .afe_interp_code(afe_interp_code),
    .integrator(integrator)
  );

  // margining
  logic        margining_clock_enable;
  logic        report_valid;
  logic [5:0]  report_phase;
  logic [4:0]  report_offset;
  logic [15:0] report_errors;
  logic [15:0] report_cycles;
  logic        report_ready;
  logic        scan_running;
  logic        scan_done;
  logic        scan_aborted;
  logic [15:0] last_errors;

  rxeq_clock_gate u_margining_gate (
    .clk(rx_clk),
    .enable(margining_clock_enable),
    .test_enable(scan_en),
    .gated_clk(margining_clk)
  );

  rxeq_margining u_margining (
    .clk(margining_clk),
    .free_clk(rx_clk),
    .rst(rx_rst),
    .mode(mode),
    .dec_data(dec_data),
    .dec_valid(dec_valid),
    .margin_word(margin_word),
    .level(level),
    .level_times_three(level_times_three),
    .margin_step(margin_step),
    .settle(margin_settle),
    .dwell(margin_dwell),
    .phase_first(margin_phase_first),
    .phase_last(margin_phase_last),
    .offset_first(margin_offset_first),
    .offset_last(margin_offset_last),
    .start(margin_start),
    .abort(margin_abort),
    .abort_scan(abort_scan),
    .afe_margin_phase(afe_margin_phase),
    .afe_margin_offset(afe_margin_offset),
    .report_valid(report_valid),
    .report_phase(report_phase),
    .report_offset(report_offset),
    .report_errors(report_errors),
    .report_cycles(report_cycles),
    .report_ready(report_ready),
    .running(scan_running),
    .done(scan_done),
    .aborted(scan_aborted),
    .last_errors(last_errors),
    .clock_enable(margining_clock_enable)
  );

  // registers
  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_address;
  logic [15:0] request_data;
  logic        request_ready;
  logic        response_valid;
  logic [1:0]  response_kind;
  logic [7:0]  response_address;
  logic [15:0] response_data;
  logic        response_ready;

  rxeq_lane_registers u_registers (
    .clk(rx_clk),
    .rst(rx_rst),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .request_ready(request_ready),
    .response_valid(response_valid),
    .response_kind(response_kind),
    .response_address(response_address),
    .response_data(response_data),
    .response_ready(response_ready),
    .adapt_enable(adapt_enable),
    .adapt_freeze(adapt_freeze),
    .tr_enable(tr_enable),
    .startup_len(startup_len),
    .step_ffe(step_ffe),
    .step_dfe(step_dfe),
    .step_level(step_level),
    .step_dc(step_dc),
    .rca_target(rca_target),
    .preset_a_c_pre(),
    .preset_a_c_post(),
    .preset_a_h1(),
    .preset_a_level(),
    .preset_a_dc(),
    .preset_a_phase(),
    .preset_b_c_pre(),
    .preset_b_c_post(),
    .preset_b_h1(),
    .preset_b_level(),
    .preset_b_dc(),
    .preset_b_phase(),
    .tr_kp(tr_kp),
    .tr_ki(tr_ki),
    .tr_post_target(tr_post_target),
    .margin_phase_first(margin_phase_first),
    .margin_phase_last(margin_phase_last),
    .margin_offset_first(margin_offset_first),
    .margin_offset_last(margin_offset_last),
    .margin_settle(margin_settle),
    .margin_dwell(margin_dwell),
    .margin_step(margin_step),
    .load_mode(load_mode),
    .preset_c_pre(preset_c_pre),
    .preset_h1(preset_h1),
    .preset_level(preset_level),
    .preset_dc(preset_dc),
    .preset_phase(preset_phase),
    .restart(restart),
    .margin_start(margin_start),
    .margin_abort(margin_abort),
    .write_c_pre(write_c_pre),
    .write_h1(write_h1),
    .write_level(write_level),
    .write_dc(write_dc),
    .write_phase(write_phase),
    .write_data(write_data),
    .adaptation_state(adaptation_state),
    .mode(mode),
    .switching(switching),
    .scan_running(scan_running),
    .scan_done(scan_done),
    .scan_aborted(scan_aborted),
    .dec_valid(dec_valid),
    .c_pre(c_pre),
    .h1(h1),
    .level(level),
    .dc(dc),
    .afe_interp_code(afe_interp_code),
    .integrator(integrator),
    .afe_margin_phase(afe_margin_phase),
    .afe_margin_offset(afe_margin_offset),
    .last_errors(last_errors)
  );

  // configuration endpoint
  rxeq_config_endpoint u_endpoint (
    .core_clk(core_clock),
    .core_port_rst(core_port_rst),
    .core_rst(core_rst),
    .rx_clk(rx_clk),
    .rx_rst(rx_rst),
    .cfg_in_data(cfg_in_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .request_ready(request_ready),
    .response_valid(response_valid),
    .response_kind(response_kind),
    .response_address(response_address),
    .response_data(response_data),
    .response_ready(response_ready),
    .report_valid(report_valid),
    .report_phase(report_phase),
    .report_offset(report_offset),
    .report_errors(report_errors),
    .report_cycles(report_cycles),
    .report_ready(report_ready)
  );

  // scan outputs stay low until the chains are stitched
  assign scan_out = '0;

endmodule
