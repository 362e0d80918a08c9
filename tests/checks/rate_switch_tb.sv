`timescale 1ns/1ps

module rate_switch_tb;

  localparam realtime RX_A_HALF = 0.5;
  localparam realtime RX_B_DELAY = 0.037;
  localparam realtime PULSE_LIMIT = 0.450;
  localparam realtime SWITCH_TIMEOUT = 300.0;
  localparam int PHASES = 20;
  localparam int MAX_EDGES = 1 << 16;
  localparam int SOURCE_NONE = 0;
  localparam int SOURCE_A = 1;
  localparam int SOURCE_B = 2;
  localparam int SOURCE_BOTH = 3;

  logic rx_clk_a = 1'b0;
  logic rx_clk_b = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic rate_sel = 1'b0;
  logic rst = 1'b1;
  logic tree_clk = 1'b0;
  wire  clk_out;
  wire  clock_select;
  wire  rate_sync;
  wire  mode;
  wire  flush;

  rxeq_clock_switch u_switch (
    .rx_clk_a  (rx_clk_a),
    .rx_clk_b  (rx_clk_b),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .select    (clock_select),
    .clk_out   (clk_out)
  );

  // the lane's rate synchronizer and sequencer, clocked where the tree delivers the switch output
  rxeq_sync u_rate_sync (
    .clk (tree_clk),
    .rst (1'b0),
    .d   (rate_sel),
    .q   (rate_sync)
  );

  rxeq_rate_sequencer u_sequencer (
    .clk           (tree_clk),
    .rst           (rst),
    .rate_sync     (rate_sync),
    .restart       (1'b0),
    .clock_select  (clock_select),
    .mode          (mode),
    .load_mode     (),
    .flush         (flush),
    .capture_valid (),
    .hold          (),
    .load          (),
    .switching     (),
    .abort_scan    ()
  );

  // clocks, rx_clk_b divided from rx_clk_a behind a short delay as in the AFE
  always #(RX_A_HALF) rx_clk_a = !rx_clk_a;

  always @(posedge rx_clk_a) begin
    rx_clk_b <= #(RX_B_DELAY) !rx_clk_b;
  end

  // the select path's delay from the switch output, as a transport delay so that no pulse is swallowed
  realtime select_delay = 0.0;

  always @(clk_out) begin
    tree_clk <= #(select_delay) clk_out;
  end

  // rising edges at the switch output, each with the clock that the AO222 passed
  int      edges = 0;
  int      tree_edges = 0;
  int      source [MAX_EDGES];
  bit      measuring = 1'b0;
  realtime last_rise = 0.0;
  realtime last_fall = 0.0;
  realtime narrowest_high = 1.0e9;
  realtime narrowest_low = 1.0e9;
  realtime narrowest_high_at = 0.0;
  realtime narrowest_low_at = 0.0;
  int      failures = 0;

  always @(posedge clk_out) begin
    logic a_path;
    logic b_path;

    a_path = u_switch.u_output.A1 & u_switch.u_output.A2;
    b_path = u_switch.u_output.B1 & u_switch.u_output.B2;
    if (edges < MAX_EDGES)
      source[edges] = (a_path === 1'b1 ? SOURCE_A : SOURCE_NONE) + (b_path === 1'b1 ? SOURCE_B : SOURCE_NONE);
    edges++;
    if (measuring && $realtime - last_fall < narrowest_low) begin
      narrowest_low = $realtime - last_fall;
      narrowest_low_at = $realtime;
    end
    last_rise = $realtime;
  end

  always @(negedge clk_out) begin
    if (measuring && $realtime - last_rise < narrowest_high) begin
      narrowest_high = $realtime - last_rise;
      narrowest_high_at = $realtime;
    end
    last_fall = $realtime;
  end

  always @(posedge tree_clk) begin
    tree_edges++;
  end

  // each enable must change while its clock is low at the AO222, away from both of the clock's edges
  realtime after_fall [2] = '{1.0e9, 1.0e9};
  realtime before_rise [2] = '{1.0e9, 1.0e9};
  realtime clock_fell [2] = '{0.0, 0.0};
  realtime enable_changed [2] = '{-1.0, -1.0};
  int      enable_high_changes = 0;

  task automatic enable_change(input int side, input logic clock);
    if (!measuring)
      return;
    if (clock !== 1'b0)
      enable_high_changes++;
    else if ($realtime - clock_fell[side] < after_fall[side])
      after_fall[side] = $realtime - clock_fell[side];
    enable_changed[side] = $realtime;
  endtask

  task automatic clock_rise(input int side);
    if (measuring && enable_changed[side] >= 0.0 && $realtime - enable_changed[side] < before_rise[side])
      before_rise[side] = $realtime - enable_changed[side];
    enable_changed[side] = -1.0;
  endtask

  always @(negedge u_switch.u_output.A1) clock_fell[0] = $realtime;
  always @(negedge u_switch.u_output.B1) clock_fell[1] = $realtime;
  always @(posedge u_switch.u_output.A1) clock_rise(0);
  always @(posedge u_switch.u_output.B1) clock_rise(1);
  always @(u_switch.u_output.A2) enable_change(0, u_switch.u_output.A1);
  always @(u_switch.u_output.B2) enable_change(1, u_switch.u_output.B1);

  function automatic string clock_name(input int code);
    case (code)
      SOURCE_A: return "rx_clk_a";
      SOURCE_B: return "rx_clk_b";
      SOURCE_BOTH: return "both";
      default: return "none";
    endcase
  endfunction

  // one switch: the select changes at edge F+1, the old clock gives F+2, and F+3 to F+8 come from the new clock, the
  // mode changing at F+8
  task automatic switch_rate(input bit target, input realtime phase);
    int      edge_f;
    int      old_clock;
    int      new_clock;
    int      mode_edge;
    realtime started;
    string   order;

    @(posedge rx_clk_b);
    #(phase);
    rate_sel = target;
    started = $realtime;
    fork
      begin
        // the sequencer raises flush one edge ahead of F, at which the pipeline and dec_valid are cleared
        @(posedge flush);
        edge_f = tree_edges + 1;
        @(mode);
        mode_edge = tree_edges;
      end
      begin
        #(SWITCH_TIMEOUT);
      end
    join_any
    disable fork;
    if ($realtime - started >= SWITCH_TIMEOUT || mode !== target) begin
      failures++;
      $display("FAIL rate-switch: the switch to mode %s with rate_sel at %0.3f ns did not finish",
        target ? "B" : "A", phase);
      return;
    end

    old_clock = target ? SOURCE_A : SOURCE_B;
    new_clock = target ? SOURCE_B : SOURCE_A;
    order = "";
    for (int index = edge_f + 1; index <= edge_f + 8; index++)
      order = {order, " ", clock_name(source[index - 1])};
    if (mode_edge != edge_f + 8 || source[edge_f] != old_clock || source[edge_f + 1] != old_clock) begin
      failures++;
      $display("FAIL rate-switch: to mode %s, rate_sel at %0.3f ns: edges F+1 to F+8 from%s, mode at F+%0d",
        target ? "B" : "A", phase, order, mode_edge - edge_f);
      return;
    end
    for (int index = edge_f + 3; index <= edge_f + 8; index++) begin
      if (source[index - 1] != new_clock) begin
        failures++;
        $display("FAIL rate-switch: to mode %s, rate_sel at %0.3f ns: edges F+1 to F+8 from%s",
          target ? "B" : "A", phase, order);
        return;
      end
    end
    $display("to mode %s, rate_sel %0.3f ns after an rx_clk_b edge: edges F+1 to F+8 from%s", target ? "B" : "A",
      phase, order);
  endtask

  initial begin
    string sdf_file;
    int    select_ps;
    realtime phase;

    if (!$value$plusargs("select_delay_ps=%d", select_ps)) begin
      $display("FAIL rate-switch: no +select_delay_ps given");
      $finish;
    end
    select_delay = select_ps / 1000.0;
    if ($value$plusargs("sdf=%s", sdf_file))
      $sdf_annotate(sdf_file, u_switch);
    else
      $display("note: no +sdf given, so the switch runs without cell delays");

    #50;
    rst = 1'b0;
    #50;
    measuring = 1'b1;

    // A to B and back, with rate_sel stepped across an rx_clk_b period
    for (int step = 0; step < PHASES; step++) begin
      phase = step * 2.0 / PHASES + 0.013;
      switch_rate(1'b1, phase);
      #100;
      switch_rate(1'b0, phase);
      #100;
    end
    measuring = 1'b0;

    $display("narrowest high pulse %0.1f ps at %0.3f ns, narrowest low pulse %0.1f ps at %0.3f ns, %0d rising edges",
      narrowest_high * 1000.0, narrowest_high_at, narrowest_low * 1000.0, narrowest_low_at, edges);
    $display("enable changes at the AO222: %0d while the clock was high; at least %0.1f ps after rx_clk_a fell and %0.1f ps before it rose, %0.1f and %0.1f ps for rx_clk_b",
      enable_high_changes, after_fall[0] * 1000.0, before_rise[0] * 1000.0, after_fall[1] * 1000.0,
      before_rise[1] * 1000.0);
    if (enable_high_changes > 0) begin
      failures++;
      $display("FAIL rate-switch: an enable changed while its clock was high at the AO222");
    end
    if (narrowest_high < PULSE_LIMIT || narrowest_low < PULSE_LIMIT) begin
      failures++;
      $display("FAIL rate-switch: a pulse at the switch output is narrower than %0.0f ps", PULSE_LIMIT * 1000.0);
    end
    if (edges >= MAX_EDGES)
      $display("FAIL rate-switch: more than %0d edges, the bench's table overflowed", MAX_EDGES);
    else if (failures == 0)
      $display("PASS rate-switch: %0d switches A to B to A, every pulse at least %0.0f ps", 2 * PHASES,
        PULSE_LIMIT * 1000.0);
    else
      $display("FAIL rate-switch: %0d failures", failures);
    $finish;
  end

endmodule
