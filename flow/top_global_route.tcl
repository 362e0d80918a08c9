source flow/top_corners.tcl
read_db $::env(LEVEL_DIR)/$::env(SOURCE).odb
read_constraints $::env(MODE)
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE)
set_max_fanout 16 [current_design]

# signals to M7, clocks from M4; M8 and M9 carry the grid alone
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# the strip under the lanes carries the AFE ports' short nets. in run 26 long encoder nets ran along it on M2 from
# one lane channel to the next (161 um on one net), so its east-west layers keep a fifth of their tracks.
set lane_bottom inf
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "rxeq_lane"} {
    set lane_bottom [expr {min($lane_bottom, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
  }
}
set die [[ord::get_db_block] getDieArea]
foreach layer {M2 M4} {
  set_global_routing_region_adjustment [list 0 0 [ord::dbu_to_microns [$die xMax]] $lane_bottom] \
    -layer $layer -adjustment 0.8
}

# every session routes the whole die afresh, so that each one starts from the routes of its own placement
proc route_all {name} {
  global_route -congestion_iterations 50 -resistance_aware -verbose \
    -congestion_report_file $::env(LEVEL_DIR)/$::env(RESULT)_$name.rpt
  estimate_parasitics -global_routing -spef_file $::env(LEVEL_DIR)/$::env(RESULT).spef
  report_wns -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}
route_all congestion

# margins against the extracted wires of the routed top
# on run 19 hold at the extracted wires came 19.2 ps under the global-route figure at the 99th percentile of
# endpoints and 26.9 ps at the worst, at the lane links, so the margin covers the 99th percentile and the ECO stage
# after routing takes the rest. the routed nets of the encoder had up to 1.9 times the slew of their global routes,
# but a repair to half the limit had not finished after 37 minutes, so slew keeps 30%.
set slew_margin 30
set hold_margin 20

# repairs on the global routes' parasitics, read back from SPEF
# with the global routes as the parasitics' source, each move reroutes its nets on the whole die's grid before the
# next one, and run 23's first hold repair there had placed ten buffers after four minutes. read back from SPEF,
# every net keeps its global-route parasitics and only the nets that a repair changes are estimated from placement.
estimate_parasitics -placement
foreach scene {slow fast} {
  read_spef -corner $scene -reduce $::env(LEVEL_DIR)/$::env(RESULT)_$scene.spef
}
if {[info exists ::env(CLOCK_BALANCE)]} {
  source flow/top_clock_balance.tcl

  # repair_design refuses the parasitics read above once the tree's nets are edited (EST-0104), so they are read
  # again. the nets that the balance made take placement estimates, and the removed buffers' entries are skipped
  # with a warning each (STA-1648).
  estimate_parasitics -placement
  foreach scene {slow fast} {
    read_spef -corner $scene -reduce $::env(LEVEL_DIR)/$::env(RESULT)_$scene.spef
  }
}
repair_design -slew_margin $slew_margin

# repair_design leaves nets that case analysis holds constant alone, and the functional modes hold test_mode and
# scan_en at their ports, shift test_mode alone, so their trees across the die are repaired with the case values
# lifted, as at placement. left alone, their leaves read up to 471 ps of slew at the end of run 25's sessions. in
# shift scan_en is held at its flip-flops' SE pins instead, which keep their value.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin $slew_margin
set_case_analysis [expr {$::env(MODE) eq "shift"}] [get_ports test_mode]
if {$::env(MODE) ne "shift"} { set_case_analysis 0 [get_ports scan_en] }

if {$::env(MODE) eq "func_a"} {
  repair_timing -setup -repair_tns 100
}
repair_timing -hold -hold_margin $hold_margin
source flow/top_lane_row.tcl
move_off_lane_row
detailed_placement
check_placement -verbose
global_connect
route_all congestion_repair

# figures
report_design_area
report_cells
foreach scene {slow fast} {
  report_clock_latency -clocks core_clk -scenes $scene -include_internal_latency
}
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(LEVEL_DIR)/$::env(RESULT).odb
