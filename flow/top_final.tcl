source flow/top_corners.tcl
read_db $::env(LEVEL_DIR)/6_4_eco.odb
read_constraints func_a

# every row filled, after routing, with fillers alone: decap cells would need their M1 clear of the routes
filler_placement "FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt"
global_connect
check_placement -verbose

write_db $::env(LEVEL_DIR)/6_final.odb
write_def $::env(LEVEL_DIR)/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only $::env(LEVEL_DIR)/6_final.v

# timing on extracted parasitics, one rule set for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/6_final.spef
foreach scene {slow fast} {
  read_spef -corner $scene $::env(LEVEL_DIR)/6_final.spef
}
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
