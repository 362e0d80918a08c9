source flow/top_corners.tcl
read_db $::env(LEVEL_DIR)/6_1_global_route.odb
read_constraints func_a

set_routing_layers -signal M2-M7 -clock M4-M7
# routing stops after eight passes. run 28 was at 31 faults after its seventh, beside the grid's via stacks and on
# the spine, and its ninth, the router's first on stubborn tiles, took the session past 46 GB until it was killed.
# the last iteration is numbered from 0 and is run, so eight passes end at iteration 7.
# the faults left go to the ECO stage.
detailed_route -output_drc $::env(LEVEL_DIR)/6_2_route_drc.rpt \
  -drc_report_iter_step 4 -droute_end_iter 7 -verbose 1
check_antennas

write_db $::env(LEVEL_DIR)/6_2_route.odb
