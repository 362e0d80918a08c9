source flow/platform.tcl
read_db $::env(LEVEL_DIR)/4_1_global_place.odb
read_sdc constraints/rxeq_lane_func_a.sdc
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE)

# electrical repair
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 5 TIELOx1_ASAP7_75t_$vt/L
repair_tie_fanout -separation 5 TIEHIx1_ASAP7_75t_$vt/H

# legal rows
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(LEVEL_DIR)/4_place.odb
