module rxeq_top_tb;
  timeunit 1ps;
  timeprecision 1ps;

  `include "rxeq_bench_functions.svh"

  localparam int LANES = 8;
  localparam int NEVER = 1 << 30;
  localparam int MAX_WORDS = 8192;
  localparam int MAX_TAGS = 16384;
  localparam int RX_B_DELAY_PS = 37;
  localparam int CORE_START_PS = 613;
  localparam int RX_SAMPLE_PS = 150;
  localparam int CORE_DRIVE_PS = 300;
  localparam int RESPONSE_TIMEOUT = 600;
  localparam int MAP_CLEAR_CYCLES = 256;

  localparam int STREAM_JUNK = 0;
  localparam int STREAM_VECTORS = 1;
  localparam int STREAM_MODEL = 2;

  localparam int TARGET_DECODER = 16;

  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_READ = 4'd2;
  localparam logic [3:0] OPCODE_MAP_READ = 4'd3;
  localparam logic [3:0] OPCODE_MAP_CLEAR = 4'd4;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_STARTUP_LEN = 8'h03;
  localparam logic [7:0] ADDRESS_MARGIN_CONTROL = 8'h40;
  localparam logic [7:0] ADDRESS_MARGIN_PHASE_RANGE = 8'h41;
  localparam logic [7:0] ADDRESS_MARGIN_OFFSET_RANGE = 8'h42;
  localparam logic [7:0] ADDRESS_MARGIN_SETTLE = 8'h43;
  localparam logic [7:0] ADDRESS_MARGIN_DWELL = 8'h44;
  localparam logic [7:0] ADDRESS_MARGIN_STEP = 8'h45;

  // ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [31:0]  mgmt_in_data = '0;
  logic         mgmt_in_valid = 1'b0;
  wire          mgmt_in_ready;
  wire  [31:0]  mgmt_out_data;
  wire          mgmt_out_valid;
  logic         mgmt_out_ready = 1'b0;
  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [51:0]  scan_in = '0;
  wire  [51:0]  scan_out;

  logic         rx_clk_a [0:LANES-1];
  logic         rx_clk_b [0:LANES-1];
  logic         rate_sel [0:LANES-1];
  logic         rx_rst_n [0:LANES-1];
  logic [191:0] afe_sample [0:LANES-1];
  logic [31:0]  afe_margin [0:LANES-1];
  wire  [6:0]   afe_interp_code [0:LANES-1];
  wire  [5:0]   afe_margin_phase [0:LANES-1];
  wire  [4:0]   afe_margin_offset [0:LANES-1];
  wire  [63:0]  dec_data [0:LANES-1];
  wire          dec_valid [0:LANES-1];
  wire          rx_clk_out [0:LANES-1];

  `define RXEQ_LANE_PORTS(N) \
    .lane``N``_rx_clk_a          (rx_clk_a[N]), \
    .lane``N``_rx_clk_b          (rx_clk_b[N]), \
    .lane``N``_afe_sample        (afe_sample[N]), \
    .lane``N``_afe_margin        (afe_margin[N]), \
    .lane``N``_afe_interp_code   (afe_interp_code[N]), \
    .lane``N``_afe_margin_phase  (afe_margin_phase[N]), \
    .lane``N``_afe_margin_offset (afe_margin_offset[N]), \
    .lane``N``_dec_data          (dec_data[N]), \
    .lane``N``_dec_valid         (dec_valid[N]), \
    .lane``N``_rx_clk_out        (rx_clk_out[N]), \
    .lane``N``_rate_sel          (rate_sel[N]), \
    .lane``N``_rx_rst_n          (rx_rst_n[N]),

  rxeq_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .mgmt_in_data   (mgmt_in_data),
    .mgmt_in_valid  (mgmt_in_valid),
    .mgmt_in_ready  (mgmt_in_ready),
    .mgmt_out_data  (mgmt_out_data),
    .mgmt_out_valid (mgmt_out_valid),
    .mgmt_out_ready (mgmt_out_ready),
    `RXEQ_LANE_PORTS(0)
    `RXEQ_LANE_PORTS(1)
    `RXEQ_LANE_PORTS(2)
    `RXEQ_LANE_PORTS(3)
    `RXEQ_LANE_PORTS(4)
    `RXEQ_LANE_PORTS(5)
    `RXEQ_LANE_PORTS(6)
    `RXEQ_LANE_PORTS(7)
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  `undef RXEQ_LANE_PORTS

  // run control
  string test_name = "";
  int    errors = 0;
  int    error_limit = 12;
  int    base_period_ps = 1000;
  int    rx_period_ps [0:LANES-1];
  int    rx_start_ps [0:LANES-1];
  int    core_period_ps = 2003;
  int    scan_period_ps = 10_000;
  bit    core_clock_stopped = 1'b0;
  int    response_timeout = RESPONSE_TIMEOUT;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
    if (errors >= error_limit) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic fatal(input string message);
    $display("ERROR %0t ps: %s", $time, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // clocks
  task automatic run_rx_clock_a(input int lane);
    #(rx_start_ps[lane]);
    forever begin
      rx_clk_a[lane] = 1'b1;
      #(rx_period_ps[lane] / 2);
      rx_clk_a[lane] = 1'b0;
      #(rx_period_ps[lane] - rx_period_ps[lane] / 2);
    end
  endtask

  // a stopped core_clk stays high
  task automatic run_core_clock();
    #(CORE_START_PS);
    forever begin
      core_clk = 1'b1;
      #(core_period_ps / 2);
      if (!core_clock_stopped)
        core_clk = 1'b0;
      #(core_period_ps - core_period_ps / 2);
    end
  endtask

  task automatic run_scan_clock();
    forever begin
      scan_clk = 1'b1;
      #(scan_period_ps / 2);
      scan_clk = 1'b0;
      #(scan_period_ps - scan_period_ps / 2);
    end
  endtask

  // the top's own logic, and so the management stream, runs on scan_clk in test mode
  wire stream_clk = test_mode ? scan_clk : core_clk;

  // test vectors
  logic [224:0] stim0 [0:MAX_WORDS-1];
  logic [224:0] stim1 [0:MAX_WORDS-1];
  logic [72:0]  expected0 [0:MAX_WORDS-1];
  logic [72:0]  expected1 [0:MAX_WORDS-1];
  logic [24:0]  config0 [0:3];
  logic [24:0]  config1 [0:3];
  int           case_words [0:1];
  string        case_name [0:1];

  function automatic logic [223:0] stim_word(input int slot, input int index);
    return (slot == 0) ? stim0[index][223:0] : stim1[index][223:0];
  endfunction

  function automatic logic [70:0] expected_word(input int slot, input int index);
    return (slot == 0) ? expected0[index][70:0] : expected1[index][70:0];
  endfunction

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fatal($sformatf("cannot open %s", path));
    $fclose(handle);
  endtask

  // only cases that start from reset with every register at its reset value
  task automatic load_case(input int slot, input string name, input logic mode_b);
    string base;
    int    words;
    logic [24:0] first;
    logic [24:0] second;

    base = {"tests/cases/", name};
    require_file({base, ".stim"});
    require_file({base, ".exp"});
    require_file({base, ".cfg"});
    for (int i = 0; i < MAX_WORDS; i++) begin
      if (slot == 0) begin
        stim0[i] = '1;
        expected0[i] = '1;
      end else begin
        stim1[i] = '1;
        expected1[i] = '1;
      end
    end
    for (int i = 0; i < 4; i++) begin
      config0[i] = '1;
      config1[i] = '1;
    end
    if (slot == 0) begin
      $readmemh({base, ".stim"}, stim0);
      $readmemh({base, ".exp"}, expected0);
      $readmemh({base, ".cfg"}, config0, 0, 1);
      first = config0[0];
      second = config0[1];
    end else begin
      $readmemh({base, ".stim"}, stim1);
      $readmemh({base, ".exp"}, expected1);
      $readmemh({base, ".cfg"}, config1, 0, 1);
      first = config1[0];
      second = config1[1];
    end
    if (first[23:0] != {23'h7F0000, mode_b} || second[23:0] != 24'hFFFFFF)
      fatal($sformatf("%s is expected to start from reset in mode %s", name, mode_b ? "B" : "A"));

    words = 0;
    while (words < MAX_WORDS && ((slot == 0) ? !expected0[words][72] : !expected1[words][72]))
      words++;
    if (words == 0 || ((slot == 0) ? stim0[words - 1][224] || !stim0[words][224] :
                                      stim1[words - 1][224] || !stim1[words][224]))
      fatal($sformatf("%s: stimulus and expected word counts differ", name));
    case_words[slot] = words;
    case_name[slot] = name;
    $display("case %s: %0d words", name, words);
  endtask

  // management stream
  typedef struct {
    logic [31:0]  word;
    int           target;
    logic [31:0]  expect_header;
    logic [31:0]  expect_mask;
    bit           error_allowed;
    bit           error_required;
    bit           map_check;
    logic [127:0] map_expect;
    int           tag;
    int           accept_edge;
    longint       accept_time;
  } mgmt_request_t;

  mgmt_request_t mgmt_issue [$];
  mgmt_request_t mgmt_pending [$];
  int            mgmt_next_tag = 0;
  int            mgmt_answered = 0;
  bit            mgmt_done [0:MAX_TAGS-1];
  logic [31:0]   mgmt_header [0:MAX_TAGS-1];
  logic [127:0]  mgmt_map [0:MAX_TAGS-1];
  longint        mgmt_accept_time [0:MAX_TAGS-1];
  longint        mgmt_answer_time [0:MAX_TAGS-1];
  int            core_edge = 0;
  int            out_ready_percent = 100;
  int            in_gap_percent = 0;
  bit            in_fire = 1'b0;
  bit            out_fire = 1'b0;
  logic [31:0]   out_word = '0;
  logic [31:0]   response [0:4];
  int            response_words = 0;
  int            core_flush_edge = NEVER;
  int            core_block_from = 0;
  int            core_block_to = NEVER;
  int            core_accept_from = NEVER;
  int            core_release_edge = NEVER;
  bit            link_started = 1'b0;
  int            in_transfers = 0;
  int            last_in_transfer_edge = -1;
  int            dropped_requests = 0;

  // rx side of each lane
  typedef struct {
    int kind;
    int slot;
    int origin;
    int end_edge;
    int words;
    int zero_from;
    int figure;
  } segment_t;

  segment_t current_segment [0:LANES-1];
  segment_t previous_segment [0:LANES-1];
  segment_t reset_segment [0:LANES-1];
  segment_t pending_segment [0:LANES-1];
  int       current_checked [0:LANES-1];
  int       quiet_from [0:LANES-1];
  int       rx_edge [0:LANES-1];
  logic     last_valid [0:LANES-1];
  longint   rx_fall_time [0:LANES-1];
  longint   rx_rise_time [0:LANES-1];
  int       rx_release_edge [0:LANES-1];
  bit       expect_fall [0:LANES-1];
  int       fall_deadline [0:LANES-1];
  int       sequence_count = 0;

  // figures of the workload, by lane and mode
  int       figure_first_edge [0:LANES-1][0:1];
  int       figure_last_edge [0:LANES-1][0:1];
  longint   figure_first_time [0:LANES-1][0:1];
  longint   figure_last_time [0:LANES-1][0:1];
  int       figure_valid_words [0:LANES-1][0:1];
  int       figure_latency [0:LANES-1][0:1];

  // margining, by lane
  logic [10:0] codes_last [0:LANES-1];
  logic [10:0] codes_history [0:LANES-1][0:15];
  logic [31:0] word_margin [0:LANES-1][0:63];
  int          margin_errors_per_word [0:63][0:31];
  bit          scan_busy [0:LANES-1];
  int          scan_point [0:LANES-1];
  int          scan_points [0:LANES-1];
  logic [5:0]  scan_phase [0:LANES-1][0:63];
  logic [4:0]  scan_offset [0:LANES-1][0:63];
  int          scan_settle [0:LANES-1];
  int          scan_dwell [0:LANES-1];
  int          scan_start [0:LANES-1];
  int          scan_command_edge [0:LANES-1];
  int          scan_errors [0:LANES-1];
  longint      report_time [0:LANES-1];
  int          scan_wait_edges = 200;
  int          reports_made = 0;

  // eye-map contents as the reports leave the lanes
  logic [15:0] eye_map [0:LANES-1][0:2047];

  // fixed-coefficient reference stream, by lane
  logic [191:0] model_now [0:LANES-1];
  logic [191:0] model_next [0:LANES-1];
  logic [1:0]   model_select [0:LANES-1];
  logic [5:0]   model_last [0:LANES-1];
  int           model_c_pre [0:LANES-1];
  int           model_h1 [0:LANES-1];
  int           model_level [0:LANES-1];
  logic [6:0]   model_code [0:LANES-1];
  logic [63:0]  word_decisions [0:LANES-1][0:63];
  bit           word_known [0:LANES-1][0:63];
  int           select_words [0:LANES-1][0:3];

  function automatic segment_t make_segment(input int kind, input int slot, input int words, input int figure);
    segment_t segment;
    segment.kind = kind;
    segment.slot = slot;
    segment.origin = -1;
    segment.end_edge = NEVER;
    segment.words = words;
    segment.zero_from = NEVER;
    segment.figure = figure;
    return segment;
  endfunction

  for (genvar g = 0; g < LANES; g++) begin : lane
    // the AFE divides rx_clk_a by two behind a short delay
    always @(posedge rx_clk_a[g]) begin
      #(RX_B_DELAY_PS);
      rx_clk_b[g] = ~rx_clk_b[g];
    end

    always @(posedge rx_clk_out[g]) begin
      int edge_number;
      rx_edge[g]++;
      edge_number = rx_edge[g];
      #(RX_SAMPLE_PS);
      rx_cycle(g, edge_number);
    end

    always @(negedge rx_rst_n[g])
      rx_pin_fall(g);

    always @(posedge rx_rst_n[g])
      rx_pin_rise(g);
  end

  task automatic rx_pin_fall(input int n);
    rx_fall_time[n] = $time;
    previous_segment[n] = current_segment[n];
    if (previous_segment[n].end_edge > rx_edge[n] + 3)
      previous_segment[n].end_edge = rx_edge[n] + 3;
    current_segment[n].origin = -1;
    quiet_from[n] = rx_edge[n] + 4;
    expect_fall[n] = 1'b0;
    scan_busy[n] = 1'b0;
    foreach (mgmt_pending[i])
      if (mgmt_pending[i].target == n)
        mgmt_pending[i].error_allowed = 1'b1;
  endtask

  task automatic rx_pin_rise(input int n);
    rx_rise_time[n] = $time;
    rx_release_edge[n] = rx_edge[n];
    current_segment[n] = reset_segment[n];
    current_segment[n].origin = rx_edge[n] + 9;
    current_segment[n].zero_from = rx_edge[n] + 9;
    current_checked[n] = 0;
    foreach (mgmt_pending[i])
      if (mgmt_pending[i].target == n && $time - mgmt_pending[i].accept_time < 20_000) begin
        mgmt_pending[i].error_required = 1'b0;
        mgmt_pending[i].error_allowed = 1'b1;
      end
  endtask

  task automatic rx_cycle(input int n, input int e);
    logic        valid;
    logic [63:0] data;
    logic [6:0]  code;

    valid = dec_valid[n];
    data = dec_data[n];
    code = afe_interp_code[n];

    if (test_mode) begin
      drive_word(n, e);
      last_valid[n] = valid;
      return;
    end

    if (expect_fall[n] && !valid && last_valid[n]) begin
      expect_fall[n] = 1'b0;
      previous_segment[n] = current_segment[n];
      previous_segment[n].end_edge = e - 1;
      current_segment[n] = pending_segment[n];
      current_segment[n].origin = e + 8;
      current_segment[n].zero_from = e + 1;
      current_checked[n] = 0;
      quiet_from[n] = e;
      sequence_count++;
      scan_busy[n] = 1'b0;
    end else if (expect_fall[n] && e > fall_deadline[n]) begin
      fatal($sformatf("lane %0d: dec_valid did not fall by edge %0d", n, fall_deadline[n]));
    end

    if (current_segment[n].figure >= 0 && current_segment[n].origin >= 0 && e >= current_segment[n].origin &&
        valid && !last_valid[n])
      figure_latency[n][current_segment[n].figure] = e - current_segment[n].origin + 1;

    if (previous_segment[n].origin >= 0 && e <= previous_segment[n].end_edge &&
        e >= previous_segment[n].origin + 7)
      check_word(n, previous_segment[n], e, valid, data, code, 1'b0);
    else if (current_segment[n].origin >= 0 && e >= current_segment[n].origin + 7 &&
             e <= current_segment[n].end_edge)
      check_word(n, current_segment[n], e, valid, data, code, 1'b1);
    else if (e >= quiet_from[n]) begin
      if (valid)
        fail($sformatf("lane %0d: dec_valid is high at edge %0d while the words are not valid", n, e));
      if (current_segment[n].origin >= 0 && e >= current_segment[n].zero_from && data != '0)
        fail($sformatf("lane %0d: dec_data is %h at edge %0d for a word that is not valid", n, data, e));
    end

    margin_monitor(n, e);
    drive_word(n, e);
    last_valid[n] = valid;
  endtask

  task automatic check_word(input int n, input segment_t segment, input int e, input logic valid,
                            input logic [63:0] data, input logic [6:0] code, input bit is_current);
    int          w;
    logic [70:0] expected;

    w = e - segment.origin - 7;
    if (!valid) begin
      fail($sformatf("lane %0d: dec_valid is low at edge %0d, word %0d", n, e, w));
      return;
    end
    if (segment.figure >= 0 && w < segment.words) begin
      if (w == 0) begin
        figure_first_edge[n][segment.figure] = e;
        figure_first_time[n][segment.figure] = $time;
      end
      figure_last_edge[n][segment.figure] = e;
      figure_last_time[n][segment.figure] = $time;
      figure_valid_words[n][segment.figure]++;
    end
    if (segment.kind == STREAM_VECTORS && w < segment.words) begin
      expected = expected_word(segment.slot, w);
      if (data != expected[63:0])
        fail($sformatf("lane %0d: %s word %0d at edge %0d: dec_data %h, expected %h", n, case_name[segment.slot], w,
                       e, data, expected[63:0]));
      if (code != expected[70:64])
        fail($sformatf("lane %0d: %s word %0d at edge %0d: afe_interp_code %0d, expected %0d", n,
                       case_name[segment.slot], w, e, code, expected[70:64]));
    end else if (segment.kind == STREAM_MODEL && w < segment.words) begin
      if (!word_known[n][(e - 7) & 63])
        fail($sformatf("lane %0d: bench has no reference for the word at edge %0d", n, e));
      else if (data != word_decisions[n][(e - 7) & 63])
        fail($sformatf("lane %0d: reference stream word %0d at edge %0d: dec_data %h, reference %h", n, w, e, data,
                       word_decisions[n][(e - 7) & 63]));
      if (code != model_code[n])
        fail($sformatf("lane %0d: reference stream word %0d at edge %0d: afe_interp_code %0d, expected %0d", n, w, e,
                       code, model_code[n]));
    end
    if (is_current)
      current_checked[n] = w + 1;
  endtask

  // margin bits follow the codes on the ports two edges before the capture
  task automatic drive_word(input int n, input int e);
    int           capture;
    int           u;
    logic [191:0] samples;
    logic [31:0]  margin;
    logic [10:0]  codes;
    logic [63:0]  decisions;
    logic [1:0]   select_before;
    bit           known;

    capture = e + 1;
    decisions = '0;
    known = 1'b0;
    samples = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    codes = codes_history[n][(capture - 2) & 15];
    margin = margin_base(int'(codes[4:0])) ^ error_mask(margin_errors_per_word[codes[10:5]][codes[4:0]], capture);

    if (current_segment[n].origin >= 0 && capture >= current_segment[n].origin &&
        current_segment[n].kind == STREAM_VECTORS) begin
      u = capture - current_segment[n].origin;
      if (u < case_words[current_segment[n].slot]) begin
        samples = stim_word(current_segment[n].slot, u);
      end else if (u < case_words[current_segment[n].slot] + 8) begin
        samples = '0;
        margin = '0;
      end
    end
    if (current_segment[n].origin >= 0 && capture >= current_segment[n].origin &&
        current_segment[n].kind == STREAM_MODEL) begin
      u = capture - current_segment[n].origin;
      if (u == 0) begin
        model_now[n] = sparse_word();
        model_next[n] = sparse_word();
        model_select[n] = 2'd0;
        model_last[n] = 6'd0;
      end else begin
        model_now[n] = model_next[n];
        model_next[n] = sparse_word();
      end
      samples = model_now[n];
      select_before = model_select[n];
      decisions = reference_decisions(model_now[n], model_next[n][5:0], model_last[n], model_select[n], 1'b0,
                                      model_c_pre[n], model_h1[n], model_level[n], 0);
      model_select[n] = decisions[63:62];
      model_last[n] = model_now[n][191:186];
      if (decisions[31:16] == {8{select_before}})
        select_words[n][select_before]++;
      known = 1'b1;
    end
    word_decisions[n][capture & 63] = decisions;
    word_known[n][capture & 63] = known;
    word_margin[n][capture & 63] = margin;
    afe_sample[n] = samples;
    afe_margin[n] = margin;
  endtask

  // zero samples followed by random ones from a random symbol on
  function automatic logic [191:0] sparse_word();
    logic [191:0] word;
    int           first;
    word = '0;
    first = ($urandom_range(3) == 0) ? $urandom_range(31) : 16 + $urandom_range(16);
    for (int k = first; k < 32; k++)
      word[6 * k +: 6] = 6'($urandom_range(63));
    return word;
  endfunction

  // with level 32 and MARGIN_STEP 16 these offsets expect a fixed bit for every decision
  function automatic logic [31:0] margin_base(input int offset);
    return (offset <= 10) ? 32'hFFFF_FFFF : 32'h0;
  endfunction

  function automatic logic [31:0] error_mask(input int count, input int capture);
    logic [63:0] ones;
    if (count <= 0)
      return 32'h0;
    ones = (64'h1 << count) - 64'h1;
    ones = ones << (capture % (33 - count));
    return ones[31:0];
  endfunction

  task automatic margin_monitor(input int n, input int e);
    logic [10:0] codes;
    int          capture;
    int          total;

    codes = {afe_margin_phase[n], afe_margin_offset[n]};
    codes_history[n][e & 15] = codes;
    if (scan_busy[n] && scan_point[n] < 0 && codes == codes_last[n] && e > scan_command_edge[n] + 200) begin
      fail($sformatf("lane %0d: the scan did not start", n));
      scan_busy[n] = 1'b0;
    end
    if (scan_busy[n]) begin
      if (codes != codes_last[n]) begin
        // the lane bench checks the schedule, and a point may wait while a report has not been taken
        if (scan_point[n] < 0 || (e > scan_start[n] + scan_settle[n] + scan_dwell[n] &&
                                  e <= scan_start[n] + scan_settle[n] + scan_dwell[n] + scan_wait_edges)) begin
          scan_point[n]++;
          if (codes != {scan_phase[n][scan_point[n]], scan_offset[n][scan_point[n]]})
            fail($sformatf("lane %0d: scan point %0d/%0d, expected %0d/%0d", n, codes[10:5], codes[4:0],
                           scan_phase[n][scan_point[n]], scan_offset[n][scan_point[n]]));
          scan_start[n] = e;
          scan_errors[n] = 0;
        end else begin
          fail($sformatf("lane %0d: margin codes changed at edge %0d outside a scan step", n, e));
        end
      end
      if (scan_point[n] >= 0 && e >= scan_start[n] + scan_settle[n] + 1 &&
          e <= scan_start[n] + scan_settle[n] + scan_dwell[n]) begin
        capture = e - 8;
        if (scan_offset[n][scan_point[n]] > 10 && scan_offset[n][scan_point[n]] < 23)
          fail("bench: scan offsets 11 to 22 have no fixed expected bit");
        scan_errors[n] += count_ones(word_margin[n][capture & 63] ^ margin_base(int'(scan_offset[n][scan_point[n]])));
      end
      if (scan_point[n] >= 0 && e == scan_start[n] + scan_settle[n] + scan_dwell[n]) begin
        total = int'(eye_map[n][{scan_phase[n][scan_point[n]], scan_offset[n][scan_point[n]]}]) +
                ((scan_errors[n] > 65535) ? 65535 : scan_errors[n]);
        eye_map[n][{scan_phase[n][scan_point[n]], scan_offset[n][scan_point[n]]}] = (total > 65535) ? 16'hFFFF :
                                                                                       16'(total);
        report_time[n] = $time;
        reports_made++;
        if (scan_point[n] + 1 == scan_points[n])
          scan_busy[n] = 1'b0;
      end
    end
    codes_last[n] = codes;
  endtask

  always @(negedge stream_clk) begin
    in_fire = mgmt_in_valid && mgmt_in_ready;
    out_fire = mgmt_out_valid && mgmt_out_ready;
    out_word = mgmt_out_data;
  end

  always @(posedge stream_clk) begin
    int edge_number;
    core_edge++;
    edge_number = core_edge;
    #(CORE_DRIVE_PS);
    core_cycle(edge_number);
  end

  always @(negedge core_rst_n) begin
    core_flush_edge = core_edge + 3;
    core_block_from = core_edge + 4;
    core_block_to = NEVER;
    core_accept_from = NEVER;
  end

  // the engines clear their maps before the decoder takes a request
  always @(posedge core_rst_n) begin
    link_started = 1'b1;
    core_release_edge = core_edge;
    core_block_to = core_edge + 8;
    core_accept_from = core_edge + (test_mode ? 0 : 8) + MAP_CLEAR_CYCLES + 1;
  end

  task automatic core_cycle(input int p);
    if ((in_fire || out_fire) && p >= core_block_from && p <= core_block_to)
      fail($sformatf("management transfer at core edge %0d while the top is in reset", p));
    if (in_fire && p > core_block_to && p < core_accept_from)
      fail($sformatf("management request taken at edge E%0d after reset, before the maps can be clear",
                     p - core_release_edge));

    if (in_fire) begin
      in_transfers++;
      last_in_transfer_edge = p;
      accept_request(p);
    end else if (mgmt_in_valid && p > core_accept_from + response_timeout && p - last_in_transfer_edge > response_timeout) begin
      fatal($sformatf("request %08h not taken for %0d core cycles", mgmt_in_data, response_timeout));
    end
    if (out_fire)
      receive_word(out_word);
    if (p == core_flush_edge)
      flush_stream();

    if (mgmt_issue.size() > 0 && ((mgmt_in_valid && !in_fire) || $urandom_range(99) >= in_gap_percent)) begin
      mgmt_in_valid = 1'b1;
      mgmt_in_data = mgmt_issue[0].word;
    end else begin
      mgmt_in_valid = 1'b0;
      mgmt_in_data = 32'h0;
    end
    // nothing is taken before the first reset has acted
    mgmt_out_ready = link_started && $urandom_range(99) < out_ready_percent;

    if (mgmt_pending.size() > 0 && p - mgmt_pending[0].accept_edge > response_timeout && p > core_block_to)
      fatal($sformatf("no response to request %08h taken at core edge %0d", mgmt_pending[0].word,
                      mgmt_pending[0].accept_edge));
  endtask

  function automatic int request_target(input logic [31:0] word);
    case (word[31:28])
      OPCODE_WRITE, OPCODE_READ: return int'(word[26:24]);
      OPCODE_MAP_READ, OPCODE_MAP_CLEAR: return 8 + int'(word[26:24]);
      default: return TARGET_DECODER;
    endcase
  endfunction

  // requests to a lane around its rx reset may be answered with an error
  task automatic accept_request(input int p);
    mgmt_request_t request;
    longint        now;
    int            n;

    request = mgmt_issue.pop_front();
    request.accept_edge = p;
    request.accept_time = $time;
    now = $time;
    if (request.target < LANES) begin
      n = request.target;
      if (!rx_rst_n[n]) begin
        if (now - rx_fall_time[n] >= 10_000)
          request.error_required = 1'b1;
        else
          request.error_allowed = 1'b1;
      end else if (rx_rise_time[n] >= 0 && now - rx_rise_time[n] < 100_000) begin
        request.error_allowed = 1'b1;
      end
    end
    mgmt_accept_time[request.tag] = $time;
    mgmt_pending.push_back(request);
  endtask

  task automatic flush_stream();
    dropped_requests += mgmt_pending.size();
    while (mgmt_pending.size() > 0) begin
      mgmt_request_t request;
      request = mgmt_pending.pop_front();
      mgmt_header[request.tag] = 32'hFFFF_FFFF;
      mgmt_done[request.tag] = 1'b1;
    end
    response_words = 0;
    for (int n = 0; n < LANES; n++)
      for (int i = 0; i < 2048; i++)
        eye_map[n][i] = 16'h0;
  endtask

  task automatic receive_word(input logic [31:0] word);
    int needed;
    response[response_words] = word;
    response_words++;
    needed = (response[0][31:28] == OPCODE_MAP_READ && !response[0][27]) ? 5 : 1;
    if (response_words < needed)
      return;
    response_words = 0;
    receive_response();
  endtask

  task automatic receive_response();
    mgmt_request_t request;
    logic [31:0]   header;
    logic [127:0]  map_word;
    int            target;
    int            index;
    bit            good;

    header = response[0];
    map_word = {response[4], response[3], response[2], response[1]};
    target = request_target(header);
    index = -1;
    foreach (mgmt_pending[i])
      if (index < 0 && mgmt_pending[i].target == target)
        index = i;
    if (index < 0) begin
      fail($sformatf("response %08h with no request outstanding for it", header));
      return;
    end
    request = mgmt_pending[index];
    mgmt_pending.delete(index);

    good = (header & request.expect_mask) == (request.expect_header & request.expect_mask);
    if (good && request.map_check && header[31:28] == OPCODE_MAP_READ && map_word != request.map_expect)
      good = 1'b0;
    if (request.error_required)
      good = 1'b0;
    if ((request.error_allowed || request.error_required) &&
        header == {request.word[31:28], 1'b1, request.word[26:16], 16'h0})
      good = 1'b1;
    if (!good) begin
      if (request.map_check && header[31:28] == OPCODE_MAP_READ)
        fail($sformatf("request %08h: response %08h map word %h, expected %08h map word %h", request.word, header,
                       map_word, request.expect_header, request.map_expect));
      else begin
        string alternative;
        alternative = request.error_required ? " but an error" : request.error_allowed ? " or an error" : "";
        fail($sformatf("request %08h: response %08h, expected %08h under mask %08h%s", request.word, header,
                       request.expect_header, request.expect_mask, alternative));
      end
    end
    mgmt_header[request.tag] = header;
    mgmt_map[request.tag] = map_word;
    mgmt_answer_time[request.tag] = $time;
    mgmt_done[request.tag] = 1'b1;
    mgmt_answered++;
  endtask

  // requests
  task automatic mgmt_send(input logic [31:0] word, input logic [31:0] expect_header, input logic [31:0] expect_mask,
                           input bit map_check, input logic [127:0] map_expect, output int tag);
    mgmt_request_t request;
    request.word = word;
    request.target = request_target(word);
    request.expect_header = expect_header;
    request.expect_mask = expect_mask;
    request.error_allowed = 1'b0;
    request.error_required = 1'b0;
    request.map_check = map_check;
    request.map_expect = map_expect;
    request.tag = mgmt_next_tag;
    request.accept_edge = 0;
    request.accept_time = 0;
    tag = mgmt_next_tag;
    mgmt_done[tag] = 1'b0;
    mgmt_next_tag++;
    if (mgmt_next_tag >= MAX_TAGS)
      fatal("bench: too many management requests");
    mgmt_issue.push_back(request);
  endtask

  task automatic mgmt_wait(input int tag);
    wait (mgmt_done[tag]);
  endtask

  task automatic mgmt_idle();
    wait (mgmt_issue.size() == 0 && mgmt_pending.size() == 0);
  endtask

  task automatic lane_write_nb(input int n, input logic [7:0] address, input logic [15:0] data, output int tag);
    mgmt_send({OPCODE_WRITE, 1'b0, 3'(n), address, data}, {OPCODE_WRITE, 1'b0, 3'(n), address, 16'h0}, 32'hFFFF_FFFF,
              1'b0, '0, tag);
  endtask

  task automatic lane_write(input int n, input logic [7:0] address, input logic [15:0] data);
    int tag;
    lane_write_nb(n, address, data, tag);
    mgmt_wait(tag);
  endtask

  task automatic lane_expect_nb(input int n, input logic [7:0] address, input logic [15:0] value, output int tag);
    mgmt_send({OPCODE_READ, 1'b0, 3'(n), address, 16'h0}, {OPCODE_READ, 1'b0, 3'(n), address, value}, 32'hFFFF_FFFF,
              1'b0, '0, tag);
  endtask

  task automatic lane_expect(input int n, input logic [7:0] address, input logic [15:0] value);
    int tag;
    lane_expect_nb(n, address, value, tag);
    mgmt_wait(tag);
  endtask

  task automatic lane_read(input int n, input logic [7:0] address, output logic [15:0] value);
    int tag;
    mgmt_send({OPCODE_READ, 1'b0, 3'(n), address, 16'h0}, {OPCODE_READ, 1'b0, 3'(n), address, 16'h0},
              {16'hFFFF, ~register_mask(address)}, 1'b0, '0, tag);
    mgmt_wait(tag);
    value = mgmt_header[tag][15:0];
  endtask

  function automatic logic [127:0] model_map_word(input int n, input logic [7:0] address);
    logic [127:0] word;
    for (int j = 0; j < 8; j++)
      word[16 * j +: 16] = eye_map[n][{address, 3'(j)}];
    return word;
  endfunction

  task automatic map_read_nb(input int n, input logic [7:0] address, input bit check, output int tag);
    mgmt_send({OPCODE_MAP_READ, 1'b0, 3'(n), address, 16'h0}, {OPCODE_MAP_READ, 1'b0, 3'(n), address, 16'h0},
              32'hFFFF_FFFF, check, model_map_word(n, address), tag);
  endtask

  task automatic map_check(input int n, input logic [7:0] address);
    int tag;
    map_read_nb(n, address, 1'b1, tag);
    mgmt_wait(tag);
  endtask

  task automatic map_clear_nb(input int n, input logic [7:0] address, output int tag);
    mgmt_send({OPCODE_MAP_CLEAR, 1'b0, 3'(n), address, 16'h0}, {OPCODE_MAP_CLEAR, 1'b0, 3'(n), address, 16'h0},
              32'hFFFF_FFFF, 1'b0, '0, tag);
  endtask

  task automatic map_clear(input int n);
    int tag;
    map_clear_nb(n, 8'h00, tag);
    mgmt_wait(tag);
    for (int i = 0; i < 2048; i++)
      eye_map[n][i] = 16'h0;
  endtask

  // resets and waits
  task automatic wait_core_edges(input int count);
    repeat (count) @(posedge stream_clk);
  endtask

  task automatic wait_lanes_checked(input int words);
    for (int n = 0; n < LANES; n++)
      wait (current_segment[n].origin >= 0 && current_checked[n] >= words);
  endtask

  task automatic wait_ready();
    wait (core_rst_n && core_edge > core_release_edge + 8 + MAP_CLEAR_CYCLES + 20);
    for (int n = 0; n < LANES; n++)
      wait (rx_rst_n[n] && rx_edge[n] > rx_release_edge[n] + 16 && $time - rx_rise_time[n] > 100_000);
  endtask

  // lane n leaves reset some cycles after lane n-1
  task automatic power_on(input logic mode_b, input segment_t after_reset);
    for (int n = 0; n < LANES; n++) begin
      rate_sel[n] = mode_b;
      reset_segment[n] = after_reset;
    end
    #(50_000);
    @(posedge core_clk);
    #(700);
    core_rst_n = 1'b1;
    for (int n = 0; n < LANES; n++) begin
      @(posedge rx_clk_out[n]);
      #(300);
      rx_rst_n[n] = 1'b1;
    end
    wait_ready();
    lane_expect(0, ADDRESS_ID, register_reset(ADDRESS_ID));
  endtask

  task automatic lane_reset_pulse(input int n, input int low_ps);
    @(posedge rx_clk_out[n]);
    #(300);
    rx_rst_n[n] = 1'b0;
    #(low_ps);
    rx_rst_n[n] = 1'b1;
  endtask

  task automatic lane_restart(input int n, input logic [15:0] control, input segment_t next);
    pending_segment[n] = next;
    fall_deadline[n] = rx_edge[n] + 400;
    expect_fall[n] = 1'b1;
    lane_write(n, ADDRESS_CONTROL, control | 16'h0008);
    wait (!expect_fall[n]);
  endtask

  task automatic switch_rate(input int n, input int phase_ps, input segment_t next);
    @(posedge rx_clk_b[n]);
    #(phase_ps);
    pending_segment[n] = next;
    fall_deadline[n] = rx_edge[n] + 5;
    expect_fall[n] = 1'b1;
    rate_sel[n] = ~rate_sel[n];
  endtask

  task automatic lane_scan_rows_nb(input int n, input int phase_first, input int phase_last, input int offset_first,
                                   input int offset_last, input int dwell, output int tag);
    scan_points[n] = 0;
    for (int p = phase_first; p <= phase_last; p++)
      for (int v = offset_first; v <= offset_last; v++) begin
        scan_phase[n][scan_points[n]] = 6'(p);
        scan_offset[n][scan_points[n]] = 5'(v);
        scan_points[n]++;
      end
    scan_settle[n] = 12;
    scan_dwell[n] = dwell;
    scan_point[n] = -1;
    scan_command_edge[n] = NEVER;
    scan_busy[n] = 1'b1;
    lane_write_nb(n, ADDRESS_MARGIN_PHASE_RANGE, 16'(phase_last << 8 | phase_first), tag);
    lane_write_nb(n, ADDRESS_MARGIN_OFFSET_RANGE, 16'(offset_last << 8 | offset_first), tag);
    lane_write_nb(n, ADDRESS_MARGIN_DWELL, 16'(dwell), tag);
    lane_write_nb(n, ADDRESS_MARGIN_CONTROL, 16'h0001, tag);
  endtask

  task automatic lane_scan_nb(input int n, input int phase, input int offset_first, input int offset_last,
                              input int dwell, output int tag);
    lane_scan_rows_nb(n, phase, phase, offset_first, offset_last, dwell, tag);
  endtask

  task automatic lane_scan(input int n, input int phase, input int offset_first, input int offset_last, input int dwell);
    int tag;
    lane_scan_nb(n, phase, offset_first, offset_last, dwell, tag);
    mgmt_wait(tag);
    scan_command_edge[n] = rx_edge[n];
  endtask

  // scans on every lane at once, each on its own phase
  task automatic scan_all(input int phase_base, input int offset_first, input int offset_last, input int dwell);
    int tags [0:LANES-1];
    for (int n = 0; n < LANES; n++)
      lane_scan_nb(n, phase_base + n, offset_first, offset_last, dwell, tags[n]);
    for (int n = 0; n < LANES; n++) begin
      mgmt_wait(tags[n]);
      scan_command_edge[n] = rx_edge[n];
    end
  endtask

  // the last report reaches the engine some cycles after its dwell ends
  task automatic wait_scan(input int n);
    wait (!scan_busy[n]);
    wait_core_edges(150);
  endtask

  // margining without adaptation, so that level stays at its preset of 32
  task automatic prepare_margining(input int n);
    lane_restart(n, 16'h0000, make_segment(STREAM_JUNK, 0, NEVER, -1));
    lane_write(n, ADDRESS_MARGIN_STEP, 16'd16);
  endtask

  // a lane whose rx clock stops fails the run here rather than at the watchdog
  task automatic watch_rx_clocks();
    int seen [0:LANES-1];
    #(20_000);
    forever begin
      for (int n = 0; n < LANES; n++)
        seen[n] = rx_edge[n];
      #(200_000);
      for (int n = 0; n < LANES; n++)
        if (rx_edge[n] == seen[n])
          fatal($sformatf("lane %0d: rx_clk_out did not rise for 200 ns", n));
    end
  endtask

  task automatic finish_run();
    int waited;
    waited = 0;
    while ((mgmt_issue.size() > 0 || mgmt_pending.size() > 0) && waited < 2000) begin
      wait_core_edges(1);
      waited++;
    end
    if (mgmt_issue.size() > 0 || mgmt_pending.size() > 0)
      fail($sformatf("%0d management requests unanswered at the end", mgmt_issue.size() + mgmt_pending.size()));
    for (int n = 0; n < LANES; n++)
      if (expect_fall[n])
        fail($sformatf("lane %0d: a restart or rate switch never started", n));
    $display("%0d core edges, %0d management requests, %0d dwell reports, %0d sequences", core_edge, mgmt_next_tag,
             reports_made, sequence_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  `include "rxeq_top_runs.svh"

  initial begin
    real period_ns;
    int  watchdog_ns;

    for (int n = 0; n < LANES; n++) begin
      rx_clk_a[n] = 1'b0;
      rx_clk_b[n] = 1'b0;
      rate_sel[n] = 1'b0;
      rx_rst_n[n] = 1'b0;
      afe_sample[n] = '0;
      afe_margin[n] = '0;
      current_segment[n] = make_segment(STREAM_JUNK, 0, NEVER, -1);
      previous_segment[n] = make_segment(STREAM_JUNK, 0, 0, -1);
      previous_segment[n].end_edge = -1;
      reset_segment[n] = make_segment(STREAM_JUNK, 0, NEVER, -1);
      pending_segment[n] = make_segment(STREAM_JUNK, 0, NEVER, -1);
      current_checked[n] = 0;
      quiet_from[n] = 12;
      rx_edge[n] = 0;
      last_valid[n] = 1'b0;
      rx_fall_time[n] = 0;
      rx_rise_time[n] = -1;
      rx_release_edge[n] = NEVER;
      expect_fall[n] = 1'b0;
      fall_deadline[n] = NEVER;
      codes_last[n] = '0;
      scan_busy[n] = 1'b0;
      scan_point[n] = -1;
      scan_points[n] = 0;
      scan_settle[n] = 12;
      scan_dwell[n] = 1;
      scan_start[n] = 0;
      scan_command_edge[n] = NEVER;
      scan_errors[n] = 0;
      report_time[n] = 0;
      for (int i = 0; i < 16; i++)
        codes_history[n][i] = '0;
      for (int i = 0; i < 64; i++) begin
        word_margin[n][i] = '0;
        word_decisions[n][i] = '0;
        word_known[n][i] = 1'b0;
      end
      for (int i = 0; i < 4; i++)
        select_words[n][i] = 0;
      for (int i = 0; i < 2048; i++)
        eye_map[n][i] = 16'h0;
      for (int m = 0; m < 2; m++) begin
        figure_first_edge[n][m] = NEVER;
        figure_last_edge[n][m] = -1;
        figure_first_time[n][m] = 0;
        figure_last_time[n][m] = 0;
        figure_valid_words[n][m] = 0;
        figure_latency[n][m] = 0;
      end
    end
    for (int p = 0; p < 64; p++)
      for (int v = 0; v < 32; v++)
        margin_errors_per_word[p][v] = 0;

    if ($value$plusargs("error_limit=%d", error_limit))
      $display("stopping after %0d errors", error_limit);
    if (!$value$plusargs("test=%s", test_name))
      fatal("no +test=NAME given");
    // the first clock of the top may be core_clk or a lane clock, and core_clk runs at half the lane rate
    if ($value$plusargs("period_ns=%f", period_ns))
      base_period_ps = (period_ns > 1.5) ? int'(period_ns * 500.0) : int'(period_ns * 1000.0);

    // lanes run at their own phases, and apart from the workload at slightly different rates
    for (int n = 0; n < LANES; n++) begin
      rx_period_ps[n] = (test_name == "workload") ? base_period_ps : base_period_ps + (n % 3) - 1;
      rx_start_ps[n] = 250 + 131 * n;
    end
    core_period_ps = (test_name == "workload") ? 2 * base_period_ps : 2 * base_period_ps + 3;
    watchdog_ns = 40_000;

    for (int n = 0; n < LANES; n++) begin
      automatic int lane_number = n;
      fork
        run_rx_clock_a(lane_number);
      join_none
    end
    fork
      run_core_clock();
    join_none

    fork
      begin
        #(longint'(watchdog_ns) * 1000);
        fatal($sformatf("watchdog: %s still running after %0d ns", test_name, watchdog_ns));
      end
    join_none

    fork
      watch_rx_clocks();
    join_none

    $display("test %s: rx_clk_a %0d ps, core_clk %0d ps", test_name, base_period_ps, core_period_ps);
    case (test_name)
      "workload": run_workload();
      "mgmt": run_mgmt();
      "eyemap": run_eyemap();
      "resets": run_resets();
      "select": run_select();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
