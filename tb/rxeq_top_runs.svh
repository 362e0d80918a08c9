task automatic run_workload();
  int  bits [0:1] = '{64, 32};
  int  words [0:1];
  int  window;
  int  lowest;
  int  latency;
  int  tag;
  real gbps;
  real lowest_gbps [0:1];

  load_case(0, "lane_a_traffic", 1'b0);
  load_case(1, "lane_b_traffic", 1'b1);
  words[0] = case_words[0];
  words[1] = case_words[1];
  power_on(1'b0, make_segment(STREAM_VECTORS, 0, words[0], 0));
  for (int n = 0; n < LANES; n++)
    lane_expect_nb(n, ADDRESS_STATUS, 16'h0082, tag);
  wait_lanes_checked(words[0]);

  // every lane switches to mode B at its own phase
  for (int n = 0; n < LANES; n++)
    switch_rate(n, 230 * n + 90, make_segment(STREAM_VECTORS, 1, words[1], 1));
  for (int n = 0; n < LANES; n++)
    wait (!expect_fall[n] && rx_edge[n] >= current_segment[n].origin + 10);
  for (int n = 0; n < LANES; n++)
    lane_expect_nb(n, ADDRESS_STATUS, 16'h0085, tag);
  wait_lanes_checked(words[1]);
  mgmt_idle();

  lowest = 32;
  latency = 0;
  lowest_gbps[0] = 1.0e9;
  lowest_gbps[1] = 1.0e9;
  for (int n = 0; n < LANES; n++)
    for (int m = 0; m < 2; m++) begin
      window = figure_last_edge[n][m] - figure_first_edge[n][m] + 1;
      if (window < 2) begin
        fail($sformatf("lane %0d: workload window is empty", n));
        window = 2;
      end
      if (32 * figure_valid_words[n][m] / window < lowest)
        lowest = 32 * figure_valid_words[n][m] / window;
      gbps = real'(figure_valid_words[n][m] * bits[m]) * real'(window - 1) /
             (real'(window) * real'(figure_last_time[n][m] - figure_first_time[n][m]) / 1000.0);
      if (gbps < lowest_gbps[m])
        lowest_gbps[m] = gbps;
      if (figure_latency[n][m] > latency)
        latency = figure_latency[n][m];
    end
  $display("FIGURE symbols_per_cycle %0d", lowest);
  $display("FIGURE mode_a_gbps %.3f", lowest_gbps[0]);
  $display("FIGURE mode_b_gbps %.3f", lowest_gbps[1]);
  $display("FIGURE latency_cycles %0d", latency);
endtask

task automatic run_mgmt();
  logic [31:0] word;
  logic [7:0]  address;
  logic [3:0]  opcode;
  int          tag;
  int          n;
  int          choice;

  out_ready_percent = 60;
  in_gap_percent = 20;
  power_on(1'b0, make_segment(STREAM_JUNK, 0, NEVER, -1));

  // reset values, interleaved over the lanes
  for (int i = 0; i < 4; i++)
    for (int lane_number = 0; lane_number < LANES; lane_number++) begin
      address = (i == 0) ? ADDRESS_ID : (i == 1) ? ADDRESS_CONTROL : (i == 2) ? ADDRESS_STARTUP_LEN :
                ADDRESS_MARGIN_DWELL;
      lane_expect_nb(lane_number, address, register_reset(address), tag);
    end

  // each lane keeps its own values
  for (int lane_number = 0; lane_number < LANES; lane_number++) begin
    lane_write_nb(lane_number, ADDRESS_MARGIN_STEP, 16'(8'h10 + lane_number), tag);
    lane_write_nb(lane_number, ADDRESS_MARGIN_SETTLE, 16'(8'h20 + lane_number), tag);
  end
  for (int lane_number = LANES - 1; lane_number >= 0; lane_number--) begin
    lane_expect_nb(lane_number, ADDRESS_MARGIN_STEP, 16'(8'h10 + lane_number), tag);
    lane_expect_nb(lane_number, ADDRESS_MARGIN_SETTLE, 16'(8'h20 + lane_number), tag);
  end

  // every bit of a 16-bit register at 1 and at 0 on every lane
  for (int i = 0; i < 2; i++)
    for (int lane_number = 0; lane_number < LANES; lane_number++) begin
      word = {16'h0, 16'h5A3C ^ 16'(lane_number * 16'h1111)};
      if (i == 1)
        word = ~word;
      lane_write_nb(lane_number, ADDRESS_MARGIN_DWELL, word[15:0], tag);
      lane_expect_nb(lane_number, ADDRESS_MARGIN_DWELL, word[15:0], tag);
    end
  for (int lane_number = 0; lane_number < LANES; lane_number++)
    lane_write_nb(lane_number, ADDRESS_MARGIN_DWELL, register_reset(ADDRESS_MARGIN_DWELL), tag);

  // errors from a lane and from the decoder
  mgmt_send({OPCODE_READ, 1'b0, 3'd2, 8'h09, 16'h0}, {OPCODE_READ, 1'b1, 3'd2, 8'h09, 16'h0}, 32'hFFFF_FFFF, 1'b0, '0,
            tag);
  mgmt_send({OPCODE_WRITE, 1'b0, 3'd5, 8'hFF, 16'h1234}, {OPCODE_WRITE, 1'b1, 3'd5, 8'hFF, 16'h0}, 32'hFFFF_FFFF, 1'b0,
            '0, tag);
  for (int i = 0; i < 6; i++) begin
    opcode = (i == 0) ? 4'h0 : (i == 1) ? 4'h5 : (i == 2) ? 4'h6 : (i == 3) ? 4'h7 : (i == 4) ? 4'hA : 4'hF;
    mgmt_send({opcode, 1'b0, 3'(i + 1), 8'(8'h31 * i), 16'hBEEF}, {opcode, 1'b1, 3'(i + 1), 8'(8'h31 * i), 16'h0},
              32'hFFFF_FFFF, 1'b0, '0, tag);
  end

  // maps are clear after reset
  map_read_nb(0, 8'h00, 1'b1, tag);
  map_read_nb(7, 8'hFF, 1'b1, tag);
  map_read_nb(3, 8'h5A, 1'b1, tag);
  map_clear_nb(4, 8'h00, tag);
  map_read_nb(4, 8'h11, 1'b1, tag);
  mgmt_idle();

  // a random mix over every target
  for (int i = 0; i < 160; i++) begin
    n = $urandom_range(LANES - 1);
    choice = $urandom_range(9);
    case (choice)
      0, 1, 2: lane_expect_nb(n, ADDRESS_MARGIN_STEP, 16'(8'h10 + n), tag);
      3: lane_expect_nb(n, ADDRESS_ID, register_reset(ADDRESS_ID), tag);
      4: lane_write_nb(n, ADDRESS_MARGIN_SETTLE, 16'(8'h20 + n), tag);
      5, 6: map_read_nb(n, 8'($urandom_range(255)), 1'b1, tag);
      7: mgmt_send({OPCODE_READ, 1'b0, 3'(n), 8'h4F, 16'h0}, {OPCODE_READ, 1'b1, 3'(n), 8'h4F, 16'h0}, 32'hFFFF_FFFF,
                   1'b0, '0, tag);
      default: begin
        word = {4'(8 + $urandom_range(7)), 1'b0, 3'(n), 8'($urandom_range(255)), 16'($urandom_range(65535))};
        mgmt_send(word, {word[31:28], 1'b1, word[26:16], 16'h0}, 32'hFFFF_FFFF, 1'b0, '0, tag);
      end
    endcase
  end
  mgmt_idle();

  // in test mode the top and every lane run on scan_clk alone, here with core_clk stopped high
  core_rst_n = 1'b0;
  for (int lane_number = 0; lane_number < LANES; lane_number++)
    rx_rst_n[lane_number] = 1'b0;
  wait_core_edges(20);
  core_clock_stopped = 1'b1;
  test_mode = 1'b1;
  fork
    run_scan_clock();
  join_none
  response_timeout = 200;
  wait_core_edges(10);
  core_rst_n = 1'b1;
  for (int lane_number = 0; lane_number < LANES; lane_number++)
    rx_rst_n[lane_number] = 1'b1;
  wait_ready();
  $display("test mode: core_clk stopped high, scan_clk %0d ps", scan_period_ps);
  for (int lane_number = 0; lane_number < LANES; lane_number++) begin
    lane_expect_nb(lane_number, ADDRESS_ID, register_reset(ADDRESS_ID), tag);
    lane_write_nb(lane_number, ADDRESS_MARGIN_STEP, 16'(8'h30 + lane_number), tag);
    lane_expect_nb(lane_number, ADDRESS_MARGIN_STEP, 16'(8'h30 + lane_number), tag);
    map_read_nb(lane_number, 8'(8'h11 * lane_number), 1'b1, tag);
  end
  mgmt_send({4'hC, 1'b0, 3'd3, 8'h77, 16'h0}, {4'hC, 1'b1, 3'd3, 8'h77, 16'h0}, 32'hFFFF_FFFF, 1'b0, '0, tag);
  mgmt_idle();
endtask

task automatic run_eyemap();
  int           tag;
  int           tags [0:LANES-1];
  int           first;
  int           burst;
  int           entry;
  int           value;
  int           consistent;
  int           served_before;
  logic [127:0] word;
  bit           clear_at [0:15];
  bit           good;

  power_on(1'b0, make_segment(STREAM_JUNK, 0, NEVER, -1));
  prepare_margining(3);
  prepare_margining(6);
  $display("lanes 3 and 6 margin with adaptation idle");
  for (int v = 0; v < 8; v++)
    margin_errors_per_word[5][v] = v + 1;
  for (int v = 0; v < 4; v++)
    margin_errors_per_word[1][v] = 3;
  margin_errors_per_word[9][24] = 32;
  margin_errors_per_word[14][2] = 5;

  // reports to every entry of one word, on two engines at once
  lane_scan(3, 5, 0, 7, 24);
  lane_scan(6, 1, 0, 3, 32);
  wait_scan(3);
  wait_scan(6);
  $display("first scans done");
  map_check(3, 8'd20);
  map_check(3, 8'd21);
  map_check(6, 8'd4);

  // the same word again
  lane_scan(3, 5, 0, 7, 24);
  wait_scan(3);
  map_check(3, 8'd20);
  map_check(6, 8'd4);

  // one entry saturates
  lane_scan(3, 9, 24, 24, 1250);
  wait_scan(3);
  map_check(3, 8'd39);
  lane_scan(3, 9, 23, 24, 1250);
  wait_scan(3);
  map_check(3, 8'd38);
  map_check(3, 8'd39);
  if (eye_map[3][9 * 32 + 24] != 16'hFFFF)
    fail("bench: the saturation scan did not reach 65535");

  // a report meets map reads and a clear
  lane_scan(3, 14, 2, 2, 100);
  wait (scan_point[3] == 0);
  wait (rx_edge[3] >= scan_start[3] + 12 + 100 - 30);
  first = mgmt_next_tag;
  burst = 12;
  for (int i = 0; i < burst; i++) begin
    clear_at[i] = (i == 5);
    if (clear_at[i])
      map_clear_nb(3, 8'h00, tag);
    else
      map_read_nb(3, 8'd56, 1'b0, tag);
  end
  mgmt_idle();
  if (report_time[3] <= mgmt_accept_time[first] || report_time[3] >= mgmt_accept_time[first + burst - 1])
    fail("bench: the burst of map requests did not meet the report");

  // find the place of the report in the engine's order
  consistent = 0;
  served_before = 0;
  for (int i = 0; i < burst; i++)
    if (mgmt_answer_time[first + i] < report_time[3])
      served_before = i + 1;
  for (int place = served_before; place <= burst; place++) begin
    good = 1'b1;
    value = 0;
    for (int i = 0; i < burst; i++) begin
      if (i == place)
        value += 500;
      if (clear_at[i])
        value = 0;
      else begin
        word = mgmt_map[first + i];
        for (int j = 0; j < 8; j++)
          if (int'(word[16 * j +: 16]) != ((j == 2) ? value : 0))
            good = 1'b0;
      end
    end
    if (place == burst)
      value += 500;
    if (good) begin
      consistent++;
      $display("report served after request %0d of the burst", place);
      entry = value;
    end
  end
  if (consistent == 0)
    fail("map reads around the report and the clear fit no arrival order");
  for (int i = 0; i < 2048; i++)
    eye_map[3][i] = 16'h0;
  eye_map[3][14 * 32 + 2] = 16'(entry);
  map_check(3, 8'd56);

  // a clear leaves every word zero, the first and the last too
  margin_errors_per_word[0][0] = 4;
  margin_errors_per_word[63][23] = 6;
  margin_errors_per_word[63][24] = 9;
  lane_scan(6, 0, 0, 0, 16);
  wait_scan(6);
  lane_scan(6, 63, 23, 24, 16);
  wait_scan(6);
  map_check(6, 8'd0);
  map_check(6, 8'd254);
  map_check(6, 8'd255);
  map_clear(3);
  map_clear(6);
  map_check(3, 8'd20);
  map_check(3, 8'd39);
  map_check(3, 8'd56);
  map_check(6, 8'd0);
  map_check(6, 8'd4);
  map_check(6, 8'd254);
  map_check(6, 8'd255);

  // every lane margins, and every bit of one word of each map changes: 1057 words with 31 errors give
  // 32767 in all eight counts, and one more error gives 32768
  for (int n = 0; n < LANES; n++)
    if (n != 3 && n != 6)
      prepare_margining(n);
  for (int i = 0; i < 2; i++) begin
    for (int n = 0; n < LANES; n++)
      for (int v = 0; v < 8; v++)
        margin_errors_per_word[40 + n][v] = (i == 0) ? 31 : 1;
    scan_all(40, 0, 7, (i == 0) ? 1057 : 1);
    for (int n = 0; n < LANES; n++)
      wait (!scan_busy[n]);
    wait_core_edges(150);
    for (int n = 0; n < LANES; n++) begin
      if (model_map_word(n, 8'((40 + n) * 4)) != {8{(i == 0) ? 16'h7FFF : 16'h8000}})
        fail($sformatf("bench: the scans on lane %0d did not give %0d in every count", n, (i == 0) ? 32767 : 32768));
      map_check(n, 8'((40 + n) * 4));
      map_check(n, 8'((40 + n) * 4 + 3));
    end
  end

  // the ranges are taken when a scan starts, so a new first offset written during the first row leaves the
  // second row alone
  margin_errors_per_word[30][3] = 2;
  margin_errors_per_word[31][3] = 5;
  margin_errors_per_word[31][6] = 9;
  for (int n = 0; n < LANES; n++)
    lane_scan_rows_nb(n, 30, 31, 3, 4, 100, tags[n]);
  for (int n = 0; n < LANES; n++) begin
    mgmt_wait(tags[n]);
    scan_command_edge[n] = rx_edge[n];
  end
  for (int n = 0; n < LANES; n++)
    wait (scan_point[n] >= 0);
  for (int n = 0; n < LANES; n++)
    lane_write_nb(n, ADDRESS_MARGIN_OFFSET_RANGE, 16'h0406, tags[n]);
  for (int n = 0; n < LANES; n++) begin
    mgmt_wait(tags[n]);
    if (scan_point[n] >= 2)
      fail($sformatf("bench: lane %0d: the range write was answered after the first row", n));
  end
  for (int n = 0; n < LANES; n++)
    wait (!scan_busy[n]);
  wait_core_edges(150);
  for (int n = 0; n < LANES; n++) begin
    map_check(n, 8'd120);
    map_check(n, 8'd124);
  end

  // reports wait at the engines behind map reads whose responses are held back
  for (int n = 0; n < LANES; n++)
    for (int v = 0; v < 8; v++)
      margin_errors_per_word[48 + n][v] = (n + 3 * v) % 33;
  scan_all(48, 0, 7, 40);
  for (int n = 0; n < LANES; n++)
    wait (scan_point[n] >= 1);
  scan_wait_edges = 2000;
  out_ready_percent = 0;
  for (int n = 0; n < LANES; n++) begin
    map_read_nb(n, 8'((40 + n) * 4), 1'b1, tag);
    map_read_nb(n, 8'((40 + n) * 4), 1'b1, tag);
  end
  wait_core_edges(80);
  out_ready_percent = 100;
  for (int n = 0; n < LANES; n++)
    wait (!scan_busy[n]);
  wait_core_edges(150);
  mgmt_idle();
  scan_wait_edges = 200;
  for (int n = 0; n < LANES; n++)
    map_check(n, 8'((48 + n) * 4));
endtask

task automatic run_resets();
  int         tag;
  int         first;
  int         transfers;
  int         lane_errors;
  logic [7:0] address;
  logic [7:0] unwritten_addresses [0:7] = '{8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h30, 8'h31};

  load_case(0, "lane_a_traffic", 1'b0);
  power_on(1'b0, make_segment(STREAM_VECTORS, 0, 1600, -1));
  lane_write(2, ADDRESS_MARGIN_STEP, 16'h0023);
  lane_write(5, ADDRESS_MARGIN_STEP, 16'h0023);

  // writes to registers that adaptation does not use leave every lane on its vectors
  for (int n = 0; n < LANES; n++) begin
    lane_write_nb(n, ADDRESS_MARGIN_SETTLE, 16'd12, tag);
    lane_write_nb(n, 8'h1B, 16'h005D, tag);
    lane_expect_nb(n, 8'h1B, 16'h005D, tag);
  end
  mgmt_idle();

  // lane 1 adapts, and its level stays at or below 32, so offsets up to 10 still expect ones
  for (int v = 0; v < 4; v++)
    margin_errors_per_word[2][v] = 7;
  margin_errors_per_word[0][0] = 2;
  margin_errors_per_word[63][23] = 3;
  margin_errors_per_word[63][24] = 5;
  lane_write(1, ADDRESS_MARGIN_STEP, 16'd16);
  lane_scan(1, 2, 0, 3, 16);
  wait_scan(1);
  lane_scan(1, 0, 0, 0, 16);
  wait_scan(1);
  lane_scan(1, 63, 23, 24, 16);
  lane_write(4, ADDRESS_MARGIN_STEP, 16'd16);
  lane_scan(4, 63, 23, 24, 16);
  wait_scan(1);
  wait_scan(4);
  map_check(4, 8'd255);
  map_check(1, 8'd0);
  map_check(1, 8'd8);
  map_check(1, 8'd254);
  map_check(1, 8'd255);
  if (eye_map[1][2 * 32] != 16'd112)
    fail("bench: the scan on lane 1 left no count in map 1");

  // core reset during a clear while requests are taken
  map_clear_nb(1, 8'h00, tag);
  for (int i = 0; i < 40; i++)
    lane_expect_nb(4, ADDRESS_ID, register_reset(ADDRESS_ID), tag);
  wait_core_edges(40);
  do
    @(negedge core_clk);
  while (!(mgmt_in_valid && mgmt_in_ready));
  #(200);
  core_rst_n = 1'b0;
  #(20_000);
  core_rst_n = 1'b1;
  transfers = in_transfers;
  if (mgmt_issue.size() == 0)
    fail("no request was waiting when the core reset ended");
  wait (in_transfers > transfers);
  if (last_in_transfer_edge > core_release_edge + 8 + MAP_CLEAR_CYCLES + 40)
    fail($sformatf("first request after the core reset taken at edge E%0d", last_in_transfer_edge - core_release_edge));
  $display("%0d requests dropped by the core reset, first request taken at E%0d", dropped_requests,
           last_in_transfer_edge - core_release_edge);
  mgmt_idle();
  lane_expect(2, ADDRESS_MARGIN_STEP, 16'h0023);
  map_check(1, 8'd0);
  map_check(1, 8'd8);
  map_check(1, 8'd254);
  map_check(1, 8'd255);
  map_check(4, 8'd255);

  // lane 5 rx reset alone
  reset_segment[5] = make_segment(STREAM_VECTORS, 0, 400, -1);
  first = mgmt_next_tag;
  for (int i = 0; i < 40; i++) begin
    if (i % 2 == 0)
      lane_expect_nb(5, ADDRESS_ID, register_reset(ADDRESS_ID), tag);
    else
      lane_expect_nb(1, ADDRESS_ID, register_reset(ADDRESS_ID), tag);
  end
  wait (mgmt_done[first + 3]);
  lane_reset_pulse(5, 30_000);
  if (mgmt_issue.size() == 0)
    fail("no request was waiting when the lane reset ended");
  mgmt_idle();
  lane_errors = 0;
  for (int i = 0; i < 40; i += 2)
    if (mgmt_header[first + i][27])
      lane_errors++;
  $display("%0d of 20 requests to lane 5 around its rx reset were answered with an error", lane_errors);
  if (lane_errors == 0)
    fail("no request to lane 5 was answered with an error during its rx reset");
  wait (current_checked[5] >= 400);
  lane_expect(5, ADDRESS_MARGIN_STEP, 16'd8);
  lane_expect(2, ADDRESS_MARGIN_STEP, 16'h0023);

  // short core reset while a response is offered and taken
  for (int i = 0; i < 30; i++)
    lane_expect_nb(6, ADDRESS_MARGIN_STEP, 16'd8, tag);
  do
    @(negedge core_clk);
  while (!(mgmt_out_valid && mgmt_out_ready));
  #(200);
  core_rst_n = 1'b0;
  #(150);
  core_rst_n = 1'b1;
  transfers = in_transfers;
  wait (in_transfers > transfers);
  if (last_in_transfer_edge > core_release_edge + 8 + MAP_CLEAR_CYCLES + 40)
    fail($sformatf("first request after the core reset taken at edge E%0d", last_in_transfer_edge - core_release_edge));
  mgmt_idle();
  lane_expect(6, ADDRESS_ID, register_reset(ADDRESS_ID));
  map_check(1, 8'h80);
  for (int n = 0; n < LANES; n++)
    wait (current_checked[n] >= ((n == 5) ? 400 : 1600));

  // on each lane but lane 5, error responses during an rx reset carry the addresses of their requests
  for (int n = 0; n < LANES; n++) begin
    if (n == 5)
      continue;
    reset_segment[n] = make_segment(STREAM_VECTORS, 0, 300, -1);
    first = mgmt_next_tag;
    for (int i = 0; i < 12; i++) begin
      address = unwritten_addresses[(i + n) % 8];
      lane_expect_nb(n, address, register_reset(address), tag);
    end
    wait (mgmt_done[first + 1]);
    lane_reset_pulse(n, 16_000);
    mgmt_idle();
    lane_errors = 0;
    for (int i = 0; i < 12; i++)
      if (mgmt_header[first + i][27])
        lane_errors++;
    if (lane_errors < 2)
      fail($sformatf("lane %0d: %0d of 12 requests around its rx reset were answered with an error", n, lane_errors));
  end

  for (int n = 0; n < LANES; n++)
    wait (current_checked[n] >= 300);
endtask

// with level 32 and h1 between -22 and -63 a run of zero samples repeats the previous decision, so symbols
// 8 to 15 of a word that starts with zeros take the select state
task automatic run_select();
  int h1_magnitude [0:LANES-1] = '{44, 30, 25, 50, 36, 60, 23, 40};
  int c_pre [0:LANES-1] = '{1, 2, 3, 0, 1, 2, 3, 1};
  int c_post [0:LANES-1] = '{0, 1, 2, 1, 0, 3, 1, 2};
  int tag;

  power_on(1'b0, make_segment(STREAM_JUNK, 0, NEVER, -1));

  // different presets on every lane, adaptation and timing recovery frozen. the post-cursor presets feed nothing.
  for (int n = 0; n < LANES; n++) begin
    model_c_pre[n] = c_pre[n];
    model_h1[n] = -h1_magnitude[n];
    model_level[n] = 32;
    model_code[n] = 7'(16 + 9 * n);
    lane_write_nb(n, 8'h10, 16'(c_pre[n]), tag);
    lane_write_nb(n, 8'h11, 16'(c_post[n]), tag);
    lane_write_nb(n, 8'h12, 16'(128 - h1_magnitude[n]), tag);
    lane_write_nb(n, 8'h13, 16'd32, tag);
    lane_write_nb(n, 8'h14, 16'd0, tag);
    lane_write_nb(n, 8'h15, 16'(model_code[n]), tag);
  end
  mgmt_idle();
  for (int n = 0; n < LANES; n++) begin
    pending_segment[n] = make_segment(STREAM_MODEL, 0, 400, -1);
    fall_deadline[n] = rx_edge[n] + 400;
    expect_fall[n] = 1'b1;
    lane_write_nb(n, ADDRESS_CONTROL, 16'h000B, tag);
  end
  for (int n = 0; n < LANES; n++)
    wait (!expect_fall[n]);
  for (int n = 0; n < LANES; n++) begin
    lane_expect_nb(n, ADDRESS_STATUS, 16'h0083, tag);
    lane_expect_nb(n, 8'h22, 16'(128 - h1_magnitude[n]), tag);
  end
  wait_lanes_checked(400);

  for (int n = 0; n < LANES; n++) begin
    for (int i = 0; i < 4; i++)
      if (select_words[n][i] < 10)
        fail($sformatf("lane %0d: only %0d words had symbols 8 to 15 at select state %0d", n, select_words[n][i], i));
    $display("lane %0d: words with symbols 8 to 15 at select states 0 to 3: %0d %0d %0d %0d", n, select_words[n][0],
             select_words[n][1], select_words[n][2], select_words[n][3]);
  end
endtask
