module rxeq_clock_switch (
  input  logic rx_clk_a,
  input  logic rx_clk_b,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic select,
  output logic clk_out
);

  logic select_n;
  logic test_mode_n;
  logic request_a;
  logic request_b;
  logic first_a_n;
  logic first_b_n;
  logic held_a;
  logic held_b;
  logic enable_a;
  logic enable_b;

  INVx1_ASAP7_75t_L u_select_inverter (
    .A(select),
    .Y(select_n)
  );

  INVx1_ASAP7_75t_L u_test_inverter (
    .A(test_mode),
    .Y(test_mode_n)
  );

  // requests, each waiting for the other side's enable to drop
  NOR2x1_ASAP7_75t_L u_request_a (
    .A(select),
    .B(enable_b),
    .Y(request_a)
  );

  NOR2x1_ASAP7_75t_L u_request_b (
    .A(select_n),
    .B(enable_a),
    .Y(request_b)
  );

  // side a synchronizer, falling edge
  DFFLQNx1_ASAP7_75t_L u_sync_a_first (
    .CLK(rx_clk_a),
    .D(request_a),
    .QN(first_a_n)
  );

  // the second stage takes the inverted first output, so its QN is the request itself
  DFFLQNx1_ASAP7_75t_L u_sync_a_second (
    .CLK(rx_clk_a),
    .D(first_a_n),
    .QN(held_a)
  );

  // side b synchronizer, falling edge
  DFFLQNx1_ASAP7_75t_L u_sync_b_first (
    .CLK(rx_clk_b),
    .D(request_b),
    .QN(first_b_n)
  );

  DFFLQNx1_ASAP7_75t_L u_sync_b_second (
    .CLK(rx_clk_b),
    .D(first_b_n),
    .QN(held_b)
  );

  // test mode clears both enables
  AND2x2_ASAP7_75t_L u_enable_a (
    .A(held_a),
    .B(test_mode_n),
    .Y(enable_a)
  );

  AND2x2_ASAP7_75t_L u_enable_b (
    .A(held_b),
    .B(test_mode_n),
    .Y(enable_b)
  );

  AO222x2_ASAP7_75t_L u_output (
    .A1(rx_clk_a),
    .A2(enable_a),
    .B1(rx_clk_b),
    .B2(enable_b),
    .C1(scan_clk),
    .C2(test_mode),
    .Y(clk_out)
  );

endmodule
