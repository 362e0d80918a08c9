// value of a register that a case writes, or its reset value
function automatic logic [15:0] case_register(input int slot, input logic [7:0] address);
  logic [23:0] entry;
  logic [15:0] value;
  value = register_reset(address);
  for (int i = 0; i < case_writes[slot]; i++) begin
    entry = case_write(slot, i);
    if (entry[23:16] == address)
      value = entry[15:0];
  end
  return value;
endfunction

// nonzero under every register's mask
function automatic logic [15:0] distinct_value(input logic [7:0] address);
  return 16'(int'(address) * 16'h2F1D + 16'h1357);
endfunction

// adaptation state that a case ends in
function automatic int case_final_state(input int slot);
  logic [15:0] control;
  control = case_register(slot, ADDRESS_CONTROL);
  if (control[1])
    return 3;
  if (!control[0])
    return 0;
  if (case_words[slot] > int'(case_register(slot, ADDRESS_STARTUP_LEN)) + 40)
    return 2;
  return 1;
endfunction

task automatic check_case_status(input int slot);
  check_status(16'(8'h80 | (case_mode[slot] << 2) | case_final_state(slot)), 16'h00FF, "at the end of the case");
endtask

// the coefficients that a frozen case holds
task automatic model_from_case(input int slot);
  logic [15:0] value;
  value = case_register(slot, 8'h10);
  model_c_pre = int'($signed(value[4:0]));
  value = case_register(slot, 8'h12);
  model_h1 = int'($signed(value[6:0]));
  value = case_register(slot, 8'h13);
  model_level = int'(value[7:0]);
  value = case_register(slot, 8'h14);
  model_dc = int'($signed(value[6:0]));
  model_mode_b = case_mode[slot][0];
  margin_mode_b = case_mode[slot][0];
endtask

// frozen live values read back
task automatic check_frozen_values();
  logic [15:0] value;
  cfg_expect(ADDRESS_C_PRE, 16'(model_c_pre & 16'h1F));
  cfg_expect(ADDRESS_C_POST, 16'h0000);
  cfg_expect(ADDRESS_H1, 16'(model_h1 & 16'h7F));
  cfg_expect(ADDRESS_DC, 16'(model_dc & 16'h7F));
  cfg_read(ADDRESS_LEVEL, value);
  if (int'(value) != model_level)
    fail($sformatf("LEVEL reads %0d with adaptation frozen, expected %0d", value, model_level));
  margin_level = int'(value);
  cfg_expect(ADDRESS_THRESHOLD_HIGH, 16'(2 * margin_level));
endtask

task automatic run_traffic(input string name);
  load_case(0, name);
  out_ready_percent = (name == "lane_b_traffic") ? 60 : 100;
  start_case(0, case_words[0], -1);
  wait_checked(case_words[0]);
  check_case_status(0);
endtask

task automatic run_presets();
  logic [23:0] entry;
  logic [15:0] mask;
  int          tag;

  load_case(0, "lane_a_presets");
  start_case(0, case_words[0], -1);
  wait_checked(case_words[0] / 4);

  // read back while the traffic runs
  for (int i = 0; i < case_writes[0]; i++) begin
    entry = case_write(0, i);
    mask = register_mask(entry[23:16]);
    if (register_kind(entry[23:16]) == REGISTER_CONFIG || register_kind(entry[23:16]) == REGISTER_CONTROL)
      cfg_send(1'b0, entry[23:16], 16'h0, EXPECT_READ, entry[15:0] & mask, 16'hFFFF, tag);
  end
  cfg_idle();
  wait_checked(case_words[0]);
  check_case_status(0);
endtask

// With the link held off from the first point on, seven reports fill the link, the response FIFO, the endpoint
// and the report register, so the last of the eight waits in the error counter. The second flit of a start command
// is held back so that the command reaches the lane at the edge that ends the scan, or one or two edges later, and
// the next scan begins while that report still waits.
task automatic scan_meets_start(input int settle, input int release_after, input int aim, inout int hits);
  int latency;
  int finish;
  int accept;
  int transfers;
  int tag;

  for (int v = 0; v < 8; v++)
    margin_pattern[50][v] = PATTERN_VARIABLE;
  out_ready_percent = 100;
  margin_scan(50, 50, 0, 7, settle, 4, 1'b1);
  wait (scan_point == 0);
  out_ready_percent = 0;
  latency = scan_start - scan_command_edge;
  follow_points = scan_points;
  for (int i = 0; i < scan_points; i++) begin
    follow_phase[i] = scan_phase[i];
    follow_offset[i] = scan_offset[i];
  end
  follow_gap = -1;
  follow_armed = 1'b1;

  wait (scan_point == 7);
  finish = scan_start + scan_settle + scan_dwell;
  accept = finish + 2 + aim - latency;
  second_flit_from = NEVER;
  transfers = in_transfers;
  cfg_send(1'b1, ADDRESS_MARGIN_CONTROL, 16'h0001, EXPECT_WRITE, 16'h0, 16'h0, tag);
  wait (in_transfers > transfers);
  wait (rx_edge >= accept - 3);
  second_flit_from = core_edge + 1;
  wait (rx_edge >= finish + release_after);
  second_flit_from = 0;
  out_ready_percent = 100;
  wait_reports();
  cfg_idle();
  if (follow_armed) begin
    follow_armed = 1'b0;
    $display("start command taken %0d edges after F was ignored", scan_command_edge - finish);
  end else begin
    $display("start command taken %0d edges after F began the next scan at F+%0d", scan_command_edge - finish,
             follow_gap);
    if (follow_gap >= 2)
      hits++;
  end
endtask

task automatic run_margin();
  logic [15:0] point;
  logic [15:0] control;
  int          start;
  int          tag;
  int          hits;

  load_case(0, "lane_a_frozen");
  control = case_register(0, ADDRESS_CONTROL);
  if (!control[1])
    fatal("lane_a_frozen does not freeze adaptation");
  out_ready_percent = 70;
  power_on(case_mode[0][0], make_segment(STREAM_JUNK, 0, NEVER, -1));
  model_from_case(0);
  apply_case_writes(0, make_segment(STREAM_HYBRID, 0, NEVER, -1));
  check_frozen_values();
  check_status(16'h0083, 16'h00FF, "frozen");

  // error-free, 50%, varying and all-wrong points on one grid
  for (int p = 6; p <= 7; p++)
    for (int v = 11; v <= 20; v++)
      margin_pattern[p][v] = (p * 10 + v) % 4;
  margin_scan(6, 7, 11, 20, 12, 40, 1'b1);
  wait_reports();
  check_status(16'h00A3, 16'h00FF, "after a scan");
  cfg_expect(ADDRESS_MARGIN_LAST_ERRORS, 16'(last_report_errors));

  // short settle counts bits of the previous point
  for (int v = 5; v <= 8; v++)
    margin_pattern[9][v] = PATTERN_VARIABLE;
  margin_scan(9, 9, 5, 8, 3, 0, 1'b1);
  wait_reports();

  // short dwells while the link is held off, so the points wait for their reports
  for (int v = 0; v < 12; v++)
    margin_pattern[13][v] = (v % 3 == 0) ? PATTERN_CLEAN : PATTERN_VARIABLE;
  margin_scan(13, 13, 0, 11, 12, 2, 1'b1);
  out_ready_percent = 0;
  wait_rx_edges(600);
  if (scan_point >= 11)
    fail("the scan did not wait for its reports while the link was held off");
  out_ready_percent = 70;
  wait_reports();

  // a start command during a scan is ignored
  margin_pattern[10][16] = PATTERN_HALF;
  margin_pattern[10][17] = PATTERN_CLEAN;
  margin_scan(10, 10, 16, 17, 12, 600, 1'b1);
  wait (scan_point == 0);
  start = scan_start;
  wait (rx_edge >= start + 100);
  cfg_write(ADDRESS_MARGIN_CONTROL, 16'h0001);
  cfg_read(ADDRESS_MARGIN_POINT, point);
  if (point != 16'h100A && scan_point == 0)
    fail($sformatf("MARGIN_POINT reads %04h during point 10/16", point));
  check_status(16'h0010, 16'h0050, "while a scan runs");
  wait_reports();

  // the error count saturates
  margin_pattern[11][16] = PATTERN_ALL;
  margin_scan(11, 11, 16, 16, 12, 2100, 1'b1);
  wait_reports();
  cfg_expect(ADDRESS_MARGIN_LAST_ERRORS, 16'hFFFF);

  // abort during a dwell
  margin_scan(20, 21, 3, 3, 12, 3000, 1'b1);
  wait (scan_point == 0);
  start = scan_start;
  wait (rx_edge >= start + 500);
  scan_busy = 1'b0;
  cfg_write(ADDRESS_MARGIN_CONTROL, 16'h0002);
  wait_rx_edges(100);
  check_status(16'h0040, 16'h0050, "after an abort");

  // a range that ends before it starts visits its first point
  margin_pattern[30][9] = PATTERN_HALF;
  margin_scan(30, 25, 9, 2, 12, 20, 1'b1);
  wait_reports();
  check_status(16'h00A3, 16'h00FF, "after the last scan");

  // reports without a pause still leave room for responses
  out_ready_percent = 100;
  for (int p = 32; p < 48; p++)
    for (int v = 0; v < 32; v++)
      margin_pattern[p][v] = (p + v) % 4;
  margin_scan(32, 47, 0, 31, 0, 1, 1'b1);
  wait (scan_point >= 20);
  for (int i = 0; i < 8; i++)
    cfg_send(1'b0, ADDRESS_MARGIN_DWELL, 16'h0, EXPECT_READ, 16'd1, 16'hFFFF, tag);
  cfg_idle();
  if (!scan_busy)
    fail("responses to requests sent at point 20 of 512 waited for the end of the scan");
  wait_reports();
  check_status(16'h00A3, 16'h00FF, "after the scan without pauses");

  // a start command as a scan ends, while the scan's last report waits, with the link let go before the next scan's
  // first dwell ends and, at the reset settle time, long after it
  hits = 0;
  for (int aim = 0; aim < 4; aim++)
    scan_meets_start(40, 8, aim, hits);
  if (hits == 0)
    fail("no start command met the end of a scan while its last report waited");
  hits = 0;
  for (int aim = 0; aim < 4; aim++)
    scan_meets_start(12, 60, aim, hits);
  if (hits == 0)
    fail("no start command met the end of a scan while its last report waited, at settle 12");
  check_status(16'h00A3, 16'h00FF, "after the scans that met a start command");
endtask

task automatic run_margin_reset();
  load_case(0, "lane_a_frozen");
  load_case(1, "lane_a_traffic");
  if (case_writes[1] != 0)
    fatal("lane_a_traffic is expected to start from reset");
  power_on(case_mode[0][0], make_segment(STREAM_JUNK, 0, NEVER, -1));
  model_from_case(0);
  apply_case_writes(0, make_segment(STREAM_HYBRID, 0, NEVER, -1));
  check_frozen_values();

  margin_pattern[12][4] = PATTERN_VARIABLE;
  margin_pattern[12][5] = PATTERN_HALF;
  margin_scan(12, 12, 4, 5, 12, 300, 1'b1);
  wait (scan_point == 1);
  wait (rx_edge >= scan_start + 150 && expected_reports.size() == 0);

  // rx reset in the second dwell
  reset_segment = make_segment(STREAM_VECTORS, 1, 400, -1);
  rx_reset_pulse(20_000);
  wait_link_ready();
  check_status(16'h0000, 16'h0070, "after an rx reset in a scan");
  cfg_expect(ADDRESS_MARGIN_PHASE_RANGE, 16'h3F00);
  cfg_expect(ADDRESS_MARGIN_DWELL, 16'd1024);
  wait_core_edges(1000);
  wait_checked(400);

  // margining works again
  margin_scan(2, 2, 7, 7, 12, 50, 1'b0);
  wait_reports();

  // rx reset while both clock gates are closed
  cfg_write(ADDRESS_CONTROL, 16'h0003);
  check_status(16'h00A3, 16'h00FF, "frozen after the scan");
  rx_reset_pulse(20_000);
  wait_link_ready();
  check_status(16'h0000, 16'h0070, "after an rx reset with the gates closed");
  wait_checked(400);
endtask

task automatic run_reset_rx();
  int         first;
  int         burst_errors;
  logic [7:0] address;
  int         accepted;
  int         on_link;
  logic [7:0] unwritten_addresses [0:7] = '{8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h30, 8'h31};

  load_case(0, "lane_a_traffic");
  if (case_writes[0] != 0)
    fatal("lane_a_traffic is expected to start from reset");
  start_case(0, 600, -1);
  wait_checked(300);
  cfg_write(ADDRESS_MARGIN_STEP, 16'h0023);
  cfg_write(ADDRESS_MARGIN_SETTLE, 16'h0021);

  // short pulse while reads are in flight
  first = next_tag;
  for (int i = 0; i < 6; i++) begin
    int tag;
    cfg_send(1'b0, ADDRESS_ID, 16'h0, EXPECT_READ, register_reset(ADDRESS_ID), 16'hFFFF, tag);
  end
  wait (done_tags >= first + 2);
  rx_reset_pulse(150);
  wait (current_checked >= 300);
  wait_link_ready();
  cfg_expect(ADDRESS_MARGIN_STEP, 16'd8);
  cfg_expect(ADDRESS_MARGIN_SETTLE, 16'd12);

  // long pulse in a stream of back-to-back requests
  cfg_write(ADDRESS_MARGIN_STEP, 16'h0023);
  wait_checked(600);
  first = next_tag;
  for (int i = 0; i < 40; i++) begin
    int tag;
    if (i % 2 == 0)
      cfg_send(1'b0, ADDRESS_ID, 16'h0, EXPECT_READ, register_reset(ADDRESS_ID), 16'hFFFF, tag);
    else
      cfg_send(1'b1, ADDRESS_MARGIN_DWELL, 16'd1024, EXPECT_WRITE, 16'h0, 16'h0, tag);
  end
  wait (done_tags >= first + 3);
  do begin
    @(posedge rx_clk_out);
    #(300);
  end while (!(cfg_in_valid && cfg_in_ready));
  rx_rst_n = 1'b0;
  #(30_000);
  rx_rst_n = 1'b1;
  if (issue_queue.size() == 0)
    fail("no request was waiting when the rx reset ended");
  cfg_idle();
  burst_errors = 0;
  for (int tag = first; tag < first + 40; tag++)
    if (result_kind[tag] == 2'd2)
      burst_errors++;
  $display("%0d of 40 requests around the long rx reset were answered with an error", burst_errors);
  if (burst_errors == 0)
    fail("no request was answered with an error during the rx reset");
  wait_checked(300);
  wait_link_ready();
  cfg_expect(ADDRESS_MARGIN_STEP, 16'd8);
  wait_checked(600);

  // responses held back, so that several requests wait in the core side when the rx reset comes
  for (int round = 0; round < 4; round++) begin
    out_ready_percent = 0;
    first = next_tag;
    for (int i = 0; i < 8; i++) begin
      int tag;
      address = unwritten_addresses[(i + 3 * round) % 8];
      cfg_send(1'b0, address, 16'h0, EXPECT_READ, register_reset(address), 16'hFFFF, tag);
    end
    do begin
      accepted = outstanding.size();
      wait_core_edges(40);
    end while (outstanding.size() != accepted);
    on_link = int'(cfg_out_valid);
    if (accepted - on_link < 2 || done_tags != first)
      fail($sformatf("%0d requests waited and %0d were answered with the responses held back", accepted - on_link,
                     done_tags - first));
    rx_reset_pulse(12_000 + 3_000 * round);
    out_ready_percent = 100;
    cfg_idle();
    if (on_link == 1 && result_kind[first] != 2'd0)
      fail("the response on the link when the rx reset came was not sent as it was");
    for (int tag = first + on_link; tag < first + accepted; tag++)
      if (result_kind[tag] != 2'd2)
        fail($sformatf("request %0d of 8 waited in the core side during the rx reset, answered with kind %0d",
                       tag - first, result_kind[tag]));
    wait_checked(200);
    wait_link_ready();
  end
endtask

task automatic run_reset_core();
  int transfers;
  int tag;
  int first_edge;

  load_case(0, "lane_a_traffic");
  start_case(0, case_words[0], -1);
  wait_checked(200);
  cfg_write(ADDRESS_MARGIN_STEP, 16'h0023);

  // reset while a response is offered and taken
  for (int i = 0; i < 16; i++)
    cfg_send(1'b0, ADDRESS_MARGIN_DWELL, 16'h0, EXPECT_READ, 16'd1024, 16'hFFFF, tag);
  @(negedge core_clk);
  while (!(cfg_out_valid && cfg_out_ready))
    @(negedge core_clk);
  #(200);
  core_rst_n = 1'b0;
  #(20_000);
  core_rst_n = 1'b1;
  transfers = in_transfers;
  if (issue_queue.size() == 0)
    fail("no request was waiting when the core reset ended");
  wait (in_transfers > transfers);
  if (last_in_transfer_edge > core_release_edge + 20)
    fail($sformatf("first request after the core reset taken at edge E%0d", last_in_transfer_edge - core_release_edge));
  cfg_idle();
  $display("%0d requests dropped by the core reset", dropped_requests);
  cfg_expect(ADDRESS_ID, register_reset(ADDRESS_ID));
  cfg_expect(ADDRESS_MARGIN_STEP, 16'h0023);
  wait_checked(1200);

  // short pulse while a request is offered and taken
  for (int i = 0; i < 16; i++)
    cfg_send(1'b0, ADDRESS_MARGIN_STEP, 16'h0, EXPECT_READ, 16'h0023, 16'hFFFF, tag);
  @(negedge core_clk);
  while (!(cfg_in_valid && cfg_in_ready))
    @(negedge core_clk);
  #(200);
  core_rst_n = 1'b0;
  #(150);
  core_rst_n = 1'b1;
  transfers = in_transfers;
  wait (in_transfers > transfers);
  if (last_in_transfer_edge > core_release_edge + 20)
    fail($sformatf("first request after the core reset taken at edge E%0d", last_in_transfer_edge - core_release_edge));
  cfg_idle();
  cfg_expect(ADDRESS_ID, register_reset(ADDRESS_ID));

  // a write whose last flit is taken at E2 or E3, as the handshake reset asserts, is dropped
  for (int taken = 2; taken <= 3; taken++) begin
    wait_link_ready();
    cfg_expect(ADDRESS_MARGIN_STEP, 16'h0023);
    second_flit_from = NEVER;
    transfers = in_transfers;
    cfg_send(1'b1, ADDRESS_MARGIN_STEP, 16'h0045, EXPECT_WRITE, 16'h0, 16'h0, tag);
    wait (in_transfers > transfers);
    @(posedge core_clk);
    #(100);
    first_edge = core_edge;
    second_flit_from = first_edge + taken - 1;
    #(600);
    core_rst_n = 1'b0;
    #(20_000);
    core_rst_n = 1'b1;
    second_flit_from = 0;
    if (last_in_transfer_edge != first_edge + taken)
      fail($sformatf("bench: the second flit was taken at E%0d, not E%0d", last_in_transfer_edge - first_edge, taken));
    wait_link_ready();
    cfg_expect(ADDRESS_MARGIN_STEP, 16'h0023);
  end
  wait_checked(case_words[0]);
endtask

task automatic run_regs();
  logic [15:0] value;
  logic [7:0]  address;
  int          tag;
  int          kind;
  int          write_edge;
  int          freeze_edge;
  int          level;

  out_ready_percent = 80;
  in_gap_percent = 30;
  power_on(1'b0, make_segment(STREAM_JUNK, 0, NEVER, -1));
  check_status(16'h0081, 16'h00FF, "after reset");

  // reset values and unmapped addresses
  for (int a = 0; a < 256; a++) begin
    address = 8'(a);
    kind = register_kind(address);
    case (kind)
      REGISTER_UNMAPPED: cfg_send(1'b0, address, 16'h0, EXPECT_ERROR, 16'h0, 16'h0, tag);
      REGISTER_ID, REGISTER_CONFIG, REGISTER_CONTROL, REGISTER_COMMAND:
        cfg_send(1'b0, address, 16'h0, EXPECT_READ, register_reset(address), 16'hFFFF, tag);
      default: cfg_send(1'b0, address, 16'h0, EXPECT_READ, 16'h0, ~register_mask(address), tag);
    endcase
  end
  cfg_idle();

  // read and write of every configuration register
  for (int a = 0; a < 256; a++) begin
    address = 8'(a);
    if (register_kind(address) != REGISTER_CONFIG)
      continue;
    cfg_send(1'b1, address, 16'hFFFF, EXPECT_WRITE, 16'h0, 16'h0, tag);
    cfg_send(1'b0, address, 16'h0, EXPECT_READ, register_mask(address), 16'hFFFF, tag);
    cfg_send(1'b1, address, 16'h0000, EXPECT_WRITE, 16'h0, 16'h0, tag);
    cfg_send(1'b0, address, 16'h0, EXPECT_READ, 16'h0, 16'hFFFF, tag);
    cfg_send(1'b1, address, 16'hA5C3, EXPECT_WRITE, 16'h0, 16'h0, tag);
    cfg_send(1'b0, address, 16'h0, EXPECT_READ, 16'hA5C3 & register_mask(address), 16'hFFFF, tag);
    cfg_send(1'b0, address, 16'h0, EXPECT_READ, 16'hA5C3 & register_mask(address), 16'hFFFF, tag);
    cfg_send(1'b1, address, register_reset(address), EXPECT_WRITE, 16'h0, 16'h0, tag);
  end
  cfg_idle();

  // a different value in every configuration register at once, each read twice
  for (int a = 0; a < 256; a++) begin
    address = 8'(a);
    if (register_kind(address) == REGISTER_CONFIG)
      cfg_send(1'b1, address, distinct_value(address), EXPECT_WRITE, 16'h0, 16'h0, tag);
  end
  for (int pass = 0; pass < 2; pass++)
    for (int a = 0; a < 256; a++) begin
      address = 8'(a);
      if (register_kind(address) == REGISTER_CONFIG)
        cfg_send(1'b0, address, 16'h0, EXPECT_READ, distinct_value(address) & register_mask(address),
                 16'hFFFF, tag);
    end
  for (int a = 0; a < 256; a++) begin
    address = 8'(a);
    if (register_kind(address) == REGISTER_CONFIG)
      cfg_send(1'b1, address, register_reset(address), EXPECT_WRITE, 16'h0, 16'h0, tag);
  end
  cfg_idle();
  for (int i = 0; i < 8; i++) begin
    address = (i == 0) ? 8'h09 : (i == 1) ? 8'h0F : (i == 2) ? 8'h16 : (i == 3) ? 8'h1E : (i == 4) ? 8'h26 :
              (i == 5) ? 8'h35 : (i == 6) ? 8'h48 : 8'hFF;
    cfg_send(1'b1, address, 16'h1234, EXPECT_ERROR, 16'h0, 16'h0, tag);
  end

  // writes to read-only registers change nothing
  for (int i = 0; i < 6; i++) begin
    address = (i == 0) ? 8'h00 : (i == 1) ? 8'h02 : (i == 2) ? 8'h25 : (i == 3) ? 8'h34 : (i == 4) ? 8'h46 : 8'h47;
    cfg_send(1'b1, address, 16'h5A5A, EXPECT_ANY, 16'h0, 16'h0, tag);
  end
  cfg_expect(ADDRESS_ID, register_reset(ADDRESS_ID));

  // adaptation states
  cfg_write(ADDRESS_CONTROL, 16'h0003);
  cfg_expect(ADDRESS_CONTROL, 16'h0003);
  check_status(16'h0083, 16'h00FF, "frozen");
  cfg_write(ADDRESS_CONTROL, 16'h0000);
  check_status(16'h0080, 16'h00FF, "idle");
  restart(16'h0007, make_segment(STREAM_JUNK, 0, NEVER, -1));
  cfg_expect(ADDRESS_CONTROL, 16'h0007);
  check_status(16'h0083, 16'h00FF, "frozen after a restart");

  // live values while frozen
  cfg_write(ADDRESS_CONTROL, 16'h0003);
  cfg_write(ADDRESS_C_PRE, 16'hFF15);
  cfg_write(ADDRESS_C_POST, 16'hFF0A);
  cfg_write(ADDRESS_H1, 16'hFFC5);
  cfg_write(ADDRESS_LEVEL, 16'hFF9C);
  cfg_write(ADDRESS_DC, 16'hFFB3);
  cfg_expect(ADDRESS_C_PRE, 16'h0015);
  cfg_expect(ADDRESS_C_POST, 16'h0000);
  cfg_expect(ADDRESS_H1, 16'h0045);
  cfg_expect(ADDRESS_LEVEL, 16'h009C);
  cfg_expect(ADDRESS_DC, 16'h0033);
  cfg_expect(ADDRESS_THRESHOLD_HIGH, 16'h0138);
  cfg_write(ADDRESS_TR_PHASE, 16'h012B);
  cfg_expect(ADDRESS_TR_PHASE, 16'h002B);
  wait_rx_edges(4);
  if (afe_interp_code != 7'h2B)
    fail($sformatf("afe_interp_code is %0d after TR_PHASE was written with 43", afe_interp_code));

  // presets load on a restart, checked against the reference stream
  cfg_write(8'h10, 16'h001D);
  cfg_write(8'h11, 16'h0002);
  cfg_write(8'h12, 16'h000B);
  cfg_write(8'h13, 16'h001E);
  cfg_write(8'h14, 16'h007E);
  cfg_write(8'h15, 16'h0031);
  model_c_pre = -3;
  model_h1 = 11;
  model_level = 30;
  model_dc = -2;
  model_mode_b = 1'b0;
  model_code = 7'h31;
  model_check_code = 1'b1;
  restart(16'h0000, make_segment(STREAM_MODEL, 0, NEVER, -1));
  cfg_expect(ADDRESS_C_PRE, 16'h001D);
  cfg_expect(ADDRESS_C_POST, 16'h0000);
  cfg_expect(ADDRESS_H1, 16'h000B);
  cfg_expect(ADDRESS_LEVEL, 16'h001E);
  cfg_expect(ADDRESS_DC, 16'h007E);
  cfg_expect(ADDRESS_THRESHOLD_HIGH, 16'd60);
  cfg_expect(ADDRESS_TR_PHASE, 16'h0031);
  cfg_expect(ADDRESS_TR_INTEGRATOR, 16'h0000);
  check_status(16'h0080, 16'h00FF, "idle after a restart");
  wait_checked(500);

  // with h1 -30 and level 32 a zero sample repeats the previous decision, so symbols 8 to 15 of a word
  // that starts with zeros take the select state, which the random symbols of the word before set
  cfg_write(8'h10, 16'h0000);
  cfg_write(8'h11, 16'h0000);
  cfg_write(8'h12, 16'h0062);
  cfg_write(8'h13, 16'h0020);
  cfg_write(8'h14, 16'h0000);
  cfg_write(8'h15, 16'h0017);
  restart(16'h0000, make_segment(STREAM_JUNK, 0, NEVER, -1));
  model_c_pre = 0;
  model_h1 = -30;
  model_level = 32;
  model_dc = 0;
  model_code = 7'h17;
  model_sparse = 1'b1;
  restart(16'h0003, make_segment(STREAM_MODEL, 0, NEVER, -1));
  check_status(16'h0083, 16'h00FF, "frozen after a restart");
  cfg_expect(ADDRESS_H1, 16'h0062);
  cfg_expect(ADDRESS_LEVEL, 16'h0020);
  wait_checked(400);
  model_sparse = 1'b0;
  for (int i = 0; i < 4; i++)
    if (sparse_select_words[i] < 10)
      fail($sformatf("only %0d words had symbols 8 to 15 at select state %0d", sparse_select_words[i], i));
  $display("words with symbols 8 to 15 at select states 0 to 3: %0d %0d %0d %0d", sparse_select_words[0],
           sparse_select_words[1], sparse_select_words[2], sparse_select_words[3]);

  // level in tracking settles where 3*level meets y = 124
  for (int i = 0; i < 6; i++)
    cfg_write(8'(8'h10 + i), register_reset(8'(8'h10 + i)));
  cfg_write(ADDRESS_STEP_FFE, 16'd0);
  cfg_write(ADDRESS_STEP_DFE, 16'd0);
  cfg_write(ADDRESS_STEP_DC, 16'd0);
  cfg_write(ADDRESS_STARTUP_LEN, 16'd4);
  restart(16'h0001, make_segment(STREAM_CONSTANT, 0, NEVER, -1));
  wait_checked(300);
  cfg_read(ADDRESS_LEVEL, value);
  if (value != 16'd41 && value != 16'd42)
    fail($sformatf("LEVEL settles at %0d with every sample at 31, expected 41 or 42", value));
  check_status(16'h0082, 16'h00FF, "tracking");

  // a write to a live value wins over the update at its edge
  write_edge = rx_edge;
  cfg_write(ADDRESS_LEVEL, 16'd10);
  cfg_write(ADDRESS_CONTROL, 16'h0003);
  freeze_edge = rx_edge;
  cfg_read(ADDRESS_LEVEL, value);
  level = int'(value);
  if (level < 10 || level > 10 + (freeze_edge - write_edge) / 16 + 1)
    fail($sformatf("LEVEL reads %0d after a write of 10 and at most %0d updates", level, freeze_edge - write_edge));
  cfg_expect(ADDRESS_THRESHOLD_HIGH, 16'(2 * level));
  wait_rx_edges(200);
  cfg_expect(ADDRESS_LEVEL, 16'(level));

  cfg_write(ADDRESS_MARGIN_CONTROL, 16'h0002);
  cfg_expect(ADDRESS_MARGIN_CONTROL, 16'h0000);

  // requests and the interpolator code around rx resets
  reset_requests_cases();
  reset_codes_cases();
endtask

task automatic run_rate_switch();
  int phases [0:7] = '{0, 470, 1000, 1530, 250, 750, 1250, 1750};
  int slot;
  int start;
  int tag;
  int switches;
  bit short_run;

  // a short run keeps A to B to A at the first two phases and the switch in mid-dwell with its return, for the
  // gate-level run with layout delays
  short_run = $test$plusargs("short_run");
  switches = short_run ? 2 : 8;
  if (short_run)
    $display("short run: six phases, the returned rate_sel and the switch in the settle time are left out");

  load_case(0, "lane_a_traffic");
  load_case(1, "lane_b_traffic");
  if (case_writes[0] != 0 || case_writes[1] != 0)
    fatal("rate switch cases are expected to start from the presets");
  start_case(0, 200, -1);
  cfg_write(ADDRESS_MARGIN_STEP, 16'h0023);
  wait_checked(200);

  // A to B and back, rate_sel at several phases of rx_clk_b
  for (int i = 0; i < switches; i++) begin
    slot = rate_sel ? 0 : 1;
    switch_rate(phases[i], make_segment(STREAM_VECTORS, slot, 200, -1));
    for (int j = 0; j < 8; j++)
      cfg_send(1'b0, ADDRESS_MARGIN_STEP, 16'h0, EXPECT_READ, 16'h0023, 16'hFFFF, tag);
    wait (!expect_fall);
    wait_checked(200);
    cfg_idle();
    check_status(16'(8'h80 | (rate_sel << 2)), 16'h00FC, "after a rate switch");
  end

  // rate_sel returns before F+8
  if (!short_run) begin
    switch_rate(700, make_segment(STREAM_VECTORS, 1, 200, -1));
    wait (!expect_fall);
    wait (rx_edge >= sequence_fall + 3);
    #(300);
    resequence_segment = make_segment(STREAM_VECTORS, 0, 200, -1);
    resequence_deadline = sequence_fall + 8 + 5;
    resequence_pending = 1'b1;
    rate_sel = 1'b0;
    $display("rate_sel back to 0 at edge F+%0d", rx_edge - sequence_fall);
    wait (!resequence_pending);
    wait_checked(200);
    check_status(16'h0080, 16'h00FC, "after a returned rate_sel");
  end

  // a rate switch aborts a scan without a report
  margin_scan(3, 4, 5, 5, 12, 4000, 1'b0);
  wait (scan_point == 0);
  start = scan_start;
  wait (rx_edge >= start + 200);
  switch_rate(250, make_segment(STREAM_VECTORS, 1, 200, -1));
  wait (!expect_fall);
  wait_checked(200);
  check_status(16'h00C4, 16'h00FC, "after a rate switch in a scan");
  switch_rate(1100, make_segment(STREAM_VECTORS, 0, 200, -1));
  wait (!expect_fall);
  wait_checked(200);

  if (short_run)
    return;

  // a switch in the settle time aborts too, although no word of the dwell is lost
  margin_scan(6, 6, 9, 9, 250, 100, 1'b0);
  wait (scan_point == 0);
  start = scan_start;
  wait (rx_edge >= start + 40);
  switch_rate(1600, make_segment(STREAM_VECTORS, 1, 200, -1));
  wait (!expect_fall);
  wait_checked(200);
  wait_core_edges(300);
  check_status(16'h00C4, 16'h00FC, "after a rate switch in the settle time");
endtask

task automatic run_workload();
  int  bits [0:1] = '{64, 32};
  int  window;
  int  lowest;
  int  latency;
  real gbps [0:1];

  load_case(0, "lane_a_traffic");
  load_case(1, "lane_b_traffic");
  if (case_writes[0] != 0 || case_writes[1] != 0)
    fatal("workload cases are expected to start from the presets");
  start_case(0, case_words[0], 0);
  wait_checked(case_words[0]);
  switch_rate(500, make_segment(STREAM_VECTORS, 1, case_words[1], 1));
  wait (!expect_fall);
  wait_checked(case_words[1]);

  lowest = 32;
  latency = 0;
  for (int m = 0; m < 2; m++) begin
    window = figure_last_edge[m] - figure_first_edge[m] + 1;
    if (window < 2) begin
      fail("workload window is empty");
      window = 2;
    end
    if (32 * figure_valid_words[m] / window < lowest)
      lowest = 32 * figure_valid_words[m] / window;
    gbps[m] = real'(figure_valid_words[m] * bits[m]) * real'(window - 1) /
              (real'(window) * real'(figure_last_time[m] - figure_first_time[m]) / 1000.0);
    if (figure_latency[m] > latency)
      latency = figure_latency[m];
    $display("mode %s: %0d valid words in %0d cycles, first decisions %0d cycles after capture", m ? "B" : "A",
             figure_valid_words[m], window, figure_latency[m]);
  end
  $display("FIGURE symbols_per_cycle %0d", lowest);
  $display("FIGURE mode_a_gbps %.3f", gbps[0]);
  $display("FIGURE mode_b_gbps %.3f", gbps[1]);
  $display("FIGURE latency_cycles %0d", latency);
endtask

// ways to end a scan whose last report still waits
localparam int END_ABORT = 0;
localparam int END_RATE = 1;
localparam int END_RESTART = 2;
localparam int END_LAST = 3;

function automatic string ending_name(input int ending);
  case (ending)
    END_ABORT: return "an abort";
    END_RATE: return "a rate switch";
    END_RESTART: return "a restart";
    default: return "the last point";
  endcase
endfunction

task automatic read_status_later(output int tag);
  cfg_send(1'b0, ADDRESS_STATUS, 16'h0, EXPECT_READ, 16'h0, ~register_mask(ADDRESS_STATUS), tag);
endtask

task automatic check_status_result(input int tag, input logic [15:0] value, input logic [15:0] mask,
                                   input string label);
  cfg_wait(tag);
  if (result_kind[tag] == 2'd0 && (result_data[tag] & mask) != (value & mask))
    fail($sformatf("STATUS %s reads %02h, expected %02h under mask %02h", label, result_data[tag], value, mask));
endtask

// the link is held off until the scan waits for its reports, then the bench stops following it
task automatic hold_scan();
  out_ready_percent = 0;
  wait_core_edges(120);
  if (!scan_waiting)
    fail("bench: the scan did not wait for its reports with the link held off");
  scan_busy = 1'b0;
  scan_waiting = 1'b0;
endtask

task automatic wait_follow(input int limit, input string label);
  int waited;
  waited = 0;
  while (follow_armed && waited < limit) begin
    wait_rx_edges(1);
    waited++;
  end
  if (follow_armed) begin
    fail($sformatf("start command after %s was lost: codes still %0d/%0d %0d edges after the link was let go",
                   label, afe_margin_phase, afe_margin_offset, limit));
    follow_armed = 1'b0;
  end
endtask

task automatic wait_point(input int point, input int limit, input string label);
  int waited;
  waited = 0;
  while (scan_busy && scan_point < point && waited < limit) begin
    wait_rx_edges(1);
    waited++;
  end
  if (scan_point < point)
    fail($sformatf("%s reached point %0d of %0d within %0d edges", label, scan_point, point, limit));
endtask

task automatic wait_scan_done(input int limit, input string label);
  int waited;
  waited = 0;
  while (scan_busy && waited < limit) begin
    wait_rx_edges(1);
    waited++;
  end
  if (scan_busy)
    fail($sformatf("%s did not reach its last point within %0d edges", label, limit));
endtask

task automatic wait_reports_within(input int limit, input string label, output bit clean);
  int waited;
  int errors_before;
  errors_before = errors;
  waited = 0;
  while ((scan_busy || expected_reports.size() > 0) && waited < limit) begin
    wait_rx_edges(1);
    waited++;
  end
  if (scan_busy || expected_reports.size() > 0) begin
    fail($sformatf("%s did not end within %0d edges: %0d dwell reports missing, codes at %0d/%0d", label, limit,
                   expected_reports.size() + (scan_busy ? 1 : 0), afe_margin_phase, afe_margin_offset));
    scan_busy = 1'b0;
    cfg_write(ADDRESS_MARGIN_CONTROL, 16'h0002);
    expected_reports.delete();
  end
  clean = errors == errors_before;
endtask

// A scan ends while the link is held off and its last report waits for the report register. A start command that
// follows must begin the next scan once that report is taken. With read_first a STATUS read goes ahead of the start
// and must show the scan ended, which also delays the start until the link is let go.
task automatic scan_end_then_start(input int ending, input bit read_first);
  logic [15:0] ended;
  string       label;
  bit          clean;
  int          status_tag;
  int          tag;

  label = ending_name(ending);
  if (ending == END_LAST)
    scan_prepare(10, 10, 0, 6, 6, 3, 1'b0);
  else
    scan_prepare(10, 63, 0, 31, 6, 3, 1'b0);
  follow_points = (scan_points < 64) ? scan_points : 64;
  for (int i = 0; i < follow_points; i++) begin
    follow_phase[i] = scan_phase[i];
    follow_offset[i] = scan_offset[i];
  end
  out_ready_percent = 0;
  cfg_send(1'b1, ADDRESS_MARGIN_CONTROL, 16'h0001, EXPECT_WRITE, 16'h0, 16'h0, tag);

  // end of the scan
  ended = 16'h0040;
  case (ending)
    END_ABORT: begin
      hold_scan();
      cfg_send(1'b1, ADDRESS_MARGIN_CONTROL, 16'h0002, EXPECT_WRITE, 16'h0, 16'h0, tag);
    end
    END_RATE: begin
      hold_scan();
      switch_rate(250, make_segment(STREAM_JUNK, 0, NEVER, -1));
      wait (!expect_fall);
    end
    END_RESTART: begin
      hold_scan();
      arm_sequence(make_segment(STREAM_JUNK, 0, NEVER, -1), rx_edge + 300, rx_edge_source[rx_edge & 255],
                   rx_edge_source[rx_edge & 255]);
      cfg_send(1'b1, ADDRESS_CONTROL, 16'h0008, EXPECT_WRITE, 16'h0, 16'h0, tag);
      wait (!expect_fall);
    end
    default: begin
      ended = 16'h0020;
      wait_scan_done(200, "the scan of seven points");
      wait_core_edges(100);
    end
  endcase

  // the start behind the waiting reports
  if (read_first)
    read_status_later(status_tag);
  wait_core_edges(20);
  follow_gap = -1;
  follow_armed = 1'b1;
  cfg_send(1'b1, ADDRESS_MARGIN_CONTROL, 16'h0001, EXPECT_WRITE, 16'h0, 16'h0, tag);
  wait_core_edges(100);
  out_ready_percent = 100;
  if (read_first)
    check_status_result(status_tag, ended, 16'h0070, {"after ", label, " while the last report waited"});
  wait_follow(1000, label);
  if (!scan_busy) begin
    cfg_idle();
    wait_reports_within(600, {"the scan ended by ", label}, clean);
    return;
  end

  // the new scan runs and reports
  if (ending == END_LAST) begin
    wait_reports_within(600, {"the scan started after ", label}, clean);
    check_status(16'h0020, 16'h0070, {"after the scan started after ", label});
  end else begin
    wait_point(3, 600, {"the scan started after ", label});
    check_status(16'h0010, 16'h0070, {"once the start after ", label, " was taken"});
    hold_scan();
    cfg_send(1'b1, ADDRESS_MARGIN_CONTROL, 16'h0002, EXPECT_WRITE, 16'h0, 16'h0, tag);
    wait_core_edges(40);
    out_ready_percent = 100;
    cfg_idle();
    wait_reports_within(600, "the aborted scan", clean);
  end
endtask

task automatic margin_restart_cases();
  scan_end_then_start(END_ABORT, 1'b0);
  scan_end_then_start(END_ABORT, 1'b1);
  scan_end_then_start(END_LAST, 1'b0);
  scan_end_then_start(END_LAST, 1'b1);
  scan_end_then_start(END_RATE, 1'b1);
  scan_end_then_start(END_RESTART, 1'b1);
endtask

// settle and dwell written during a scan below the cycles already counted apply from the next point
task automatic margin_settings_cases();
  bit clean;

  // dwell lowered in the first point's dwell
  margin_scan(10, 10, 3, 5, 20, 300, 1'b0);
  wait_point(0, 100, "the scan with dwell 300");
  wait (rx_edge >= scan_start + 100);
  next_dwell = 25;
  cfg_write(ADDRESS_MARGIN_DWELL, 16'd25);
  wait_reports_within(2000, "the scan with MARGIN_DWELL lowered from 300 to 25 in its first dwell", clean);
  if (clean)
    check_status(16'h0020, 16'h0070, "after the scan with the dwell lowered");
  cfg_expect(ADDRESS_MARGIN_DWELL, 16'd25);

  // settle lowered in the first point's settle time
  margin_scan(11, 11, 3, 5, 200, 10, 1'b0);
  wait_point(0, 100, "the scan with settle 200");
  wait (rx_edge >= scan_start + 100);
  next_settle = 3;
  cfg_write(ADDRESS_MARGIN_SETTLE, 16'd3);
  wait_reports_within(2000, "the scan with MARGIN_SETTLE lowered from 200 to 3 in its first settle time", clean);
  if (clean)
    check_status(16'h0020, 16'h0070, "after the scan with the settle time lowered");
  cfg_expect(ADDRESS_MARGIN_SETTLE, 16'd3);

  // a dwell length with bits 7, 5, 3 and 1 set, reported whole
  margin_scan(12, 12, 4, 4, 12, 170, 1'b0);
  wait_reports();
endtask

// Requests taken whole while the rx side is in reset are answered with errors even when the responses cannot leave
// and some of them still wait as the reset ends. Requests taken after the release are executed.
task automatic reset_requests_cases();
  logic [15:0] value;
  logic [15:0] data;
  bit          held;
  bit          write;
  int          first;
  int          taken;
  int          tag;
  string       access;

  for (int round = 0; round < 3; round++) begin
    held = round < 2;

    // pin low, and eight requests from E4 + 20 on
    @(posedge rx_clk_out);
    #(300);
    rx_rst_n = 1'b0;
    wait_rx_edges(24);
    out_ready_percent = held ? 0 : 100;
    first = next_tag;
    for (int i = 0; i < 8; i++) begin
      write = (i % 2) == round % 2;
      data = 16'h1000 + 16'(round * 16 + i);
      cfg_send(write, ADDRESS_STARTUP_LEN, data, EXPECT_ANY, 16'h0, 16'h0, tag);
    end
    wait_rx_edges(40);
    taken = next_tag - first - issue_queue.size();
    @(posedge rx_clk_out);
    #(300);
    rx_rst_n = 1'b1;
    $display("round %0d: %0d of 8 requests taken during the rx reset with the responses %s", round, taken,
             held ? "held" : "free");
    if (held && taken == 8)
      fail("bench: no request waited when the rx reset ended");
    wait_core_edges(60);
    out_ready_percent = 100;
    cfg_idle();

    // errors for the requests taken during the reset, the others executed in order
    value = register_reset(ADDRESS_STARTUP_LEN);
    for (int i = 0; i < 8; i++) begin
      tag = first + i;
      write = (i % 2) == round % 2;
      data = 16'h1000 + 16'(round * 16 + i);
      access = write ? "write" : "read";
      if (i < taken) begin
        if (result_kind[tag] != 2'd2)
          fail($sformatf("request %0d (%s of STARTUP_LEN) taken during the rx reset: kind %0d data %04h, not an error",
                         i, access, result_kind[tag], result_data[tag]));
      end else if (result_kind[tag] == 2'd2 && result_accept_time[tag] - rx_rise_time < 100_000) begin
        // taken before the core side saw the release, so an error is allowed
      end else if (write) begin
        if (result_kind[tag] != 2'd1)
          fail($sformatf("request %0d (write of STARTUP_LEN) taken after the rx reset got kind %0d", i,
                         result_kind[tag]));
        else
          value = data;
      end else if (result_kind[tag] != 2'd0 || result_data[tag] != value) begin
        fail($sformatf("request %0d (read of STARTUP_LEN) taken after the rx reset: kind %0d data %04h, expected %04h",
                       i, result_kind[tag], result_data[tag], value));
      end
    end
    wait_link_ready();
    cfg_read(ADDRESS_STARTUP_LEN, data);
    if (data != value)
      fail($sformatf("STARTUP_LEN reads %04h after round %0d of requests during an rx reset, expected %04h", data,
                     round, value));
  end
endtask

task automatic check_reset_code(input string label);
  int fall;
  wait (!rx_rst_n);
  fall = rx_edge;
  while (rx_edge < fall + 7) begin
    @(posedge rx_clk_out);
    #(RX_SAMPLE_PS);
    if (rx_edge == fall + 3 && !dec_valid)
      fail($sformatf("dec_valid is low at E3 of the %s", label));
    if (rx_edge >= fall + 4 && afe_interp_code != 7'd0)
      fail($sformatf("afe_interp_code is %0d at E%0d of the %s, expected 0", afe_interp_code, rx_edge - fall, label));
  end
endtask

// the interpolator code takes its reset value at E4, not the preset written before the reset
task automatic reset_codes_cases();
  int pulses [0:1] = '{20_000, 150};
  string label;

  for (int i = 0; i < 2; i++) begin
    label = (i == 0) ? "rx reset of 20 cycles" : "rx reset pulse of 150 ps";
    cfg_write(8'h30, 16'd63);
    cfg_write(8'h31, 16'd15);
    cfg_write(ADDRESS_TR_PHASE, 16'd40);
    cfg_write(8'h15, 16'd69);
    cfg_expect(8'h15, 16'd69);
    wait_rx_edges(40);
    fork
      rx_reset_pulse(pulses[i]);
      check_reset_code(label);
    join
    wait_link_ready();
    cfg_expect(8'h15, 16'd0);
  end
endtask

// start commands and settings that meet the end of a scan or a point
task automatic run_margin_commands();
  power_on(1'b0, make_segment(STREAM_JUNK, 0, NEVER, -1));
  margin_restart_cases();
  margin_settings_cases();
endtask
