source flow/top_corners.tcl
read_db $::env(LEVEL_DIR)/$::env(SOURCE).odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M6
set_dont_use $::env(DONT_USE)

# hold in the other modes, one mode a session: a second read of constraints cannot replace the port delays that
# count from a register's clock pin. in shift the lanes' rx side takes scan_clk through its own switch, later than
# the core side that the trees balance to, so the rate and reset pins need delay there. setup waits for the global
# routes, as after the tree.
read_constraints $::env(MODE)
estimate_parasitics -placement
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_connect

report_worst_slack -min -digits 1
write_db $::env(LEVEL_DIR)/$::env(RESULT).odb
