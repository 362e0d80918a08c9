source flow/platform.tcl
read_db $::env(LEVEL_DIR)/$::env(ABSTRACT_SOURCE).odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# timing model, one corner a session, with the built trees and the extracted wires
# a model has no modes, so it is written twice and joined: functional (test_mode 0, both rx clocks and core_clk
# through the muxes) and shift (test_mode 1, scan_clk), whose scan_clk arcs are added to the first. left free, the
# reset pins' test bypass would appear as a setup arc against the functional clocks. no driving cell is set on the
# clock ports, which write_timing_model would count into every arc.
create_clock -name rx_clk_a -period 1000 [get_ports rx_clk_a]
create_clock -name rx_clk_b -period 2000 [get_ports rx_clk_b]
create_clock -name core_clk -period 2000 [get_ports core_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_propagated_clock [all_clocks]
# the switch's synchronizers change its enables only while their clock is low, so no edge at the switch output comes
# through them. left in, they would give the forwarded clock a second arc from the falling edge.
set_disable_timing [get_cells u_clock_switch/u_sync_*]
read_spef $::env(LEVEL_DIR)/$::env(ABSTRACT_SOURCE).spef
file mkdir $::env(LEVEL_DIR)/views
set model $::env(LEVEL_DIR)/views/rxeq_lane_[string tolower $corner]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
write_timing_model -library_name rxeq_lane_$corner -cell_name rxeq_lane ${model}_functional.lib
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
write_timing_model -library_name rxeq_lane_$corner -cell_name rxeq_lane ${model}_shift.lib
exec python3 flow/merge_model.py ${model}_functional.lib ${model}_shift.lib scan_clk rx_clk_out ${model}.lib

# abstract, once: M1 to M4 closed, M5 closed but for the pin rows, M6 closed but for the top's bands and the straps
if {$corner ne "SS"} { exit }
proc microns {value} { format %.3f [ord::dbu_to_microns $value] }
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set dbu [$block getDbUnitsPerMicron]
set lef [open $::env(LEVEL_DIR)/views/rxeq_lane.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO rxeq_lane\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN rxeq_lane 0 0 ;"
puts $lef "  SIZE [microns $width] BY [microns $height] ;\n  SYMMETRY X Y ;"

foreach term [$block getBTerms] {
  set use [$term getSigType]
  puts $lef "  PIN [$term getName]\n    DIRECTION [$term getIoType] ;\n    USE $use ;\n    PORT"
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      puts $lef "      LAYER [[$shape getTechLayer] getName] ;"
      puts $lef "        RECT [microns [$shape xMin]] [microns [$shape yMin]] [microns [$shape xMax]] [microns [$shape yMax]] ;"
    }
  }
  puts $lef "    END\n  END [$term getName]"
}

puts $lef "  OBS"
foreach layer {M1 M2 M3 M4} {
  puts $lef "    LAYER $layer ;\n      RECT 0 0 [microns $width] [microns $height] ;"
}
set pin_row [expr {round(0.2 * $dbu)}]
puts $lef "    LAYER M5 ;\n      RECT 0 [microns $pin_row] [microns $width] [microns [expr {$height - $pin_row}]] ;"

set straps {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M6"} { lappend straps [list [$shape yMin] [$shape yMax]] }
    }
  }
}
set straps [lsort -integer -index 0 -unique $straps]
puts $lef "    LAYER M6 ;"
set period [expr {round(6.0 * $dbu)}]
set section [expr {round(4.0 * $dbu)}]
for {set low 0} {$low < $height} {incr low $period} {
  set high [expr {min($low + $section, $height)}]
  set from $low
  foreach strap $straps {
    lassign $strap strap_low strap_high
    if {$strap_high <= $low || $strap_low >= $high} continue
    if {$strap_low > $from} { puts $lef "      RECT 0 [microns $from] [microns $width] [microns $strap_low] ;" }
    set from $strap_high
  }
  if {$from < $high} { puts $lef "      RECT 0 [microns $from] [microns $width] [microns $high] ;" }
}
puts $lef "  END\nEND rxeq_lane\n\nEND LIBRARY"
close $lef
