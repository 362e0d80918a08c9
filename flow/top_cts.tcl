source flow/top_corners.tcl
read_db $::env(LEVEL_DIR)/4_place.odb
read_sdc constraints/rxeq_top_func_a.sdc
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# The tree builder's H-tree over a die 15 times wider than tall put its branch points in the lane channels and
# under the lanes, 16 buffers deep. The trees here run along the strip north of the lanes instead, as binary trees
# in x: one with a leaf on each lane's pin, one with a leaf on each stretch of the top's registers. The builder
# makes only the local trees below the register leaves, and delay chains ahead of the leaves balance everything to
# the lanes' own core_clk latency.
set_wire_rc -clock -layer M6
set repeater_step 100.0
set register_leaf_width 100.0

proc add_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc add_buffer {name cell x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  if {$input ne ""} { [$inst findITerm A] connect $input }
  [$inst findITerm Y] connect $output
  return $inst
}

proc pin_x {iterm} {
  ord::dbu_to_microns [[$iterm getBBox] xCenter]
}

# a node drives repeaters toward the middle of each half and a node there, down to the leaves, which drive the sinks
proc build_tree {name input left right y leaves sinks} {
  set centre [expr {($left + $right) / 2.0}]
  set net [add_net ${name}_net]
  set node [add_buffer $name BUFx12_ASAP7_75t_$::vt $centre $y $input $net]
  if {$leaves == 1} {
    foreach sink $sinks {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $net
    }
    lappend ::tree_leaves $node
    return
  }
  foreach {half low high} [list west $left $centre east $centre $right] {
    set part [lmap sink $sinks { expr {[lindex $sink 1] >= $low && [lindex $sink 1] < $high ? $sink : [continue]} }]
    if {![llength $part]} continue
    set child [expr {($low + $high) / 2.0}]
    set feed $net
    set steps [expr {int(ceil(abs($child - $centre) / $::repeater_step)) - 1}]
    for {set step 1} {$step <= $steps} {incr step} {
      set repeater ${name}_${half}_repeater$step
      set next [add_net ${repeater}_net]
      add_buffer $repeater BUFx12_ASAP7_75t_$::vt [expr {$centre + ($child - $centre) * $step / ($steps + 1)}] $y \
        $feed $next
      set feed $next
    }
    build_tree ${name}_$half $feed $low $high $y [expr {$leaves / 2}] $part
  }
}

# count buffers ahead of the tap's input
proc delay_tap {tap count} {
  set input [$tap findITerm A]
  set net [$input getNet]
  lassign [$tap getLocation] x y
  set first [llength [dict get $::chains [$tap getName]]]
  for {set i 0} {$i < $count} {incr i} {
    set name [$tap getName]_delay[expr {$first + $i}]
    set next [add_net ${name}_net]
    add_buffer $name BUFx4_ASAP7_75t_$::vt [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $net $next
    dict lappend ::chains [$tap getName] $name
    set net $next
  }
  $input disconnect
  $input connect $net
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  expr {$total / [llength $pins]}
}

# a clock's latency inside the lane: the middle of the view's early and late clock tree paths at its pin
proc lane_latency {view pin} {
  set file [open $view]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"} $side]
    regexp -start $start $pattern $text -> $side
  }
  expr {($min + $max) / 2.0}
}

# strip rows for the trees of core_clk, the registers and scan_clk, south to north
set lanes {}
set lane_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rxeq_lane"} {
    lappend lanes $inst
    set lane_top [expr {max($lane_top, [[$inst getBBox] yMax])}]
  }
}
set lanes [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $lanes]
set strip_bottom [ord::dbu_to_microns $lane_top]
set strip_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
lassign [lmap part {0.3 0.55 0.8} { expr {$strip_bottom + $part * ($strip_top - $strip_bottom)} }] \
  core_clk_y register_y scan_clk_y
set mux [$block findInst u_core_clock_mux/u_mux]
set mux_x [ord::dbu_to_microns [lindex [$mux getLocation] 0]]

# SRAM clock pins leave the net before the trees and join a register leaf after
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  [$inst findITerm clk] disconnect
  lappend srams [$inst findITerm clk]
}

# core_clk to the lanes, a leaf on each lane's pin
proc lane_pins {lanes name} {
  lmap lane $lanes { list [$lane findITerm $name] [pin_x [$lane findITerm $name]] }
}

set pins [lane_pins $lanes core_clk]
set lane_pitch [expr {([lindex $pins end 1] - [lindex $pins 0 1]) / ([llength $pins] - 1)}]
set lanes_left [expr {[lindex $pins 0 1] - $lane_pitch / 2}]
set lanes_right [expr {[lindex $pins end 1] + $lane_pitch / 2}]
set core_clk_net [[$block findBTerm core_clk] getNet]
set tree_leaves {}
build_tree core_clk_tree $core_clk_net $lanes_left $lanes_right $core_clk_y [llength $lanes] $pins
set lane_taps {}
foreach leaf $tree_leaves {
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $leaf} { lappend lane_taps [list $leaf $iterm] }
  }
}

# core_clk into the test mux, through the chain that holds the registers back to the lanes
set mux_net [add_net core_clk_mux_net]
[$mux findITerm A1] disconnect
[$mux findITerm A1] connect $mux_net
set mux_tap [add_buffer core_clk_mux_tap BUFx4_ASAP7_75t_$vt $mux_x $core_clk_y $core_clk_net $mux_net]

# registers behind the mux, a leaf on each stretch of register_leaf_width or less
set register_net [[$mux findITerm Y] getNet]
set sinks {}
foreach iterm [$register_net getITerms] {
  if {![$iterm isOutputSignal]} { lappend sinks [list $iterm [pin_x $iterm]] }
}
set core [$block getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set right [ord::dbu_to_microns [$core xMax]]
set leaves [expr {2 ** int(ceil(log(($right - $left) / $register_leaf_width) / log(2)))}]
set tree_leaves {}
build_tree clk_tree $register_net $left $right $register_y $leaves $sinks
set register_taps {}
foreach leaf $tree_leaves {
  set pins {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $leaf} { lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
  }
  lappend register_taps [list $leaf $pins]
}

# scan_clk to the lanes on a tree of the same shape, and into the test mux through a tap of its own
set scan_clk_net [[$block findBTerm scan_clk] getNet]
set tree_leaves {}
build_tree scan_clk_tree $scan_clk_net $lanes_left $lanes_right $scan_clk_y [llength $lanes] \
  [lane_pins $lanes scan_clk]
set scan_taps {}
foreach leaf $tree_leaves {
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $leaf} { lappend scan_taps [list $leaf $iterm] }
  }
}
set scan_mux_net [add_net scan_clk_mux_net]
[$mux findITerm B1] disconnect
[$mux findITerm B1] connect $scan_mux_net
set scan_mux_tap [add_buffer scan_clk_mux_tap BUFx4_ASAP7_75t_$vt $mux_x $scan_clk_y $scan_clk_net $scan_mux_net]

set chains [dict create]
foreach tap [concat [list $mux_tap $scan_mux_tap] [lmap entry [concat $lane_taps $register_taps $scan_taps] {
  lindex $entry 0 }]] {
  dict set chains [$tap getName] {}
}

# local trees
clock_tree_synthesis -clk_nets [lmap entry $register_taps { [[[lindex $entry 0] findITerm Y] getNet] getName }] \
  -buf_list "BUFx4_ASAP7_75t_$vt BUFx8_ASAP7_75t_$vt BUFx12_ASAP7_75t_$vt" -root_buf BUFx12_ASAP7_75t_$vt \
  -sink_clustering_enable

# SRAM clocks from the nearest register leaf, each through a buffer of its own beside the macro
# the macro wants about 50 ps of hold on every input. clocked from the root of the local tree, it sees its inputs
# change three or four buffers after its own edge, which spares hold buffers on most of its 138 inputs.
foreach clock_pin $srams {
  set box [$clock_pin getBBox]
  set sram_x [ord::dbu_to_microns [$box xCenter]]
  set best ""
  set best_distance inf
  foreach entry $register_taps {
    set leaf [lindex $entry 0]
    set distance [expr {abs([pin_x [$leaf findITerm Y]] - $sram_x)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set name [[$clock_pin getInst] getName]
  set net [add_net ${name}_clock_net]
  add_buffer ${name}_clock BUFx4_ASAP7_75t_$vt $sram_x [ord::dbu_to_microns [$box yCenter]] \
    [[$best findITerm Y] getNet] $net
  $clock_pin connect $net
  puts [format "%s/clk from %s, %.1f um away in x" $name [$best getName] $best_distance]
}

# balance: every register tap to the latest tap, then lanes and registers to the latest of both
set lane_view [lindex $::env(MACRO_LIB_SS) 0]
set lane_internal [lane_latency $lane_view core_clk]
puts [format "lane core_clk latency inside the lane %.1f ps" $lane_internal]
proc arrivals {} {
  estimate_parasitics -placement
  set found {}
  foreach entry $::lane_taps {
    lassign $entry tap pin
    set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
    dict set found $tap [expr {[get_property [sta::find_pin $name] arrival_max_rise] + $::lane_internal}]
  }
  foreach entry $::register_taps {
    lassign $entry tap pins
    dict set found $tap [mean_arrival $pins]
  }
  return $found
}

set delay_step 25.0
for {set pass 0} {$pass < 3} {incr pass} {
  set found [arrivals]
  set target [tcl::mathfunc::max {*}[dict values $found]]
  set register_latest [tcl::mathfunc::max {*}[lmap entry $register_taps { dict get $found [lindex $entry 0] }]]
  puts [format "pass %d: target %.1f ps, registers %.1f to %.1f ps" $pass $target \
    [tcl::mathfunc::min {*}[lmap entry $register_taps { dict get $found [lindex $entry 0] }]] $register_latest]
  set counts [dict create $mux_tap [expr {int(($target - $register_latest) / $delay_step)}]]
  foreach entry $register_taps {
    set tap [lindex $entry 0]
    dict set counts $tap [expr {int(($register_latest - [dict get $found $tap]) / $delay_step)}]
  }
  foreach entry $lane_taps {
    set tap [lindex $entry 0]
    dict set counts $tap [expr {int(($target - [dict get $found $tap]) / $delay_step)}]
  }
  set added 0
  dict for {tap count} $counts {
    if {$count > 0} {
      delay_tap $tap $count
      incr added $count
    }
  }
  if {!$added} break

  # the next pass uses what a chain buffer gave in this one. a register tap gains its own chain and the mux's.
  set after [arrivals]
  set gained 0.0
  set buffers 0
  dict for {tap latency} $after {
    set count [expr {max(0, [dict get $counts $tap])}]
    if {[lsearch -index 0 $register_taps $tap] >= 0} { incr count [expr {max(0, [dict get $counts $mux_tap])}] }
    if {$count > 0} {
      set gained [expr {$gained + $latency - [dict get $found $tap]}]
      incr buffers $count
    }
  }
  if {$buffers} { set delay_step [expr {max(5.0, $gained / $buffers)}] }
  puts [format "pass %d: %d delay buffers, %.1f ps each" $pass $added $delay_step]
}
dict for {tap latency} [arrivals] {
  puts [format "tap %-28s %4d delay buffers, %.1f ps" [$tap getName] [llength [dict get $chains [$tap getName]]] \
    $latency]
}

# scan_clk, as shift will see it: the registers behind the test mux take scan_clk's arrival at B1 plus what the tree
# adds to core_clk from A1, and the lanes their pin arrival plus their core side's latency. the links meet only the
# lanes' core side, whose flip-flops take scan_clk through the lane's own test mux onto its core_clk tree, and the
# joined view gives scan_clk no clock tree path of its own.
set lane_scan_internal $lane_internal
proc pin_arrival {iterm} {
  get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

proc scan_arrivals {} {
  estimate_parasitics -placement
  set registers [expr {([tcl::mathop::+ {*}[lmap entry $::register_taps { mean_arrival [lindex $entry 1] }]]) /
    [llength $::register_taps]}]
  set found [dict create $::scan_mux_tap [expr {$registers - [pin_arrival [$::mux findITerm A1]] +
    [pin_arrival [$::mux findITerm B1]]}]]
  foreach entry $::scan_taps {
    dict set found [lindex $entry 0] [expr {[pin_arrival [lindex $entry 1]] + $::lane_scan_internal}]
  }
  return $found
}

for {set pass 0} {$pass < 2} {incr pass} {
  set found [scan_arrivals]
  set target [tcl::mathfunc::max {*}[dict values $found]]
  set added 0
  dict for {tap latency} $found {
    set count [expr {int(($target - $latency) / $delay_step)}]
    if {$count > 0} {
      delay_tap $tap $count
      incr added $count
    }
  }
  puts [format "scan pass %d: target %.1f ps, %d delay buffers" $pass $target $added]
  if {!$added} break
}
dict for {tap latency} [scan_arrivals] {
  puts [format "tap %-28s %4d delay buffers, %.1f ps" [$tap getName] [llength [dict get $chains [$tap getName]]] \
    $latency]
}

# legal rows for the new buffers
detailed_placement
global_connect

# hold repair against the built tree
# setup waits for the global routes. the placement estimate puts the long eye-map and encoder nets on an average
# wire of 32 ohm/um, where repair_timing chased 460 ps that the routed nets, on M4 to M6, do not have.
read_constraints func_a
estimate_parasitics -placement
repair_timing -hold -hold_margin 5
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# figures
estimate_parasitics -placement
report_design_area
report_cells
report_clock_latency -clocks core_clk -include_internal_latency
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(LEVEL_DIR)/5_1_cts.odb
