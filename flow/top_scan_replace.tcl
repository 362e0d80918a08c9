source flow/platform.tcl
read_db $::env(LEVEL_DIR)/2_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# scan flip-flops
# each DFFHQN is rebuilt as its SDFH twin under the same name, as in the lane. the core reset block's catch
# flip-flop is another cell and stays plain, and so do its two synchronizer stages, which test_mode bypasses.
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
  if {[regexp {^u_core_reset_sync/stage[12]} $name]} {
    lappend plain $name
    continue
  }
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
  incr swapped
}
puts "scan replace: $swapped flip-flops swapped, [llength $plain] left plain: $plain"

write_db $::env(LEVEL_DIR)/2_1_scan_replace.odb
