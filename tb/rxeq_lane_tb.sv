module rxeq_lane_tb;
  timeunit 1ps;
  timeprecision 1ps;

  `include "rxeq_bench_functions.svh"

  localparam int NEVER = 1 << 30;
  localparam int MAX_WORDS = 8192;
  localparam int MAX_WRITES = 64;
  localparam int RX_A_START_PS = 250;
  localparam int RX_B_DELAY_PS = 37;
  localparam int CORE_START_PS = 613;
  localparam int RX_SAMPLE_PS = 150;
  localparam int LAYOUT_SAMPLE_A_PS = 600;
  localparam int LAYOUT_SAMPLE_B_PS = 1200;
  localparam int AFE_VALID_A_PS = 450;
  localparam int AFE_VALID_B_PS = 900;
  localparam int CLOCK_OUT_TOLERANCE_PS = 10;
  localparam int CORE_DRIVE_PS = 300;
  localparam int RESPONSE_TIMEOUT = 400;

  localparam int STREAM_JUNK = 0;
  localparam int STREAM_VECTORS = 1;
  localparam int STREAM_MODEL = 2;
  localparam int STREAM_HYBRID = 3;
  localparam int STREAM_CONSTANT = 4;

  localparam int SOURCE_NONE = 0;
  localparam int SOURCE_A = 1;
  localparam int SOURCE_B = 2;

  localparam int EXPECT_READ = 0;
  localparam int EXPECT_WRITE = 1;
  localparam int EXPECT_ERROR = 2;
  localparam int EXPECT_ANY = 3;

  localparam int PATTERN_CLEAN = 0;
  localparam int PATTERN_HALF = 1;
  localparam int PATTERN_VARIABLE = 2;
  localparam int PATTERN_ALL = 3;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_STARTUP_LEN = 8'h03;
  localparam logic [7:0] ADDRESS_STEP_FFE = 8'h04;
  localparam logic [7:0] ADDRESS_STEP_DFE = 8'h05;
  localparam logic [7:0] ADDRESS_STEP_DC = 8'h07;
  localparam logic [7:0] ADDRESS_C_PRE = 8'h20;
  localparam logic [7:0] ADDRESS_C_POST = 8'h21;
  localparam logic [7:0] ADDRESS_H1 = 8'h22;
  localparam logic [7:0] ADDRESS_LEVEL = 8'h23;
  localparam logic [7:0] ADDRESS_DC = 8'h24;
  localparam logic [7:0] ADDRESS_THRESHOLD_HIGH = 8'h25;
  localparam logic [7:0] ADDRESS_TR_PHASE = 8'h33;
  localparam logic [7:0] ADDRESS_TR_INTEGRATOR = 8'h34;
  localparam logic [7:0] ADDRESS_MARGIN_CONTROL = 8'h40;
  localparam logic [7:0] ADDRESS_MARGIN_PHASE_RANGE = 8'h41;
  localparam logic [7:0] ADDRESS_MARGIN_OFFSET_RANGE = 8'h42;
  localparam logic [7:0] ADDRESS_MARGIN_SETTLE = 8'h43;
  localparam logic [7:0] ADDRESS_MARGIN_DWELL = 8'h44;
  localparam logic [7:0] ADDRESS_MARGIN_STEP = 8'h45;
  localparam logic [7:0] ADDRESS_MARGIN_POINT = 8'h46;
  localparam logic [7:0] ADDRESS_MARGIN_LAST_ERRORS = 8'h47;

  // ports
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

  // run control
  string test_name = "";
  int    errors = 0;
  int    rx_period_ps = 1000;
  int    core_period_ps = 2003;
  int    error_limit = 12;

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
  task automatic run_rx_clock_a();
    #(RX_A_START_PS);
    forever begin
      rx_clk_a = 1'b1;
      #(rx_period_ps / 2);
      rx_clk_a = 1'b0;
      #(rx_period_ps - rx_period_ps / 2);
    end
  endtask

  task automatic run_core_clock();
    #(CORE_START_PS);
    forever begin
      core_clk = 1'b1;
      #(core_period_ps / 2);
      core_clk = 1'b0;
      #(core_period_ps - core_period_ps / 2);
    end
  endtask

  // the AFE divides rx_clk_a by two behind a short delay
  always @(posedge rx_clk_a) begin
    #(RX_B_DELAY_PS);
    rx_clk_b = ~rx_clk_b;
  end

  // test vectors
  logic [224:0] stim0 [0:MAX_WORDS-1];
  logic [224:0] stim1 [0:MAX_WORDS-1];
  logic [72:0]  expected0 [0:MAX_WORDS-1];
  logic [72:0]  expected1 [0:MAX_WORDS-1];
  logic [24:0]  config0 [0:MAX_WRITES-1];
  logic [24:0]  config1 [0:MAX_WRITES-1];
  int           case_words [0:1];
  int           case_mode [0:1];
  int           case_writes [0:1];
  string        case_name [0:1];

  function automatic logic [223:0] stim_word(input int slot, input int index);
    return (slot == 0) ? stim0[index][223:0] : stim1[index][223:0];
  endfunction

  function automatic logic [70:0] expected_word(input int slot, input int index);
    return (slot == 0) ? expected0[index][70:0] : expected1[index][70:0];
  endfunction

  function automatic logic [23:0] case_write(input int slot, input int index);
    return (slot == 0) ? config0[index + 1][23:0] : config1[index + 1][23:0];
  endfunction

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fatal($sformatf("cannot open %s", path));
    $fclose(handle);
  endtask

  task automatic load_case(input int slot, input string name);
    string base;
    int words;
    int entries;
    logic [24:0] entry;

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
    for (int i = 0; i < MAX_WRITES; i++) begin
      if (slot == 0)
        config0[i] = '1;
      else
        config1[i] = '1;
    end
    if (slot == 0) begin
      $readmemh({base, ".stim"}, stim0);
      $readmemh({base, ".exp"}, expected0);
      $readmemh({base, ".cfg"}, config0);
    end else begin
      $readmemh({base, ".stim"}, stim1);
      $readmemh({base, ".exp"}, expected1);
      $readmemh({base, ".cfg"}, config1);
    end

    words = 0;
    while (words < MAX_WORDS && ((slot == 0) ? !expected0[words][72] : !expected1[words][72]))
      words++;
    for (int i = 0; i < words; i++)
      if ((slot == 0) ? stim0[i][224] : stim1[i][224])
        fatal($sformatf("%s: fewer stimulus words than expected words", name));
    if (((slot == 0) ? !stim0[words][224] : !stim1[words][224]) || words == 0)
      fatal($sformatf("%s: stimulus and expected word counts differ", name));

    entry = (slot == 0) ? config0[0] : config1[0];
    if (entry[24:1] != 24'h7F0000)
      fatal($sformatf("%s: configuration does not start with the rate pseudo-write", name));
    entries = 0;
    while (1) begin
      entry = (slot == 0) ? config0[entries + 1] : config1[entries + 1];
      if (entry[24] || entry[23:0] == 24'hFFFFFF)
        break;
      entries++;
    end
    if (entry[23:0] != 24'hFFFFFF)
      fatal($sformatf("%s: configuration list does not end with ffffff", name));
    if (entries > 0) begin
      entry = (slot == 0) ? config0[entries] : config1[entries];
      if (entry[23:16] != ADDRESS_CONTROL || !entry[3])
        fatal($sformatf("%s: configuration list does not end with a restart", name));
    end

    case_words[slot] = words;
    case_mode[slot] = int'((slot == 0) ? config0[0][0] : config1[0][0]);
    case_writes[slot] = entries;
    case_name[slot] = name;
    $display("case %s: %0d words, mode %s, %0d writes", name, words, case_mode[slot] ? "B" : "A", entries);
  endtask

  // rx side bookkeeping
  typedef struct packed {
    int kind;
    int slot;
    int origin;
    int end_edge;
    int words;
    int zero_from;
    int figure;
  } segment_t;

  // kind, slot, origin, end_edge, words, zero_from, figure
  segment_t current_segment = '{STREAM_JUNK, 0, -1, NEVER, 0, NEVER, -1};
  segment_t previous_segment = '{STREAM_JUNK, 0, -1, -1, 0, NEVER, -1};
  segment_t reset_segment = '{STREAM_JUNK, 0, -1, NEVER, 0, NEVER, -1};
  segment_t pending_segment = '{STREAM_JUNK, 0, -1, NEVER, 0, NEVER, -1};
  int current_checked = 0;
  int quiet_from = 12;

  int       rx_edge = 0;
  longint   rx_edge_time [0:255];
  int       rx_edge_source [0:255];
  longint   last_rise_a = -1;
  longint   last_rise_b = -1;
  int       rate_sel_edge = 0;
  logic     last_valid = 1'b0;

  // layout timing, from the lane's timing graph: rx_clk_out after each rx clock pin, and the mean core_clk arrival
  bit       layout_timing = 1'b0;
  int       clock_out_delay [0:2] = '{0, 0, 0};
  int       clock_out_tolerance = 0;
  int       link_delay_ps = 0;
  longint   drive_lag_least [0:2] = '{0, 1_000_000, 1_000_000};
  longint   drive_lag_most [0:2] = '{0, -1, -1};

  // rx reset pin times
  longint   rx_fall_time = 0;
  longint   rx_rise_time = -1;
  int       rx_fall_edge = 0;
  int       rx_release_edge = NEVER;

  // restart and rate switch sequences
  bit       expect_fall = 1'b0;
  int       fall_deadline = NEVER;
  int       expected_new_source = SOURCE_NONE;
  int       expected_old_source = SOURCE_NONE;
  int       sequence_fall = -NEVER;
  int       sequence_old_source = SOURCE_NONE;
  int       sequence_new_source = SOURCE_NONE;
  int       sequence_count = 0;
  logic [6:0] sequence_code = 7'd0;
  bit       resequence_pending = 1'b0;
  segment_t resequence_segment;
  int       resequence_deadline = NEVER;

  // clock pulses at rx_clk_out
  bit       pulse_watch = 1'b0;
  longint   out_rise_time = -1;
  longint   out_fall_time = -1;
  longint   narrowest_high = 1_000_000;
  longint   narrowest_low = 1_000_000;

  // reference decisions and margin bits by capture edge
  logic [63:0]  word_decisions [0:63];
  bit           word_known [0:63];
  logic [31:0]  word_margin [0:63];

  // fixed-coefficient reference stream
  logic [191:0] model_now = '0;
  logic [191:0] model_next = '0;
  logic [1:0]   model_select = 2'd0;
  logic [5:0]   model_last = 6'd0;
  int           model_c_pre = 0;
  int           model_h1 = 0;
  int           model_level = 32;
  int           model_dc = 0;
  logic         model_mode_b = 1'b0;
  bit           model_check_code = 1'b0;
  bit           model_sparse = 1'b0;
  int           sparse_select_words [0:3] = '{0, 0, 0, 0};
  logic [6:0]   model_code = 7'd0;

  // figures of the workload
  int           figure_first_edge [0:1] = '{NEVER, NEVER};
  int           figure_last_edge [0:1] = '{-1, -1};
  longint       figure_first_time [0:1] = '{0, 0};
  longint       figure_last_time [0:1] = '{0, 0};
  int           figure_valid_words [0:1] = '{0, 0};
  int           figure_latency [0:1] = '{0, 0};

  always @(posedge rx_clk_a)
    last_rise_a = $time;

  always @(posedge rx_clk_b)
    last_rise_b = $time;

  always @(rate_sel)
    rate_sel_edge = rx_edge;

  always @(posedge rx_clk_out) begin
    if (pulse_watch && out_fall_time >= 0 && $time - out_fall_time < narrowest_low)
      narrowest_low = $time - out_fall_time;
    out_rise_time = $time;
  end

  always @(negedge rx_clk_out) begin
    if (pulse_watch && out_rise_time >= 0 && $time - out_rise_time < narrowest_high)
      narrowest_high = $time - out_rise_time;
    out_fall_time = $time;
  end

  // layout timing: the AFE inputs change as rx_clk_out rises, within their window after the clock at the lane's pin,
  // and the outputs are read once the decision and AFE output budgets have passed, before the next edge
  always @(posedge rx_clk_out) begin
    int edge_number;
    rx_edge++;
    edge_number = rx_edge;
    rx_edge_time[edge_number & 255] = $time;
    if (layout_timing) begin
      rx_edge_source[edge_number & 255] = edge_source($time);
      drive_word(edge_number);
      check_drive_time(edge_number);
      #((rx_edge_source[edge_number & 255] == SOURCE_B) ? LAYOUT_SAMPLE_B_PS : LAYOUT_SAMPLE_A_PS);
    end else begin
      #(RX_SAMPLE_PS);
    end
    rx_cycle(edge_number);
  end

  // rx_clk_out follows a rising edge at its clock's pin by that clock's delay through the lane
  function automatic int edge_source(input longint out_time);
    longint lag_a;
    longint lag_b;
    lag_a = out_time - last_rise_a - clock_out_delay[SOURCE_A];
    lag_b = out_time - last_rise_b - clock_out_delay[SOURCE_B];
    if (last_rise_a >= 0 && lag_a >= -clock_out_tolerance && lag_a <= clock_out_tolerance)
      return SOURCE_A;
    if (last_rise_b >= 0 && lag_b >= -clock_out_tolerance && lag_b <= clock_out_tolerance)
      return SOURCE_B;
    return SOURCE_NONE;
  endfunction

  task automatic check_drive_time(input int e);
    int     source;
    longint lag;
    int     limit;

    source = rx_edge_source[e & 255];
    if (source == SOURCE_NONE)
      return;
    lag = $time - ((source == SOURCE_A) ? last_rise_a : last_rise_b);
    limit = (source == SOURCE_A) ? AFE_VALID_A_PS : AFE_VALID_B_PS;
    if (lag < 0 || lag > limit)
      fail($sformatf("AFE inputs change %0d ps after the rising edge of %s at the pin, outside 0 to %0d ps", lag,
                     (source == SOURCE_A) ? "rx_clk_a" : "rx_clk_b", limit));
    if (lag < drive_lag_least[source])
      drive_lag_least[source] = lag;
    if (lag > drive_lag_most[source])
      drive_lag_most[source] = lag;
  endtask

  function automatic bit rx_in_reset(input int edge_number);
    return !rx_rst_n || edge_number <= rx_release_edge + 8;
  endfunction

  function automatic int mode_source(input logic mode_b);
    return mode_b ? SOURCE_B : SOURCE_A;
  endfunction

  task automatic rx_cycle(input int e);
    logic        valid;
    logic [63:0] data;
    logic [6:0]  code;
    int          source;

    valid = dec_valid;
    data = dec_data;
    code = afe_interp_code;

    source = layout_timing ? rx_edge_source[e & 255] : edge_source(rx_edge_time[e & 255]);
    rx_edge_source[e & 255] = source;
    if (source == SOURCE_NONE && rx_rst_n)
      fail($sformatf("rx_clk_out edge %0d is not a rising edge of rx_clk_a or rx_clk_b", e));

    if (expect_fall && !valid && last_valid)
      begin_sequence(e, source);
    else if (expect_fall && e > fall_deadline)
      fatal($sformatf("dec_valid did not fall by edge %0d after a restart or rate switch", fall_deadline));

    check_clock_source(e, source);
    check_sequence_code(e, code);
    if (current_segment.figure >= 0 && current_segment.origin >= 0 && e >= current_segment.origin && valid &&
        !last_valid)
      figure_latency[current_segment.figure] = e - current_segment.origin + 1;
    check_output(e, valid, data, code);
    margin_monitor(e);
    if (!layout_timing)
      drive_word(e);
    last_valid = valid;
  endtask

  task automatic begin_sequence(input int e, input int source);
    if (source != expected_old_source)
      fail($sformatf("dec_valid fell at edge %0d, which is not on the old clock", e));
    expect_fall = 1'b0;
    previous_segment = current_segment;
    previous_segment.end_edge = e - 1;
    current_segment = pending_segment;
    current_segment.origin = e + 8;
    current_segment.zero_from = e + 1;
    current_checked = 0;
    quiet_from = e;
    sequence_fall = e;
    sequence_old_source = source;
    sequence_new_source = expected_new_source;
    sequence_count++;
    margin_sequence_abort(e);
  endtask

  // the switch hands over after two more edges of the old clock
  task automatic check_clock_source(input int e, input int source);
    int old_period;

    if (e > sequence_fall && e <= sequence_fall + 8) begin
      if (e <= sequence_fall + 2 && source != sequence_old_source)
        fail($sformatf("edge F+%0d after F=%0d is not on the old clock", e - sequence_fall, sequence_fall));
      if (e > sequence_fall + 2 && source != sequence_new_source)
        fail($sformatf("edge F+%0d after F=%0d is not on the new clock", e - sequence_fall, sequence_fall));
      if (e <= sequence_fall + 2) begin
        old_period = (sequence_old_source == SOURCE_B) ? 2 * rx_period_ps : rx_period_ps;
        if (rx_edge_time[e & 255] - rx_edge_time[(e - 1) & 255] != old_period)
          fail($sformatf("edge F+%0d comes %0d ps after the one before, not one old period", e - sequence_fall,
                         rx_edge_time[e & 255] - rx_edge_time[(e - 1) & 255]));
      end
      return;
    end

    if (source == SOURCE_NONE || rx_edge_source[(e - 1) & 255] == SOURCE_NONE)
      return;
    if (source == rx_edge_source[(e - 1) & 255])
      return;
    if (rx_in_reset(e))
      return;

    // rate_sel went back during the sequence, so a second one runs
    if (resequence_pending && e > sequence_fall + 8) begin
      if (e - 3 > resequence_deadline)
        fail($sformatf("second sequence started at edge %0d, later than %0d", e - 3, resequence_deadline));
      resequence_pending = 1'b0;
      previous_segment = current_segment;
      previous_segment.end_edge = e - 4;
      current_segment = resequence_segment;
      current_segment.origin = e + 5;
      current_segment.zero_from = e - 2;
      current_checked = 0;
      sequence_fall = e - 3;
      sequence_code = afe_interp_code;
      sequence_old_source = rx_edge_source[(e - 1) & 255];
      sequence_new_source = source;
      sequence_count++;
      return;
    end

    fail($sformatf("rx_clk_out changed clocks at edge %0d outside a rate switch", e));
  endtask

  // timing recovery holds from edge F, and its preset phase loads at F+8
  task automatic check_sequence_code(input int e, input logic [6:0] code);
    logic [70:0] expected;
    if (e == sequence_fall)
      sequence_code = code;
    if (e > sequence_fall && e < sequence_fall + 8 && code != sequence_code)
      fail($sformatf("afe_interp_code moved from %0d to %0d at edge F+%0d, before the presets load", sequence_code,
                     code, e - sequence_fall));
    if (e >= sequence_fall + 8 && e < sequence_fall + 15) begin
      if (current_segment.kind == STREAM_VECTORS || current_segment.kind == STREAM_HYBRID) begin
        expected = expected_word(current_segment.slot, 0);
        if (code != expected[70:64])
          fail($sformatf("afe_interp_code is %0d at edge F+%0d, preset %0d", code, e - sequence_fall,
                         expected[70:64]));
      end else if (current_segment.kind == STREAM_MODEL && model_check_code && code != model_code) begin
        fail($sformatf("afe_interp_code is %0d at edge F+%0d, preset %0d", code, e - sequence_fall, model_code));
      end
    end
  endtask

  task automatic check_output(input int e, input logic valid, input logic [63:0] data, input logic [6:0] code);
    if (previous_segment.origin >= 0 && e <= previous_segment.end_edge && e >= previous_segment.origin + 7)
      check_word(previous_segment, e, valid, data, code, 1'b0);
    else if (current_segment.origin >= 0 && e >= current_segment.origin + 7 && e <= current_segment.end_edge)
      check_word(current_segment, e, valid, data, code, 1'b1);
    else if (e >= quiet_from) begin
      if (valid)
        fail($sformatf("dec_valid is high at edge %0d while the words are not valid", e));
      if (current_segment.origin >= 0 && e >= current_segment.zero_from && data != '0)
        fail($sformatf("dec_data is %h at edge %0d for a word that is not valid", data, e));
    end
  endtask

  task automatic check_word(input segment_t segment, input int e, input logic valid, input logic [63:0] data,
                            input logic [6:0] code, input bit is_current);
    int          w;
    logic [70:0] expected;
    int          errors_before;

    w = e - segment.origin - 7;
    if (!valid) begin
      fail($sformatf("dec_valid is low at edge %0d, word %0d of %s", e, w, segment_label(segment)));
      return;
    end

    if (segment.figure >= 0) begin
      if (w == 0) begin
        figure_first_edge[segment.figure] = e;
        figure_first_time[segment.figure] = rx_edge_time[e & 255];
      end
      if (w < segment.words) begin
        figure_last_edge[segment.figure] = e;
        figure_last_time[segment.figure] = rx_edge_time[e & 255];
        figure_valid_words[segment.figure]++;
      end
    end

    errors_before = errors;
    if (w < segment.words && (segment.kind == STREAM_VECTORS ||
                              (segment.kind == STREAM_HYBRID && w < case_words[segment.slot] - 1))) begin
      expected = expected_word(segment.slot, w);
      if (data != expected[63:0])
        fail($sformatf("%s word %0d at edge %0d: dec_data %h, expected %h", segment_label(segment), w, e, data,
                       expected[63:0]));
      if (code != expected[70:64])
        fail($sformatf("%s word %0d at edge %0d: afe_interp_code %0d, expected %0d", segment_label(segment), w, e,
                       code, expected[70:64]));
    end else if (w < segment.words && (segment.kind == STREAM_MODEL || segment.kind == STREAM_HYBRID)) begin
      if (!word_known[(e - 7) & 63])
        fail($sformatf("bench has no reference for the word at edge %0d", e));
      else if (data != word_decisions[(e - 7) & 63])
        fail($sformatf("%s word %0d at edge %0d: dec_data %h, reference %h", segment_label(segment), w, e, data,
                       word_decisions[(e - 7) & 63]));
      if (segment.kind == STREAM_MODEL && model_check_code && code != model_code)
        fail($sformatf("%s word %0d at edge %0d: afe_interp_code %0d, expected %0d", segment_label(segment), w, e,
                       code, model_code));
    end
    if (is_current && w == 0 && errors == errors_before && sequence_count > 0 && segment.origin == sequence_fall + 8)
      $display("sequence %0d: decisions match from word 0 at edge F+%0d, %0d edges after rate_sel last changed",
               sequence_count, e - sequence_fall, e - rate_sel_edge);
    if (is_current)
      current_checked = w + 1;
  endtask

  function automatic string segment_label(input segment_t segment);
    if (segment.kind == STREAM_VECTORS || segment.kind == STREAM_HYBRID)
      return case_name[segment.slot];
    if (segment.kind == STREAM_MODEL)
      return "reference stream";
    return "traffic";
  endfunction

  // words for the next capture edge
  task automatic drive_word(input int e);
    int           capture;
    int           u;
    logic [191:0] samples;
    logic [31:0]  margin;
    logic [63:0]  decisions;
    logic [70:0]  expected;
    logic [1:0]   select_before;
    bit           known;

    capture = e + 1;
    samples = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    margin = $urandom;
    decisions = '0;
    known = 1'b0;

    if (current_segment.origin >= 0 && capture >= current_segment.origin) begin
      u = capture - current_segment.origin;
      case (current_segment.kind)
        STREAM_VECTORS: begin
          if (u < case_words[current_segment.slot]) begin
            {margin, samples} = stim_word(current_segment.slot, u);
            expected = expected_word(current_segment.slot, u);
            decisions = expected[63:0];
            known = 1'b1;
          end else if (u < case_words[current_segment.slot] + 8) begin
            samples = '0;
            margin = '0;
          end
        end
        STREAM_HYBRID: begin
          if (u < case_words[current_segment.slot]) begin
            {margin, samples} = stim_word(current_segment.slot, u);
            if (u < case_words[current_segment.slot] - 1) begin
              expected = expected_word(current_segment.slot, u);
              decisions = expected[63:0];
              known = 1'b1;
            end else begin
              model_now = samples;
              model_next = random_line_word();
              model_next[5:0] = 6'd0;
              model_select = expected_word(current_segment.slot, u - 1) >> 62;
              model_last = stim_word(current_segment.slot, u - 1) >> 186;
              decisions = model_decide();
              known = 1'b1;
            end
          end else begin
            model_now = model_next;
            model_next = random_line_word();
            decisions = model_decide();
            samples = model_now;
            known = 1'b1;
          end
          margin = margin_sampler(capture, decisions);
        end
        STREAM_MODEL: begin
          if (u == 0) begin
            model_now = model_word();
            model_next = model_word();
            model_select = 2'd0;
            model_last = 6'd0;
          end else begin
            model_now = model_next;
            model_next = model_word();
          end
          samples = model_now;
          select_before = model_select;
          decisions = model_decide();
          if (model_sparse && decisions[31:16] == {8{select_before}})
            sparse_select_words[select_before]++;
          known = 1'b1;
          margin = margin_sampler(capture, decisions);
        end
        STREAM_CONSTANT: begin
          samples = {32{6'd31}};
          margin = '0;
        end
        default: begin
        end
      endcase
    end

    word_decisions[capture & 63] = decisions;
    word_known[capture & 63] = known;
    word_margin[capture & 63] = margin;
    afe_sample = samples;
    afe_margin = margin;
  endtask

  function automatic logic [63:0] model_decide();
    logic [63:0] decisions;
    decisions = reference_decisions(model_now, model_next[5:0], model_last, model_select, model_mode_b, model_c_pre,
                                    model_h1, model_level, model_dc);
    model_select = decisions[63:62];
    model_last = model_now[191:186];
    return decisions;
  endfunction

  // PAM4 or NRZ levels with a first post-cursor and a little noise
  logic [1:0] line_symbol_last = 2'd0;

  function automatic logic [191:0] random_line_word();
    logic [191:0] word;
    logic [1:0]   symbol;
    int           x;
    for (int k = 0; k < 32; k++) begin
      symbol = 2'($urandom_range(3));
      if (model_mode_b)
        symbol = {symbol[1], 1'b0};
      x = model_mode_b ? (symbol[1] ? 24 : -24) : 16 * int'(symbol) - 24;
      x += (model_mode_b ? (line_symbol_last[1] ? 6 : -6) : 4 * int'(line_symbol_last) - 6);
      x += int'($urandom_range(4)) - 2;
      if (x > 31)
        x = 31;
      if (x < -32)
        x = -32;
      word[6 * k +: 6] = 6'(x);
      line_symbol_last = symbol;
    end
    return word;
  endfunction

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

  function automatic logic [191:0] model_word();
    return model_sparse ? sparse_word() : random_line_word();
  endfunction

  // margining
  logic [10:0] codes_last = '0;
  logic [10:0] codes_history [0:15];
  logic [10:0] reset_codes = '0;
  bit          reset_codes_known = 1'b0;
  int          codes_reset_from = NEVER;
  int          margin_pattern [0:63][0:31];
  int          margin_step_setting = 8;
  int          margin_level = 32;
  logic        margin_mode_b = 1'b0;

  bit          scan_busy = 1'b0;
  bit          scan_count_errors = 1'b0;
  int          scan_point = -1;
  int          scan_points = 0;
  logic [5:0]  scan_phase [0:2047];
  logic [4:0]  scan_offset [0:2047];
  int          scan_settle = 12;
  int          scan_dwell = 1024;
  int          next_settle = 12;
  int          next_dwell = 1024;
  int          scan_start = 0;
  bit          scan_waiting = 1'b0;
  int          scan_errors = 0;
  int          scan_command_edge = 0;
  int          last_report_errors = 0;
  int          scan_end_edge = 0;

  // a scan that a start command may begin as the current one ends
  bit          follow_armed = 1'b0;
  int          follow_points = 0;
  logic [5:0]  follow_phase [0:63];
  logic [4:0]  follow_offset [0:63];
  int          follow_gap = -1;

  typedef struct packed {
    logic [5:0]  phase;
    logic [4:0]  offset;
    logic [15:0] errors;
    logic [15:0] cycles;
    bit          errors_known;
  } report_t;

  // icarus has no queues of structs, so the queues hold their packed bits
  localparam int REPORT_BITS = $bits(report_t);
  logic [REPORT_BITS-1:0] expected_reports [$];
  int      reports_received = 0;

  function automatic logic [31:0] pattern_mask(input int pattern, input int capture);
    int count;
    case (pattern)
      PATTERN_HALF: return 32'h5555_5555;
      PATTERN_ALL: return 32'hFFFF_FFFF;
      PATTERN_VARIABLE: begin
        count = capture % 29 + 1;
        return (32'hFFFF_FFFF >> (32 - count)) << (capture % (33 - count));
      end
      default: return 32'h0;
    endcase
  endfunction

  // the bench samples at the codes that were on the ports two edges before the capture
  function automatic logic [31:0] margin_sampler(input int capture, input logic [63:0] decisions);
    logic [10:0] codes;
    codes = codes_history[(capture - 2) & 15];
    return margin_expected(decisions, margin_mode_b, margin_level, int'(codes[4:0]), margin_step_setting) ^
           pattern_mask(margin_pattern[codes[10:5]][codes[4:0]], capture);
  endfunction

  task automatic margin_monitor(input int e);
    logic [10:0] codes;
    int          capture;
    bit          changed;
    report_t     report;

    codes = {afe_margin_phase, afe_margin_offset};
    codes_history[e & 15] = codes;
    changed = codes != codes_last;

    if (changed) begin
      if (e >= codes_reset_from) begin
        if (codes != reset_codes)
          fail($sformatf("margin codes %0d/%0d at edge %0d after an rx reset, reset values %0d/%0d", codes[10:5],
                         codes[4:0], e, reset_codes[10:5], reset_codes[4:0]));
      end else if (scan_busy && scan_point < 0) begin
        if (codes != {scan_phase[0], scan_offset[0]})
          fail($sformatf("scan started at point %0d/%0d, expected %0d/%0d", codes[10:5], codes[4:0], scan_phase[0],
                         scan_offset[0]));
        if (e - scan_command_edge > 60)
          fail($sformatf("first point of the scan appeared %0d edges after the start command", e - scan_command_edge));
        scan_point = 0;
        scan_start = e;
        scan_errors = 0;
      end else if (scan_busy && scan_point + 1 < scan_points &&
                   (e == scan_start + scan_settle + scan_dwell + 1 || scan_waiting)) begin
        scan_waiting = 1'b0;
        scan_point++;
        scan_settle = next_settle;
        scan_dwell = next_dwell;
        if (codes != {scan_phase[scan_point], scan_offset[scan_point]})
          fail($sformatf("scan point %0d is %0d/%0d, expected %0d/%0d", scan_point, codes[10:5], codes[4:0],
                         scan_phase[scan_point], scan_offset[scan_point]));
        scan_start = e;
        scan_errors = 0;
      end else if (!scan_busy && follow_armed) begin
        follow_armed = 1'b0;
        follow_gap = e - scan_end_edge;
        for (int i = 0; i < follow_points; i++) begin
          scan_phase[i] = follow_phase[i];
          scan_offset[i] = follow_offset[i];
        end
        scan_points = follow_points;
        if (codes != {scan_phase[0], scan_offset[0]})
          fail($sformatf("scan started at point %0d/%0d, expected %0d/%0d", codes[10:5], codes[4:0], scan_phase[0],
                         scan_offset[0]));
        scan_busy = 1'b1;
        scan_point = 0;
        scan_settle = next_settle;
        scan_dwell = next_dwell;
        scan_start = e;
        scan_errors = 0;
        scan_waiting = 1'b0;
      end else if (reset_codes_known && !(e > rx_fall_edge && e < rx_fall_edge + 4)) begin
        fail($sformatf("margin codes changed to %0d/%0d at edge %0d outside a scan step", codes[10:5], codes[4:0], e));
      end
    end else if (e >= codes_reset_from && codes != reset_codes) begin
      fail($sformatf("margin codes %0d/%0d at edge %0d after an rx reset", codes[10:5], codes[4:0], e));
    end

    if (scan_busy && scan_point < 0 && !changed && e > scan_command_edge + 60) begin
      fail($sformatf("the scan did not start within 60 edges of its start command"));
      scan_busy = 1'b0;
    end

    // the next point waits while an older report has not been taken
    if (scan_busy && scan_point >= 0) begin
      if (!changed && scan_point + 1 < scan_points && e == scan_start + scan_settle + scan_dwell + 1) begin
        if (expected_reports.size() >= 2)
          scan_waiting = 1'b1;
        else
          fail($sformatf("scan point %0d did not appear at edge %0d", scan_point + 1, e));
      end
      if (scan_waiting && e > scan_start + scan_settle + scan_dwell + 4000) begin
        fail($sformatf("scan point %0d waited 4000 edges for a report to be taken", scan_point + 1));
        scan_waiting = 1'b0;
      end
      if (e >= scan_start + scan_settle + 1 && e <= scan_start + scan_settle + scan_dwell && scan_count_errors) begin
        capture = e - 8;
        if (!word_known[capture & 63])
          fail($sformatf("dwell at edge %0d counts a word without reference decisions", e));
        scan_errors += count_ones(word_margin[capture & 63] ^
                                  margin_expected(word_decisions[capture & 63], margin_mode_b, margin_level,
                                                  int'(scan_offset[scan_point]), margin_step_setting));
      end
      if (e == scan_start + scan_settle + scan_dwell) begin
        report.phase = scan_phase[scan_point];
        report.offset = scan_offset[scan_point];
        report.errors = (scan_errors > 65535) ? 16'hFFFF : 16'(scan_errors);
        report.cycles = 16'(scan_dwell);
        report.errors_known = scan_count_errors;
        expected_reports.push_back(report);
        last_report_errors = (scan_errors > 65535) ? 65535 : scan_errors;
        if (scan_point + 1 == scan_points) begin
          scan_busy = 1'b0;
          scan_end_edge = e;
        end
      end
    end
    codes_last = codes;
  endtask

  task automatic margin_sequence_abort(input int e);
    if (scan_busy) begin
      $display("scan aborted by the sequence at edge %0d", e);
      scan_busy = 1'b0;
    end
  endtask

  // rx reset pin
  always @(negedge rx_rst_n) begin
    rx_fall_time = $time;
    rx_fall_edge = rx_edge;
    previous_segment = current_segment;
    if (previous_segment.end_edge > rx_edge + 3)
      previous_segment.end_edge = rx_edge + 3;
    current_segment.origin = -1;
    quiet_from = rx_edge + 4;
    expect_fall = 1'b0;
    resequence_pending = 1'b0;
    scan_busy = 1'b0;
    if (reset_codes_known)
      codes_reset_from = rx_edge + 4;
    rx_reset_requests();
  end

  always @(posedge rx_rst_n) begin
    rx_rise_time = $time;
    rx_release_edge = rx_edge;
    current_segment = reset_segment;
    current_segment.origin = rx_edge + 9;
    current_segment.zero_from = rx_edge + 9;
    current_checked = 0;
  end

  // configuration link
  typedef struct packed {
    bit          write;
    logic [7:0]  address;
    logic [15:0] data;
    int          expect_kind;
    logic [15:0] expect_data;
    logic [15:0] expect_mask;
    bit          error_allowed;
    int          tag;
    int          accept_edge;
    longint      accept_time;
  } request_t;

  localparam int REQUEST_BITS = $bits(request_t);
  localparam int MAX_TAGS = 1 << 16;

  logic [REQUEST_BITS-1:0] issue_queue [$];
  logic [REQUEST_BITS-1:0] outstanding [$];
  int          next_tag = 0;
  int          done_tags = 0;
  logic [1:0]  result_kind [0:MAX_TAGS-1];
  longint      result_accept_time [0:MAX_TAGS-1];
  logic [15:0] result_data [0:MAX_TAGS-1];
  bit          sending_second = 1'b0;
  int          core_edge = 0;
  int          out_ready_percent = 100;
  int          in_gap_percent = 0;
  bit          in_fire = 1'b0;
  bit          out_fire = 1'b0;
  logic [15:0] out_flit = '0;
  logic [15:0] packet [0:2];
  int          packet_flits = 0;
  int          core_flush_edge = NEVER;
  int          core_block_from = 0;
  int          core_block_to = NEVER;
  int          core_release_edge = NEVER;
  bit          link_started = 1'b0;
  int          in_transfers = 0;
  int          out_transfers = 0;
  int          last_in_transfer_edge = -1;
  int          dropped_requests = 0;
  int          second_flit_from = 0;
  int          held_off_flits = 0;

  // with layout timing the link side runs on core_clk as it reaches the lane's registers
  always @(negedge core_clk) begin
    if (link_delay_ps > 0)
      #(link_delay_ps);
    in_fire = cfg_in_valid && cfg_in_ready;
    out_fire = cfg_out_valid && cfg_out_ready;
    out_flit = cfg_out_data;
  end

  always @(posedge core_clk) begin
    int edge_number;
    core_edge++;
    edge_number = core_edge;
    #(CORE_DRIVE_PS + link_delay_ps);
    core_cycle(edge_number);
  end

  always @(negedge core_rst_n) begin
    core_flush_edge = core_edge + 3;
    core_block_from = core_edge + 4;
    core_block_to = NEVER;
  end

  always @(posedge core_rst_n) begin
    link_started = 1'b1;
    core_release_edge = core_edge;
    core_block_to = core_edge + 8;
  end

  task automatic core_cycle(input int p);
    request_t next;
    request_t oldest;

    if ((in_fire || out_fire) && p >= core_block_from && p <= core_block_to)
      fail($sformatf("configuration link transfer at core edge %0d while the core side is in reset", p));

    if (!in_fire && cfg_in_valid && p > core_block_to + RESPONSE_TIMEOUT && p - last_in_transfer_edge > RESPONSE_TIMEOUT)
      fatal($sformatf("request flit %04h not taken for %0d core cycles", cfg_in_data, RESPONSE_TIMEOUT));

    // link rate
    if (!in_fire && cfg_in_valid && link_settled(p)) begin
      held_off_flits++;
      if (!sending_second)
        fail($sformatf("first flit %04h of a request held off at core edge %0d", cfg_in_data, p));
      else if (outstanding.size() < 4)
        fail($sformatf("second flit held off at core edge %0d with %0d requests waiting for a response", p,
                       outstanding.size()));
    end

    if (in_fire) begin
      in_transfers++;
      last_in_transfer_edge = p;
      if (!sending_second)
        sending_second = 1'b1;
      else begin
        accept_request(p);
        sending_second = 1'b0;
      end
    end

    if (out_fire) begin
      out_transfers++;
      receive_flit(out_flit);
    end

    if (p == core_flush_edge)
      flush_link();

    if (issue_queue.size() > 0 && sending_second && p < second_flit_from) begin
      cfg_in_valid = 1'b0;
      cfg_in_data = 16'h0;
    end else if (issue_queue.size() > 0 && ((cfg_in_valid && !in_fire) || sending_second ||
                                            $urandom_range(99) >= in_gap_percent)) begin
      next = issue_queue[0];
      cfg_in_valid = 1'b1;
      cfg_in_data = sending_second ? next.data : {next.write, 7'd0, next.address};
    end else begin
      cfg_in_valid = 1'b0;
      cfg_in_data = 16'h0;
    end
    // nothing is taken before the first reset has acted
    cfg_out_ready = link_started && $urandom_range(99) < out_ready_percent;

    if (outstanding.size() > 0) begin
      oldest = outstanding[0];
      if (p - oldest.accept_edge > RESPONSE_TIMEOUT && p > core_block_to)
        fatal($sformatf("no response to the request for address %02h accepted at core edge %0d", oldest.address,
                        oldest.accept_edge));
    end
  endtask

  // no reset is in progress or settling on either side of the link
  function automatic bit link_settled(input int p);
    return rx_rst_n && core_rst_n && rx_rise_time >= 0 && $time - rx_rise_time > 100_000 && p > core_block_to + 40;
  endfunction

  // classify a request against the rx reset pin
  task automatic accept_request(input int p);
    request_t request;
    longint   now;
    longint   rx_period;

    request = issue_queue.pop_front();
    request.accept_edge = p;
    request.accept_time = $time;
    now = $time;
    rx_period = rate_sel ? 2 * rx_period_ps : rx_period_ps;
    if (!rx_rst_n) begin
      if (now - rx_fall_time >= 10_000)
        request.expect_kind = EXPECT_ERROR;
      else
        request.error_allowed = 1'b1;
    end else if (rx_rise_time >= 0 && now - rx_rise_time < 100_000) begin
      if (rx_rise_time - rx_fall_time >= 10_000 && now - rx_rise_time < 6 * rx_period)
        request.expect_kind = EXPECT_ERROR;
      else
        request.error_allowed = 1'b1;
    end
    if (request.address == ADDRESS_MARGIN_CONTROL && request.write && request.data[0])
      scan_command_edge = rx_edge;
    outstanding.push_back(request);
  endtask

  task automatic rx_reset_requests();
    request_t request;
    foreach (outstanding[i]) begin
      request = outstanding[i];
      request.error_allowed = 1'b1;
      outstanding[i] = request;
    end
  endtask

  task automatic flush_link();
    dropped_requests += outstanding.size();
    while (outstanding.size() > 0) begin
      request_t request;
      request = outstanding.pop_front();
      result_kind[request.tag] = 2'd3;
      result_data[request.tag] = 16'h0;
      done_tags = request.tag + 1;
    end
    packet_flits = 0;
    sending_second = 1'b0;
  endtask

  task automatic receive_flit(input logic [15:0] flit);
    int needed;
    packet[packet_flits] = flit;
    packet_flits++;
    needed = (packet[0][15:14] == 2'd3) ? 3 : 2;
    if (packet_flits < needed)
      return;
    packet_flits = 0;
    if (packet[0][15:14] == 2'd3)
      receive_report();
    else
      receive_response();
  endtask

  task automatic receive_response();
    request_t   request;
    logic [1:0] kind;
    logic [15:0] data;
    bit         good;

    kind = packet[0][15:14];
    data = packet[1];
    if (outstanding.size() == 0) begin
      fail($sformatf("response %h %h with no request outstanding", packet[0], packet[1]));
      return;
    end
    request = outstanding.pop_front();
    if (packet[0][13:8] != 6'd0 || packet[0][7:0] != request.address)
      fail($sformatf("response header %h for a request to address %02h", packet[0], request.address));

    good = 1'b0;
    case (request.expect_kind)
      EXPECT_READ: good = kind == 2'd0 && (data & request.expect_mask) == (request.expect_data & request.expect_mask);
      EXPECT_WRITE: good = kind == 2'd1 && data == 16'h0;
      EXPECT_ERROR: good = kind == 2'd2 && data == 16'h0;
      default: good = kind != 2'd3 && (kind == 2'd0 || data == 16'h0);
    endcase
    if (!good && request.error_allowed && kind == 2'd2 && data == 16'h0)
      good = 1'b1;

    // the response FIFO is emptied by the rx reset, so a normal answer cannot leave long after the pin fell
    if (good && kind != 2'd2 && request.accept_time < rx_fall_time && $time - rx_fall_time > 30_000 &&
        out_ready_percent == 100)
      fail($sformatf("request %02h accepted before the rx reset answered normally %0d ps after the pin fell",
                     request.address, $time - rx_fall_time));
    if (!good) begin
      string access;
      string alternative;
      access = request.write ? "write" : "read";
      alternative = request.error_allowed ? " or an error" : "";
      fail($sformatf("%s %02h: response kind %0d data %04h, expected kind %0d data %04h under mask %04h%s", access,
                     request.address, kind, data, request.expect_kind, request.expect_data, request.expect_mask,
                     alternative));
    end
    if (request.tag != done_tags)
      fail($sformatf("response order: tag %0d completed while %0d was next", request.tag, done_tags));
    result_kind[request.tag] = kind;
    result_data[request.tag] = data;
    result_accept_time[request.tag] = request.accept_time;
    done_tags = request.tag + 1;
  endtask

  task automatic receive_report();
    report_t expected;
    reports_received++;
    if (packet[0][7:5] != 3'd0)
      fail($sformatf("dwell report header %h has bits 7:5 set", packet[0]));
    if (expected_reports.size() == 0) begin
      fail($sformatf("unexpected dwell report: point %0d/%0d errors %0d cycles %0d", packet[0][13:8], packet[0][4:0],
                     packet[1], packet[2]));
      return;
    end
    expected = expected_reports.pop_front();
    $display("dwell report %0d/%0d: %0d errors in %0d cycles", packet[0][13:8], packet[0][4:0], packet[1], packet[2]);
    if (packet[0][13:8] != expected.phase || packet[0][4:0] != expected.offset || packet[2] != expected.cycles ||
        (expected.errors_known && packet[1] != expected.errors))
      fail($sformatf("dwell report point %0d/%0d errors %0d cycles %0d, expected %0d/%0d errors %0d cycles %0d",
                     packet[0][13:8], packet[0][4:0], packet[1], packet[2], expected.phase, expected.offset,
                     expected.errors_known ? int'(expected.errors) : -1, expected.cycles));
  endtask

  // configuration requests
  task automatic cfg_send(input bit write, input logic [7:0] address, input logic [15:0] data, input int expect_kind,
                          input logic [15:0] expect_data, input logic [15:0] expect_mask, output int tag);
    request_t request;
    request.write = write;
    request.address = address;
    request.data = write ? data : 16'h0;
    request.expect_kind = expect_kind;
    request.expect_data = expect_data;
    request.expect_mask = expect_mask;
    request.error_allowed = 1'b0;
    if (next_tag >= MAX_TAGS)
      fatal($sformatf("more than %0d configuration requests", MAX_TAGS));
    request.tag = next_tag;
    request.accept_edge = 0;
    request.accept_time = 0;
    tag = next_tag;
    next_tag++;
    issue_queue.push_back(request);
  endtask

  task automatic cfg_wait(input int tag);
    wait (done_tags > tag);
  endtask

  task automatic cfg_write(input logic [7:0] address, input logic [15:0] data);
    int tag;
    cfg_send(1'b1, address, data, EXPECT_WRITE, 16'h0, 16'h0, tag);
    cfg_wait(tag);
  endtask

  // unused bits must read 0
  task automatic cfg_read(input logic [7:0] address, output logic [15:0] data);
    int tag;
    cfg_send(1'b0, address, 16'h0, EXPECT_READ, 16'h0, ~register_mask(address), tag);
    cfg_wait(tag);
    data = result_data[tag];
  endtask

  task automatic cfg_expect(input logic [7:0] address, input logic [15:0] value);
    int tag;
    cfg_send(1'b0, address, 16'h0, EXPECT_READ, value, 16'hFFFF, tag);
    cfg_wait(tag);
  endtask

  task automatic cfg_expect_masked(input logic [7:0] address, input logic [15:0] value, input logic [15:0] mask);
    int tag;
    cfg_send(1'b0, address, 16'h0, EXPECT_READ, value, mask | ~register_mask(address), tag);
    cfg_wait(tag);
  endtask

  task automatic cfg_idle();
    wait (issue_queue.size() == 0 && done_tags == next_tag);
  endtask

  // resets and waits
  task automatic wait_rx_edges(input int count);
    repeat (count) @(posedge rx_clk_out);
  endtask

  task automatic wait_core_edges(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_checked(input int words);
    wait (current_segment.origin >= 0 && current_checked >= words);
  endtask

  task automatic wait_link_ready();
    wait (rx_rst_n && core_rst_n && rx_edge > rx_release_edge + 16 && core_edge > core_release_edge + 10);
    while ($time - rx_rise_time < 100_000)
      wait_core_edges(1);
  endtask

  // the pin moves between rx edges
  task automatic rx_reset_pulse(input int low_ps);
    @(posedge rx_clk_out);
    #(300);
    rx_rst_n = 1'b0;
    #(low_ps);
    rx_rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(input int low_ps);
    @(posedge core_clk);
    #(700);
    core_rst_n = 1'b0;
    #(low_ps);
    core_rst_n = 1'b1;
  endtask

  task automatic power_on(input logic mode_b, input segment_t after_reset);
    rate_sel = mode_b;
    reset_segment = after_reset;
    #(50_000);
    @(posedge core_clk);
    #(700);
    core_rst_n = 1'b1;
    @(posedge rx_clk_out);
    #(300);
    rx_rst_n = 1'b1;
    wait (rx_edge >= rx_release_edge + 10);
    pulse_watch = 1'b1;
    reset_codes = {afe_margin_phase, afe_margin_offset};
    reset_codes_known = 1'b1;
    wait_link_ready();
    read_id();
  endtask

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

  // restart and rate switch
  task automatic arm_sequence(input segment_t next, input int deadline, input int old_source, input int new_source);
    pending_segment = next;
    fall_deadline = deadline;
    expected_old_source = old_source;
    expected_new_source = new_source;
    expect_fall = 1'b1;
  endtask

  task automatic restart(input logic [15:0] control, input segment_t next);
    int tag;
    arm_sequence(next, rx_edge + 300, rx_edge_source[rx_edge & 255], rx_edge_source[rx_edge & 255]);
    cfg_send(1'b1, ADDRESS_CONTROL, control | 16'h0008, EXPECT_WRITE, 16'h0, 16'h0, tag);
    cfg_wait(tag);
    wait (!expect_fall);
  endtask

  task automatic switch_rate(input int phase_ps, input segment_t next);
    @(posedge rx_clk_b);
    #(phase_ps);
    arm_sequence(next, rx_edge + 5, rate_sel ? SOURCE_B : SOURCE_A, rate_sel ? SOURCE_A : SOURCE_B);
    rate_sel = ~rate_sel;
    $display("rate_sel to %0d at %0t ps, %0d ps after a rising edge of rx_clk_b", rate_sel, $time, phase_ps);
  endtask

  // the last write of a case restarts
  task automatic apply_case_writes(input int slot, input segment_t next);
    logic [23:0] entry;
    for (int i = 0; i < case_writes[slot] - 1; i++) begin
      entry = case_write(slot, i);
      cfg_write(entry[23:16], entry[15:0]);
    end
    entry = case_write(slot, case_writes[slot] - 1);
    restart(entry[15:0], next);
  endtask

  task automatic start_case(input int slot, input int words, input int figure);
    segment_t stream;
    stream = make_segment(STREAM_VECTORS, slot, words, figure);
    if (case_writes[slot] == 0) begin
      power_on(case_mode[slot][0], stream);
    end else begin
      power_on(case_mode[slot][0], make_segment(STREAM_JUNK, 0, NEVER, -1));
      apply_case_writes(slot, stream);
    end
  endtask

  task automatic read_id();
    logic [15:0] id;
    cfg_read(ADDRESS_ID, id);
    if (id != register_reset(ADDRESS_ID))
      fail($sformatf("ID reads %04h, expected %04h", id, register_reset(ADDRESS_ID)));
  endtask

  task automatic check_status(input logic [15:0] value, input logic [15:0] mask, input string label);
    logic [15:0] status;
    cfg_read(ADDRESS_STATUS, status);
    if ((status & mask) != (value & mask))
      fail($sformatf("STATUS %s reads %02h, expected %02h under mask %02h", label, status, value, mask));
  endtask

  // scans
  task automatic scan_prepare(input int phase_first, input int phase_last, input int offset_first,
                              input int offset_last, input int settle, input int dwell, input bit count_errors);
    int phase_end;
    int offset_end;

    cfg_write(ADDRESS_MARGIN_PHASE_RANGE, 16'(phase_last << 8 | phase_first));
    cfg_write(ADDRESS_MARGIN_OFFSET_RANGE, 16'(offset_last << 8 | offset_first));
    cfg_write(ADDRESS_MARGIN_SETTLE, 16'(settle));
    cfg_write(ADDRESS_MARGIN_DWELL, 16'(dwell));
    cfg_idle();

    phase_end = (phase_last < phase_first) ? phase_first : phase_last;
    offset_end = (offset_last < offset_first) ? offset_first : offset_last;
    scan_points = 0;
    for (int p = phase_first; p <= phase_end; p++)
      for (int v = offset_first; v <= offset_end; v++) begin
        scan_phase[scan_points] = 6'(p);
        scan_offset[scan_points] = 5'(v);
        scan_points++;
      end
    scan_settle = settle;
    scan_dwell = (dwell == 0) ? 1 : dwell;
    next_settle = scan_settle;
    next_dwell = scan_dwell;
    scan_point = -1;
    scan_waiting = 1'b0;
    scan_count_errors = count_errors;
    codes_reset_from = NEVER;
    scan_command_edge = NEVER;
    scan_busy = 1'b1;
  endtask

  task automatic margin_scan(input int phase_first, input int phase_last, input int offset_first, input int offset_last,
                             input int settle, input int dwell, input bit count_errors);
    int tag;
    scan_prepare(phase_first, phase_last, offset_first, offset_last, settle, dwell, count_errors);
    cfg_send(1'b1, ADDRESS_MARGIN_CONTROL, 16'h0001, EXPECT_WRITE, 16'h0, 16'h0, tag);
    cfg_wait(tag);
  endtask

  task automatic wait_reports();
    int waited;
    waited = 0;
    while ((scan_busy || expected_reports.size() > 0) && waited < 20000) begin
      wait_core_edges(1);
      waited++;
    end
    if (scan_busy || expected_reports.size() > 0)
      fail($sformatf("%0d dwell reports missing", expected_reports.size() + (scan_busy ? 1 : 0)));
  endtask

  task automatic set_patterns(input int pattern);
    for (int p = 0; p < 64; p++)
      for (int v = 0; v < 32; v++)
        margin_pattern[p][v] = pattern;
  endtask

  task automatic finish_run();
    int waited;
    waited = 0;
    while ((issue_queue.size() > 0 || done_tags < next_tag || expected_reports.size() > 0) && waited < 2000) begin
      wait_core_edges(1);
      waited++;
    end
    if (issue_queue.size() > 0 || done_tags < next_tag)
      fail($sformatf("%0d configuration requests unanswered at the end", next_tag - done_tags));
    if (expected_reports.size() > 0)
      fail($sformatf("%0d dwell reports missing at the end", expected_reports.size()));
    if (expect_fall)
      fail("a restart or rate switch never started");
    if (narrowest_high < 450 || narrowest_low < 450)
      fail($sformatf("rx_clk_out pulse narrower than 450 ps: high %0d ps, low %0d ps", narrowest_high, narrowest_low));
    $display("rx_clk_out narrowest pulses: high %0d ps, low %0d ps", narrowest_high, narrowest_low);
    if (layout_timing)
      $display("AFE inputs changed %0d to %0d ps after rx_clk_a and %0d to %0d ps after rx_clk_b at the pins",
               drive_lag_least[SOURCE_A], drive_lag_most[SOURCE_A], drive_lag_least[SOURCE_B],
               drive_lag_most[SOURCE_B]);
    $display("%0d rx edges, %0d core edges, %0d requests, %0d dwell reports, %0d sequences", rx_edge, core_edge,
             next_tag, reports_received, sequence_count);
    $display("%0d request flits held off with the link settled, each behind four waiting requests", held_off_flits);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  `include "rxeq_lane_runs.svh"

  initial begin
    real period_ns;
    int  watchdog_ns;
    int  delay_a;
    int  delay_b;

    for (int p = 0; p < 64; p++)
      for (int v = 0; v < 32; v++)
        margin_pattern[p][v] = PATTERN_CLEAN;
    for (int i = 0; i < 16; i++)
      codes_history[i] = '0;
    for (int i = 0; i < 64; i++) begin
      word_decisions[i] = '0;
      word_known[i] = 1'b0;
      word_margin[i] = '0;
    end
    for (int i = 0; i < 256; i++) begin
      rx_edge_time[i] = 0;
      rx_edge_source[i] = SOURCE_NONE;
    end

    if ($value$plusargs("error_limit=%d", error_limit))
      $display("stopping after %0d errors", error_limit);
    if (!$value$plusargs("test=%s", test_name))
      fatal("no +test=NAME given");
    if ($value$plusargs("period_ns=%f", period_ns))
      rx_period_ps = int'(period_ns * 1000.0);
    if ($value$plusargs("clock_out_delay_a_ps=%d", delay_a)) begin
      if (!$value$plusargs("clock_out_delay_b_ps=%d", delay_b) || !$value$plusargs("link_delay_ps=%d", link_delay_ps))
        fatal("layout timing needs +clock_out_delay_a_ps, +clock_out_delay_b_ps and +link_delay_ps");
      clock_out_delay[SOURCE_A] = delay_a;
      clock_out_delay[SOURCE_B] = delay_b;
      layout_timing = 1'b1;
      clock_out_tolerance = CLOCK_OUT_TOLERANCE_PS;
      $display("layout timing: rx_clk_out %0d ps after rx_clk_a and %0d ps after rx_clk_b, link %0d ps after core_clk",
               clock_out_delay[SOURCE_A], clock_out_delay[SOURCE_B], link_delay_ps);
    end
    core_period_ps = (test_name == "workload") ? 2 * rx_period_ps : 2 * rx_period_ps + 3;
    watchdog_ns = 40_000;

    fork
      run_rx_clock_a();
      run_core_clock();
    join_none

    fork
      begin
        #(longint'(watchdog_ns) * 1000);
        fatal($sformatf("watchdog: %s still running after %0d ns", test_name, watchdog_ns));
      end
    join_none

    $display("test %s: rx_clk_a %0d ps, rx_clk_b %0d ps, core_clk %0d ps", test_name, rx_period_ps,
             2 * rx_period_ps, core_period_ps);
    // icarus compares a string case expression wrongly, so the runs are chosen by equality
    if (test_name == "traffic_a") run_traffic("lane_a_traffic");
    else if (test_name == "traffic_b") run_traffic("lane_b_traffic");
    else if (test_name == "timing") run_traffic("lane_a_timing");
    else if (test_name == "presets") run_presets();
    else if (test_name == "margin") run_margin();
    else if (test_name == "reset_rx") run_reset_rx();
    else if (test_name == "reset_core") run_reset_core();
    else if (test_name == "margin_reset") run_margin_reset();
    else if (test_name == "regs") run_regs();
    else if (test_name == "rate_switch") run_rate_switch();
    else if (test_name == "workload") run_workload();
    else if (test_name == "margin_commands") run_margin_commands();
    else fatal($sformatf("unknown test %s", test_name));
    finish_run();
  end

endmodule
