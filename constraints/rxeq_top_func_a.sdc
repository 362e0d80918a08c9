set lanes {0 1 2 3 4 5 6 7}

# clocks
foreach lane $lanes {
  create_clock -name lane${lane}_rx_clk_a -period 1000 [get_ports lane${lane}_rx_clk_a]
  create_clock -name lane${lane}_rx_clk_b -period 2000 [get_ports lane${lane}_rx_clk_b]
}
create_clock -name core_clk -period 2000 [get_ports core_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks lane*_rx_clk_a]
set_clock_uncertainty -setup 60 [get_clocks {lane*_rx_clk_b core_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# functional mode: functional clocks through every clock mux, scan flip-flops on their data input
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# each lane's switch selects rx_clk_a in this mode, which its own constraints hold inside. the lane's timing model
# is written with every clock, so cut the arcs of the deselected clocks at its pins.
set_disable_timing -from rx_clk_b [get_cells u_lane*]
set_disable_timing -from scan_clk [get_cells u_lane*]

# OpenSTA's clock network ignores case values, so cut scan_clk through the top's core clock test mux.
set_disable_timing -from B1 -to Y [get_cells u_core_clock_mux/u_mux]

# forwarded clocks
# each follows its master through the lane's clock buffers alone, not through the switch's enable registers.
foreach lane $lanes {
  create_generated_clock -name lane${lane}_rx_clk_out -source [get_ports lane${lane}_rx_clk_a] \
    -master_clock lane${lane}_rx_clk_a -divide_by 1 -combinational [get_ports lane${lane}_rx_clk_out]
}
set_clock_uncertainty -setup 30 [get_clocks lane*_rx_clk_out]
set_clock_uncertainty -hold 10 [get_clocks lane*_rx_clk_out]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only, so its own arcs take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 3 [get_ports {lane*_afe_interp_code[*] lane*_afe_margin_phase[*] lane*_afe_margin_offset[*]}]
set_load 8 [get_ports {lane*_dec_data[*] lane*_dec_valid lane*_rx_clk_out}]

# laneN_rx_clk_a: AFE at the pins, decisions against the forwarded clock
source /opt/signoff/sdc.tcl
foreach lane $lanes {
  set afe_inputs [get_ports [list lane${lane}_afe_sample* lane${lane}_afe_margin\[*\]]]
  set afe_outputs [get_ports [list lane${lane}_afe_interp_code* lane${lane}_afe_margin_phase* \
    lane${lane}_afe_margin_offset*]]
  set_input_delay -clock lane${lane}_rx_clk_a -max 450 $afe_inputs
  set_input_delay -clock lane${lane}_rx_clk_a -min 0 $afe_inputs
  set_output_delay -clock lane${lane}_rx_clk_a -max 400 $afe_outputs
  set_output_delay -clock lane${lane}_rx_clk_a -min 0 $afe_outputs

  # the decisions leave with laneN_rx_clk_out, whose edge at the lane's pin stands for the mean clock arrival at the
  # decision registers, and the transmit side captures them on its next edge. the lane's timing model cannot name
  # that arrival, so the forwarded clock at the die edge is their reference.
  set decisions [get_ports [list lane${lane}_dec_data* lane${lane}_dec_valid]]
  set_output_delay -clock lane${lane}_rx_clk_out -max 550 $decisions
  set_output_delay -clock lane${lane}_rx_clk_out -min 0 $decisions
}

# core_clk: management stream
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 900 [get_ports {mgmt_in_data[*] mgmt_in_valid mgmt_out_ready}]
set_input_delay {*}$core_outside -min 0 [get_ports {mgmt_in_data[*] mgmt_in_valid mgmt_out_ready}]
set_output_delay {*}$core_outside -max 900 [get_ports {mgmt_in_ready mgmt_out_data[*] mgmt_out_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {mgmt_in_ready mgmt_out_data[*] mgmt_out_valid}]

# asynchronous inputs
# each rate_sel reaches one synchronizer inside its lane. bound the lane's 250 ps plus the strip's 20 um route and
# drop hold, which a synchronizer makes meaningless.
set_max_delay -ignore_clock_latency 350 -from [get_ports lane*_rate_sel]
set_false_path -hold -from [get_ports lane*_rate_sel]

# reset pins clear catch flip-flops asynchronously, in the top and in the lanes, and synchronizers take the release.
# core_rst_n crosses the die to all eight lanes, so its bound is the lane's 500 ps plus 600 ps of buffered route.
set_max_delay -ignore_clock_latency 600 -from [get_ports lane*_rx_rst_n]
set_max_delay -ignore_clock_latency 1100 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports {lane*_rx_rst_n core_rst_n}]

# scan_clk: scan ports
# the tester drives the scan ports on scan_clk in every mode. in this mode they reach only scan inputs, the lanes'
# and those of the top's own chains on bits 51 to 48, which scan_en deselects.
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# the scan flip-flops keep their SI checks in every mode, but nothing shifts while scan_en is 0, and the
# tester's 3000 ps has no capturing edge in this mode's clocks. bound scan_in's paths to half a scan_clk period
# instead, drop setup at scan_out, and keep the hold checks of both.
set_max_delay -ignore_clock_latency 5000 -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
