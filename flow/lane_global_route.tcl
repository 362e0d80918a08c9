source flow/lane_corners.tcl
read_db $::env(LEVEL_DIR)/5_cts.odb
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_$vt]

# routing layers
# signals on M2 to M6 (M1 holds the cells' pins and rails), the tree on M4 to M6. the M6 bands of the top are
# obstructions from the floorplan on.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# constraints first, so that the router knows the clock nets
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/rxeq_lane_func_a.sdc

global_route -congestion_iterations 50 -congestion_report_file $::env(LEVEL_DIR)/6_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# repair on global route parasitics
repair_design
# 15 ps of hold margin here: the routed lane kept 1.6 ps of a 5 ps margin and 4.9 ps of a 10 ps one, and flat
# timing of the top reads a block's hold a few ps worse than the block alone
repair_timing -setup -hold -setup_margin 20 -hold_margin 15 -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(LEVEL_DIR)/6_1_congestion_repair.rpt
estimate_parasitics -global_routing
check_placement -verbose
global_connect

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
write_db $::env(LEVEL_DIR)/6_1_global_route.odb
