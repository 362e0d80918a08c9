source flow/platform.tcl
read_db $::env(LEVEL_DIR)/3_pdn.odb
read_sdc constraints/rxeq_lane_func_a.sdc
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE)

# port buffers, after the synthesis buffers are gone
# buffer_ports would also buffer rx_clk_out, and the tree builder skips a clock net that already drives a repair
# buffer, so the switch output is kept out of it. the forwarded clock gets its own buffer instead, since a generated
# clock on a port of the tree net would clock every register too. the tree net takes the RTL's name rx_clk, or the
# written netlist would join it to the port of the same name.
remove_buffers
set block [ord::get_db_block]
set forwarded [$block findBTerm rx_clk_out]
set tree_net [$forwarded getNet]
set_dont_touch [get_nets [$tree_net getName]]
buffer_ports -buffer_cell BUFx4_ASAP7_75t_$vt
unset_dont_touch [get_nets [$tree_net getName]]

$tree_net rename rx_clk
set port_net [odb::dbNet_create $block rx_clk_out]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_$vt] rx_clk_out_buffer]
$forwarded connect $port_net
[$buffer findITerm A] connect $tree_net
[$buffer findITerm Y] connect $port_net

global_placement -timing_driven -routability_driven -density 0.62
global_connect
write_db $::env(LEVEL_DIR)/4_1_global_place.odb
