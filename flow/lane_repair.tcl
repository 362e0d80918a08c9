source flow/lane_corners.tcl
read_db $::env(LEVEL_DIR)/$::env(SOURCE).odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_$vt]

# one mode a session: a second read of a mode's constraints cannot replace the port delays that count from a
# register's clock pin. the constraints come first, so that the clock nets take the clock wire model.
set ::clock_tree_built 1
read_sdc constraints/rxeq_lane_$::env(MODE).sdc
estimate_parasitics -placement
repair_timing -setup -hold -setup_margin 10 -hold_margin 5 -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
global_connect

report_worst_slack -max
report_worst_slack -min
write_db $::env(LEVEL_DIR)/$::env(RESULT).odb
