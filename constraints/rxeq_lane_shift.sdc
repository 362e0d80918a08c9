# clocks
create_clock -name rx_clk_a -period 1000 [get_ports rx_clk_a]
create_clock -name rx_clk_b -period 2000 [get_ports rx_clk_b]
create_clock -name core_clk -period 2000 [get_ports core_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks rx_clk_a]
set_clock_uncertainty -setup 60 [get_clocks {rx_clk_b core_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# shift mode
# test_mode clears both enables of the clock switch and selects scan_clk in both clock muxes.
set_case_analysis 1 [get_ports test_mode]

# scan_en at 1 puts every scan flip-flop on its scan input. the value goes on the flip-flops' SE pins, not on the
# port, because the port also drives SE of the adaptation and margining clock gates, and OpenSTA passes no edge
# through a gate whose SE is held at 1. the registers behind the gates would then have no clock and their scan hops
# no check. the gates' SE stays free and is timed from the tester like the other inputs.
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]

# OpenSTA's clock network ignores case values, so the functional clocks would still reach every register (and the
# tree builder). cut their arcs through the switch and the core clock's test mux.
set_disable_timing -from A1 -to Y [get_cells u_clock_switch/u_output]
set_disable_timing -from B1 -to Y [get_cells u_clock_switch/u_output]
set_disable_timing -from A1 -to Y [get_cells u_core_clock_mux/u_mux]

# forwarded clock
create_generated_clock -name rx_clk_out -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 \
  [get_ports rx_clk_out]
set_clock_uncertainty -setup 300 [get_clocks rx_clk_out]
set_clock_uncertainty -hold 10 [get_clocks rx_clk_out]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports {afe_interp_code[*] afe_margin_phase[*] afe_margin_offset[*]}]
set_load 12 [get_ports {dec_data[*] dec_valid rx_clk_out}]
set_load 5 [get_ports {cfg_in_ready cfg_out_data[*] cfg_out_valid scan_out[*]}]

# scan_clk: every port, from the tester
# the top gives the tester 3000 ps each way and its scan ports sit at the north centre, up to 550 um from a lane, so
# the lane takes 3500 ps. the reset pins are tester inputs in shift like the rest.
source /opt/signoff/sdc.tcl
set tester_inputs [get_ports {afe_sample[*] afe_margin[*] cfg_in_data[*] cfg_in_valid cfg_out_ready scan_in[*]
  scan_en rx_rst_n core_rst_n}]
set tester_outputs [get_ports {afe_interp_code[*] afe_margin_phase[*] afe_margin_offset[*] dec_data[*] dec_valid
  cfg_in_ready cfg_out_data[*] cfg_out_valid scan_out[*]}]
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 3500 $tester_inputs
set_input_delay {*}$scan_outside -min 0 $tester_inputs
set_output_delay {*}$scan_outside -max 3500 $tester_outputs
set_output_delay {*}$scan_outside -min 0 $tester_outputs

# scan_clk, rx_clk_a and rx_clk_b: clock switch
# the switch's synchronizers stay on the rx clocks, and in shift their requests come from the select on scan_clk.
# bound the crossing to half an rx_clk_a period and drop hold.
set switch_requests [get_pins {u_clock_switch/u_sync_a_first/D u_clock_switch/u_sync_b_first/D}]
set_max_delay -ignore_clock_latency 500 -from [get_clocks scan_clk] -to $switch_requests
set_false_path -hold -from [get_clocks scan_clk] -to $switch_requests

# rate_sel
# rate_sel holds still through shift, and its only load is u_rate_sync, the two-flop synchronizer on the switched
# clock. it keeps the functional modes' bound and, like them, no hold check.
set_max_delay -ignore_clock_latency 250 -from [get_ports rate_sel]
set_false_path -hold -from [get_ports rate_sel]
