source flow/platform.tcl
read_db $::env(LEVEL_DIR)/2_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# scan flip-flops
# odb cannot swap masters with different pins, so each DFFHQN is rebuilt as its SDFH twin under the same name. both
# have QN only. the clock switch's falling-edge synchronizers and the reset blocks' catch flip-flops are other cells
# and stay plain, and so do the reset blocks' two synchronizer stages, which test_mode bypasses. SE and SI are joined
# after global placement, when the chains are stitched.
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
  if {[regexp {^u_(rx|core)_reset/stage[12]} $name]} {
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
