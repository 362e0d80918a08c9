source flow/platform.tcl
read_db $::env(LEVEL_DIR)/6_3_eco.odb
set block [ord::get_db_block]

# fill every row
# plain fillers only: decap cells placed after routing can break spacing to the wires beside them.
filler_placement [list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt]
global_connect
check_placement -verbose

write_db $::env(LEVEL_DIR)/6_final.odb
write_def $::env(LEVEL_DIR)/6_final.def

# netlist without the cells that have no function
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(LEVEL_DIR)/6_final.v

# parasitics for the hand-off, after the database and DEF, since extraction drops the router's patches
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/6_final.spef
