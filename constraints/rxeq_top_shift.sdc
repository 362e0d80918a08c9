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

# shift mode: scan_clk through every clock mux
set_case_analysis 1 [get_ports test_mode]

# scan_en at 1 puts the top's scan flip-flops on their scan input. the value goes on their SE pins and on the lanes'
# scan_en pins, not on the port, because flat timing would carry a port value into each lane to SE of its clock
# gates, and OpenSTA passes no edge through a gate whose SE is held at 1. the lane pins are held for the lane's
# timing model, whose scan_en arcs are checks against the lane's own flip-flops and clock gates. flat timing leaves
# that statement out and holds the lanes' flip-flops by their own constraints.
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
set_case_analysis 1 [get_pins u_lane*/scan_en]

# every lane runs on scan_clk in this mode, which its own constraints hold inside. the lane's timing model is written
# with every clock, so cut the arcs of the functional clocks at its pins.
set_disable_timing -from rx_clk_a [get_cells u_lane*]
set_disable_timing -from rx_clk_b [get_cells u_lane*]
set_disable_timing -from core_clk [get_cells u_lane*]

# OpenSTA's clock network ignores case values, so cut core_clk through the top's core clock test mux.
set_disable_timing -from A1 -to Y [get_cells u_core_clock_mux/u_mux]

# forwarded clocks
# each follows its master through the lane's clock buffers alone, not through the switch's enable registers.
foreach lane $lanes {
  create_generated_clock -name lane${lane}_rx_clk_out -source [get_ports scan_clk] -master_clock scan_clk \
    -divide_by 1 -combinational [get_ports lane${lane}_rx_clk_out]
}
set_clock_uncertainty -setup 300 [get_clocks lane*_rx_clk_out]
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
# the tester's 5 fF replaces the AFE's 3 fF in shift.
set_load 5 [all_outputs]
set_load 8 [get_ports {lane*_dec_data[*] lane*_dec_valid lane*_rx_clk_out}]

# scan_clk: every port, from the tester
source /opt/signoff/sdc.tcl
set tester_inputs [get_ports {mgmt_in_data[*] mgmt_in_valid mgmt_out_ready core_rst_n scan_in[*] scan_en
  lane*_afe_sample[*] lane*_afe_margin[*] lane*_rx_rst_n}]
set tester_outputs [get_ports {mgmt_in_ready mgmt_out_data[*] mgmt_out_valid scan_out[*] lane*_afe_interp_code[*]
  lane*_afe_margin_phase[*] lane*_afe_margin_offset[*] lane*_dec_data[*] lane*_dec_valid}]
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 3000 $tester_inputs
set_input_delay {*}$scan_outside -min 0 $tester_inputs
set_output_delay {*}$scan_outside -max 3000 $tester_outputs
set_output_delay {*}$scan_outside -min 0 $tester_outputs

# rate_sel
# each rate_sel holds still through shift and reaches one synchronizer inside its lane. it keeps the functional
# modes' bound and, like them, no hold check, so shift repair puts no delay on it.
set_max_delay -ignore_clock_latency 350 -from [get_ports lane*_rate_sel]
set_false_path -hold -from [get_ports lane*_rate_sel]

# test_mode bypasses the core reset synchronizer in this mode, so the removal check at its catch flip-flop guards a
# state that nothing reads. make check-reset-bypass proves that rst and port_rst equal !rst_n with test_mode at 1,
# whatever the synchronizer's registers hold.
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins u_core_reset_sync/caught*/RESETN]
