module acquisition_lane_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int RX_A_PERIOD_PS = 1000;
  localparam int RX_B_DELAY_PS = 37;
  localparam int CORE_HALF_PS = 1001;
  localparam int SCAN_HALF_PS = 5000;
  localparam int DRIVE_PS = 150;
  localparam int RESET_PS = 100_000;
  localparam int SETTLE_CYCLES = 8000;
  localparam int COUNT_CYCLES = 8000;
  localparam int RESPONSE_TIMEOUT = 2000;
  localparam int PULSE_SPAN = 11;
  localparam int MAX_SHIFT = 3;
  localparam int LATENCY = 8;
  localparam int RESTART_TO_VALID = 15;
  localparam real CODE_OFFSET = 83.2;
  localparam real AMPLITUDE = 7.0;
  localparam real NOISE_RMS = 0.5;
  localparam real ROLL_OFF = 0.5;
  localparam real PI = 3.14159265358979323846;

  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_PRESET_A_PHASE = 8'h15;
  localparam logic [7:0] ADDRESS_PRESET_B_PHASE = 8'h1D;
  localparam logic [7:0] ADDRESS_C_PRE = 8'h20;
  localparam logic [7:0] ADDRESS_C_POST = 8'h21;
  localparam logic [7:0] ADDRESS_H1 = 8'h22;
  localparam logic [7:0] ADDRESS_LEVEL = 8'h23;
  localparam logic [7:0] ADDRESS_DC = 8'h24;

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

  // run settings
  logic        mode_b = 1'b0;
  real         pre = 0.0;
  real         post1 = 0.0;
  real         post2 = 0.0;
  real         dc_offset = 0.0;
  longint      seed = 1;
  string       run_name;

  // clocks
  initial begin
    #250;
    forever begin
      rx_clk_a = 1'b1;
      #(RX_A_PERIOD_PS / 2);
      rx_clk_a = 1'b0;
      #(RX_A_PERIOD_PS / 2);
    end
  end

  always @(posedge rx_clk_a) begin
    #(RX_B_DELAY_PS);
    rx_clk_b = ~rx_clk_b;
  end

  initial begin
    #613;
    forever begin
      core_clk = 1'b1;
      #(CORE_HALF_PS);
      core_clk = 1'b0;
      #(CORE_HALF_PS);
    end
  end

  always #(SCAN_HALF_PS) scan_clk = ~scan_clk;

  // random numbers
  function automatic longint unsigned mix(input longint unsigned value);
    longint unsigned z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  // the sent symbols are a function of their index, so that any alignment can be looked up later
  function automatic int symbol(input longint index);
    longint unsigned bits;
    bits = mix(longint'(seed) * 64'd1000003 ^ longint'(index));
    if (mode_b)
      return bits[40] ? 3 : -3;
    return 2 * int'(bits[41:40]) - 3;
  endfunction

  function automatic logic [1:0] symbol_index(input int value);
    if (mode_b)
      return (value > 0) ? 2'd2 : 2'd0;
    return 2'((value + 3) / 2);
  endfunction

  longint unsigned noise_state = 0;

  function automatic real uniform();
    noise_state = mix(noise_state);
    return (real'(noise_state >> 11) + 1.0) / 9007199254740992.0;
  endfunction

  function automatic real gaussian();
    real radius;
    real angle;
    radius = $sqrt(-2.0 * $ln(uniform()));
    angle = 2.0 * PI * uniform();
    return radius * $cos(angle);
  endfunction

  // channel pulse
  function automatic real sinc(input real t);
    if (t > -1e-12 && t < 1e-12)
      return 1.0;
    return $sin(PI * t) / (PI * t);
  endfunction

  function automatic real raised_cosine(input real t);
    real denominator;
    denominator = 1.0 - (2.0 * ROLL_OFF * t) ** 2;
    if (denominator > -1e-9 && denominator < 1e-9)
      return PI / 4.0 * sinc(1.0 / (2.0 * ROLL_OFF));
    return sinc(t) * $cos(PI * ROLL_OFF * t) / denominator;
  endfunction

  function automatic real pulse(input real t);
    return raised_cosine(t) + pre * raised_cosine(t + 1.0) + post1 * raised_cosine(t - 1.0) +
      post2 * raised_cosine(t - 2.0);
  endfunction

  function automatic int clip_round(input real value);
    int rounded;
    rounded = int'($floor(value + 0.5));
    if (rounded > 31)
      return 31;
    if (rounded < -32)
      return -32;
    return rounded;
  endfunction

  // closed loop: the unwrapped interpolator code sets the sampling instant of each word
  longint   word_count = 0;
  int       unwrapped_code = 0;
  logic [6:0] shown_code = 7'd0;
  int       rx_edge = 0;
  longint   word_base [0:15];
  bit       word_sent [0:15];

  task automatic present_word(input int e);
    real    tau;
    real    fraction;
    int     whole;
    real    taps [-PULSE_SPAN:PULSE_SPAN];
    longint first;
    real    sum;
    logic [191:0] samples;

    tau = (real'(unwrapped_code) - CODE_OFFSET) / 128.0;
    whole = int'($floor(tau));
    fraction = tau - real'(whole);
    for (int m = -PULSE_SPAN; m <= PULSE_SPAN; m++)
      taps[m] = pulse(real'(m) + fraction);

    first = 32 * word_count;
    for (int k = 0; k < 32; k++) begin
      sum = 0.0;
      for (int m = -PULSE_SPAN; m <= PULSE_SPAN; m++)
        sum += real'(symbol(first + k + whole - m)) * taps[m];
      samples[6 * k +: 6] = 6'(clip_round(AMPLITUDE * sum + dc_offset + NOISE_RMS * gaussian()));
    end
    afe_sample = samples;

    // nominal index of symbol 0, the main cursor being at the nearest whole symbol
    word_base[(e + 1) & 15] = first + longint'(whole) + ((fraction >= 0.5) ? 1 : 0);
    word_sent[(e + 1) & 15] = 1'b1;
    word_count++;
  endtask

  task automatic follow_code();
    logic [6:0] code;
    int step;
    code = afe_interp_code;
    step = ((int'(code) - int'(shown_code) + 64) % 128 + 128) % 128 - 64;
    unwrapped_code += step;
    shown_code = code;
  endtask

  // word comparison at its best alignment
  function automatic int word_errors(input logic [63:0] decisions, input longint base, output int best_shift);
    int least;
    int wrong;
    least = 33;
    best_shift = 0;
    for (int shift = -MAX_SHIFT; shift <= MAX_SHIFT; shift++) begin
      wrong = 0;
      for (int k = 0; k < 32; k++)
        if (decisions[2 * k +: 2] != symbol_index(symbol(base + k + shift)))
          wrong++;
      if (wrong < least) begin
        least = wrong;
        best_shift = shift;
      end
    end
    return least;
  endfunction

  // rx cycle
  int  restart_fall = -1;
  int  restart_valid = -1;
  bit  restart_written = 1'b0;
  bit  counting_done = 1'b0;
  bit  last_valid = 1'b0;
  int  count_first = 0;
  int  count_last = 0;
  int  counted_words = 0;
  int  wrong_symbols = 0;
  int  wrong_words = 0;
  int  invalid_words = 0;
  int  shifts_seen [-MAX_SHIFT:MAX_SHIFT];
  int  first_wrong_edge = -1;

  always @(posedge rx_clk_out) begin
    int e;
    int capture;
    int shift;
    int wrong;
    rx_edge++;
    e = rx_edge;
    #(DRIVE_PS);

    // decisions after edge e belong to the word captured LATENCY - 1 edges earlier
    capture = e - (LATENCY - 1);
    if (restart_written && restart_fall < 0 && last_valid && !dec_valid)
      restart_fall = e;
    if (restart_fall >= 0 && restart_valid < 0 && dec_valid)
      restart_valid = e;
    if (restart_fall >= 0 && e == restart_fall + LATENCY) begin
      // the restart has loaded the preset phase, which is where the channel's phase starts
      shown_code = afe_interp_code;
      unwrapped_code = int'(afe_interp_code);
      count_first = e + SETTLE_CYCLES;
      count_last = count_first + COUNT_CYCLES - 1;
    end
    if (restart_fall >= 0 && e >= count_first && e <= count_last && capture > restart_fall) begin
      counted_words++;
      if (!dec_valid || !word_sent[capture & 15]) begin
        invalid_words++;
        wrong = 32;
      end else begin
        wrong = word_errors(dec_data, word_base[capture & 15], shift);
        shifts_seen[shift]++;
      end
      if (wrong > 0) begin
        wrong_words++;
        if (first_wrong_edge < 0)
          first_wrong_edge = e - count_first;
      end
      wrong_symbols += wrong;
      if (e == count_last)
        counting_done = 1'b1;
    end
    last_valid = dec_valid;

    present_word(e);
    follow_code();
  end

  // configuration link
  logic [15:0] response [$];

  always @(negedge core_clk)
    if (cfg_out_valid && cfg_out_ready)
      response.push_back(cfg_out_data);

  task automatic send_flit(input logic [15:0] flit);
    bit ready;
    @(negedge core_clk);
    cfg_in_data = flit;
    cfg_in_valid = 1'b1;
    forever begin
      ready = cfg_in_ready;
      @(posedge core_clk);
      if (ready)
        break;
      @(negedge core_clk);
    end
    @(negedge core_clk);
    cfg_in_valid = 1'b0;
  endtask

  task automatic access(input bit write, input logic [7:0] address, input logic [15:0] data,
                        output logic [15:0] read_data);
    logic [15:0] header;
    logic [1:0]  kind;
    int waited;
    send_flit({write, 7'd0, address});
    send_flit(write ? data : 16'd0);
    waited = 0;
    while (response.size() < 2) begin
      @(negedge core_clk);
      waited++;
      if (waited > RESPONSE_TIMEOUT) begin
        $display("FAIL acquisition %s: no response to the %s of register %02h", run_name, write ? "write" : "read",
                 address);
        $finish;
      end
    end
    header = response.pop_front();
    read_data = response.pop_front();
    kind = write ? 2'd1 : 2'd0;
    if (header != {kind, 6'd0, address}) begin
      $display("FAIL acquisition %s: response %04h to the %s of register %02h", run_name, header,
               write ? "write" : "read", address);
      $finish;
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic read_signed(input logic [7:0] address, input int width, output int value);
    logic [15:0] data;
    access(1'b0, address, 16'd0, data);
    value = int'(data);
    if (width > 0) begin
      value = int'(data) & ((1 << width) - 1);
      if (value >= (1 << (width - 1)))
        value -= 1 << width;
    end
  endtask

  // watchdog, in simulated time
  initial begin
    #(1000 * 1000 * 100);
    $display("FAIL acquisition %s: watchdog after 100 us", run_name);
    $finish;
  end

  // run
  initial begin
    string mode_text;
    int c_pre;
    int c_post;
    int h1;
    int level;
    int dc;
    for (int shift = -MAX_SHIFT; shift <= MAX_SHIFT; shift++)
      shifts_seen[shift] = 0;
    for (int i = 0; i < 16; i++)
      word_sent[i] = 1'b0;

    if (!$value$plusargs("mode=%s", mode_text) || !$value$plusargs("seed=%d", seed) ||
        !$value$plusargs("pre=%f", pre) || !$value$plusargs("post1=%f", post1) ||
        !$value$plusargs("post2=%f", post2) || !$value$plusargs("dc=%f", dc_offset)) begin
      $display("FAIL acquisition: +mode, +pre, +post1, +post2, +dc and +seed must all be given");
      $finish;
    end
    if (mode_text != "A" && mode_text != "B") begin
      $display("FAIL acquisition: +mode=%s is neither A nor B", mode_text);
      $finish;
    end
    mode_b = (mode_text == "B");
    noise_state = mix(longint'(seed) ^ 64'h5DEECE66D);
    run_name = $sformatf("mode %s pre %.2f post1 %.2f post2 %.2f dc %.1f seed %0d", mode_text, pre, post1, post2,
                         dc_offset, seed);

    // both domains in reset while the mode settles
    rate_sel = mode_b;
    #(RESET_PS);
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;

    write_register(mode_b ? ADDRESS_PRESET_B_PHASE : ADDRESS_PRESET_A_PHASE, 16'd64);
    restart_written = 1'b1;
    write_register(ADDRESS_CONTROL, 16'h000D);

    wait (counting_done);
    read_signed(ADDRESS_C_PRE, 5, c_pre);
    read_signed(ADDRESS_C_POST, 5, c_post);
    read_signed(ADDRESS_H1, 7, h1);
    read_signed(ADDRESS_LEVEL, 0, level);
    read_signed(ADDRESS_DC, 7, dc);

    $display("%s: %0d wrong symbols in %0d words (%0d wrong, %0d not valid), code %0d, c_pre %0d c_post %0d h1 %0d level %0d dc %0d",
             run_name, wrong_symbols, counted_words, wrong_words, invalid_words, afe_interp_code, c_pre, c_post, h1,
             level, dc);
    $display("%s: unwrapped code %0d, best shifts %0d %0d %0d %0d %0d %0d %0d", run_name, unwrapped_code,
             shifts_seen[-3], shifts_seen[-2], shifts_seen[-1], shifts_seen[0], shifts_seen[1], shifts_seen[2],
             shifts_seen[3]);
    if (restart_valid - restart_fall != RESTART_TO_VALID)
      $display("FAIL acquisition %s: dec_valid rose %0d edges after it fell at the restart, not %0d", run_name,
               restart_valid - restart_fall, RESTART_TO_VALID);
    else if (counted_words != COUNT_CYCLES)
      $display("FAIL acquisition %s: %0d words counted, not %0d", run_name, counted_words, COUNT_CYCLES);
    else if (wrong_symbols > 0)
      $display("FAIL acquisition %s: %0d wrong symbols, the first in cycle %0d of the count", run_name, wrong_symbols,
               first_wrong_edge);
    else
      $display("PASS acquisition %s: no wrong symbol in %0d cycles", run_name, COUNT_CYCLES);
    $finish;
  end

endmodule
