source flow/platform.tcl
read_db $::env(LEVEL_DIR)/3_pdn.odb
read_sdc constraints/rxeq_top_func_a.sdc
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE)

# port buffers, after the synthesis buffers are gone
remove_buffers
buffer_ports -buffer_cell BUFx4_ASAP7_75t_$vt

# buffer_ports passes over the inputs that case analysis holds, and these two reach every lane across the die
foreach port {test_mode scan_en} {
  insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_$vt -buffer_name ${port}_port
}

global_placement -timing_driven -routability_driven -density 0.6
global_connect
write_db $::env(LEVEL_DIR)/4_1_global_place.odb
