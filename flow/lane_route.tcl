source flow/platform.tcl
read_db $::env(LEVEL_DIR)/6_1_global_route.odb

set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route -droute_end_iter 64 \
  -output_drc $::env(LEVEL_DIR)/6_2_route_drc.rpt -output_maze $::env(LEVEL_DIR)/6_2_maze.log -verbose 1

# the kit's technology file has no antenna rules, so this finds nothing to repair
check_antennas -report_file $::env(LEVEL_DIR)/6_2_antennas.rpt

report_design_area
write_db $::env(LEVEL_DIR)/6_2_route.odb
