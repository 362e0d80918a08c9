source flow/top_corners.tcl
read_db $::env(LEVEL_DIR)/5_cts.odb
read_constraints func_a
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE)

# signals to M7, clocks from M4; M8 and M9 carry the grid alone
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -resistance_aware -verbose \
  -congestion_report_file $::env(LEVEL_DIR)/6_1_congestion.rpt
estimate_parasitics -global_routing
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# repair on the global routes: slew and load, then setup, then hold, each rerouting what it changed
proc reroute {} {
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(LEVEL_DIR)/6_1_congestion_repaired.rpt
  estimate_parasitics -global_routing
}

global_route -start_incremental
repair_design
reroute
global_route -start_incremental
repair_timing -setup -repair_tns 100
reroute
global_route -start_incremental
repair_timing -hold -hold_margin 15
reroute

# the hold buffers and the rerouted nets bring back a few slew misses
global_route -start_incremental
repair_design
reroute
global_connect

# figures
report_design_area
report_cells
foreach scene {slow fast} {
  report_clock_latency -clocks core_clk -scenes $scene -include_internal_latency
}
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(LEVEL_DIR)/6_1_global_route.odb
