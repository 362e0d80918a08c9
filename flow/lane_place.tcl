source flow/platform.tcl
read_db $::env(LEVEL_DIR)/4_2_scan_stitch.odb
read_sdc constraints/rxeq_lane_func_a.sdc
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE)

# electrical repair
# the functional constraints hold scan_en at its port, and repair_design skips a constant net, which would leave the
# scan enables of every flip-flop on one buffer. it is freed for this step.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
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
