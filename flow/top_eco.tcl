# extraction runs in a session of its own. extract_parasitics rewrites the routed wires of the database that it reads
# and drops their patch shapes, and a detailed route after it in the same session found hundreds of thousands of
# violations.
if {[info exists ::env(ECO_EXTRACT)]} {
  set_thread_count $::env(NUM_CORES)
  read_db $::env(ECO_EXTRACT)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(ECO_SPEF)
  exit
}

source flow/top_corners.tcl
set source $::env(LEVEL_DIR)/$::env(SOURCE).odb
set result $::env(LEVEL_DIR)/$::env(RESULT).odb
set spef $::env(LEVEL_DIR)/$::env(RESULT).spef
exec env ECO_EXTRACT=$source ECO_SPEF=$spef openroad -no_init -exit -threads $::env(NUM_CORES) [info script] \
  >@ stdout 2>@ stderr

read_db $source
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# extracted wires, reduced on reading, so that the repairs keep them for every net that they do not change
# the nets that an earlier session left for the last one to route read no wire here, until repair_design estimates
# them from placement, so a later session's first figures are pessimistic for hold
estimate_parasitics -placement
foreach scene {slow fast} {
  read_spef -corner $scene -reduce $spef
}

# constraints after the extracted wires, so that the tester's budgets count from the mean scan_clk arrival that
# sign-off takes on the same wires. read before them in run 41, the reference register stood 35 ps later at FF, and
# the lanes' rx_rst_n pins missed hold by up to 10 ps at sign-off.
read_constraints $::env(MODE)
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# hold below 20 ps. the route below rips up tiles around every changed net, and in run 28 a scan hop in engine 6
# that this stage read at +12.8 ps came out at -3.0 ps on the final extraction.
set hold_margin 20
set hold_slack 1e9
set setup_slack 1e9
foreach scene {slow fast} {
  set hold_slack [expr {min($hold_slack, 1e12 * [sta::worst_slack_scene [sta::find_scene $scene] min])}]
  set setup_slack [expr {min($setup_slack, 1e12 * [sta::worst_slack_scene [sta::find_scene $scene] max])}]
}
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set last [info exists ::env(ECO_LAST)]
set route_faults 0
if {$last} {
  set report [open $::env(LEVEL_DIR)/6_2_route_drc.rpt]
  set route_faults [regexp -all {violation type:} [read $report]]
  close $report
}
set clean [expr {$hold_slack >= $hold_margin && $setup_slack >= 0 && $misses == 0}]
source flow/top_eco_scan_balance.tcl
set scan_plan {}
if {$::env(MODE) eq "shift" && ![info exists ::env(ECO_HOLD_ROUND)]} {
  set scan_plan [scan_balance_plan]
  if {[dict size $scan_plan]} { set clean 0 }
}
if {$last && (![design_is_routed] || $route_faults > 0)} {
  set clean 0
}
if {$clean} {
  puts "eco $::env(MODE): nothing to repair, $::env(SOURCE).odb passes unchanged"
  file copy -force $source $result
  file delete $spef
  exit
}

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins {}
foreach net [$block getNets] {
  dict set pins [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# repairs, with case analysis on the test ports lifted for slew as in the earlier stages
global_route -start_incremental -resistance_aware
set scan_nets [scan_balance_apply $scan_plan]

# repair_design refuses the parasitics read above once the tree's nets are edited (EST-0104), so they are read again
if {[llength $scan_nets]} {
  estimate_parasitics -placement
  foreach scene {slow fast} {
    read_spef -corner $scene -reduce $spef
  }
}
file delete $spef
repair_design -slew_margin 10
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 10
set_case_analysis [expr {$::env(MODE) eq "shift"}] [get_ports test_mode]
if {$::env(MODE) ne "shift"} { set_case_analysis 0 [get_ports scan_en] }
# sizing alone: a removed buffer or a cloned gate asks the incremental global route for a net whose pins it has no
# segment to (GRT-0703 in run 30's first ECO stage)
if {$::env(MODE) eq "func_a"} {
  repair_timing -setup -skip_buffering -skip_buffer_removal -skip_gate_cloning -repair_tns 100
}
repair_timing -hold -hold_margin $hold_margin

# only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
source flow/top_lane_row.tcl
move_off_lane_row
set locations {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# nets on a new, resized or moved cell, and nets whose pins changed, lose their wires
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]
      || [dict get $locations $name] ne [$inst getLocation]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
    }
  }
}
foreach net [$block getNets] {
  set count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {![$net isSpecial] && (![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] != $count)} {
    dict set changed [$net getName] $net
  }
}

# signal nets of the cells beside a new, resized or moved cell in its row lose their wires too. in run 34 three scan
# pins beside new hold buffers were left without an access point (DRT-1231) while their nets kept their wires.
set micron [$block getDbUnitsPerMicron]
set bin [expr {5 * $micron}]
set reach_x [expr {$micron / 5}]
set reach_y -1
set bins {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend bins [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] $inst
}
set neighbour_nets 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [dict get $locations $name] eq [$inst getLocation]} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach_x}]
  set x1 [expr {[$box xMax] + $reach_x}]
  set y0 [expr {[$box yMin] - $reach_y}]
  set y1 [expr {[$box yMax] + $reach_y}]
  for {set column [expr {$x0 / $bin - 1}]} {$column <= $x1 / $bin} {incr column} {
    for {set row [expr {$y0 / $bin - 1}]} {$row <= $y1 / $bin} {incr row} {
      if {![dict exists $bins $column,$row]} continue
      foreach other [dict get $bins $column,$row] {
        set other_box [$other getBBox]
        if {[$other_box xMin] > $x1 || [$other_box xMax] < $x0 || [$other_box yMin] > $y1 || [$other_box yMax] < $y0} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
          if {![dict exists $changed [$net getName]]} {
            dict set changed [$net getName] $net
            incr neighbour_nets
          }
        }
      }
    }
  }
}
puts "eco $::env(MODE): $neighbour_nets signal nets of neighbouring cells to route again"
foreach net $scan_nets {
  dict set changed [$net getName] $net
}

dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
# nets whose non-default rule left faults in the route stage's report lose the rule and their wires. the double-width
# rule of the core_clk spine gave Rect Only faults on M4 and M5 where its vias land (run 26).
if {$last} {
  set report [open $::env(LEVEL_DIR)/6_2_route_drc.rpt]
  foreach name [lsort -unique [regexp -all -inline {net:\S+} [read $report]]] {
    set net [$block findNet [string range $name 4 end]]
    if {$net eq "NULL" || [$net getNonDefaultRule] eq "NULL"} continue
    $net setNonDefaultRule NULL
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    dict set changed [$net getName] $net
    puts "eco: [$net getName] loses its non-default rule"
  }
  close $report
}
puts "eco $::env(MODE): [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added,\
  [dict size $changed] nets to route again"
global_route -end_incremental -resistance_aware \
  -congestion_report_file $::env(LEVEL_DIR)/$::env(RESULT)_congestion.rpt

# the route stage (flow/top_eco_route.tcl) routes what every session changed, from the guides written here
report_design_area
report_cells
write_db $result
