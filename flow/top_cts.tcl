source flow/top_corners.tcl
read_db $::env(LEVEL_DIR)/4_place.odb
read_sdc constraints/rxeq_top_func_a.sdc
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# The tree builder's H-tree over a die 15 times wider than tall put its branch points in the lane channels and
# under the lanes, 16 buffers deep. core_clk runs instead on one spine along the strip north of the lanes, repeated
# east and west of the test mux, and every leaf taps the spine stage nearest to it: one on each lane's pin and one on
# each group of the top's registers. Below a register leaf, one buffer drives each cluster of nearby registers, and
# delay chains ahead of the early leaves balance everything to the latest, the lanes counted with their own latency.
set_wire_rc -clock -layer M6
set spine_buffer BUFx16f_ASAP7_75t_$vt
set spine_step 100.0
set leaf_width 80.0
set leaf_sinks 150
set cluster_sinks 24
set sram_lead 30.0
source flow/top_clock_procs.tcl

proc pin_x {iterm} {
  ord::dbu_to_microns [[$iterm getBBox] xCenter]
}

proc pin_y {iterm} {
  ord::dbu_to_microns [[$iterm getBBox] yCenter]
}

# register groups: halve a group at the middle of its width until it is narrower than width, then at its median
# across its longer side until it holds at most count sinks
proc split_sinks {sinks width count} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set left [tcl::mathfunc::min {*}$xs]
  set span [expr {[tcl::mathfunc::max {*}$xs] - $left}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > $width} {
    set middle [expr {$left + $span / 2.0}]
    set west [lmap sink $sinks { expr {[lindex $sink 1] < $middle ? $sink : [continue]} }]
    set east [lmap sink $sinks { expr {[lindex $sink 1] >= $middle ? $sink : [continue]} }]
    return [concat [split_sinks $west $width $count] [split_sinks $east $width $count]]
  }
  if {[llength $sinks] <= $count} { return [list $sinks] }
  set sorted [lsort -real -index [expr {$span >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $width $count] \
    [split_sinks [lrange $sorted $half end] $width $count]
}

# the sink nearest a group's centre
proc central_sink {sinks} {
  set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / [llength $sinks]}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 2 }]] / [llength $sinks]}]
  lindex [lsort -real -index 0 [lmap sink $sinks {
    list [expr {abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y)}] [lindex $sink 1] [lindex $sink 2] }]] 0
}

# the spine stage nearest a tap at x
proc spine_feed {x} {
  set best ""
  foreach {stage_x net} $::spine_stages {
    if {$best eq "" || abs($stage_x - $x) < $best_distance} {
      set best $net
      set best_distance [expr {abs($stage_x - $x)}]
    }
  }
  return $best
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

# strip rows for the spine and scan_clk, south to north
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
lassign [lmap part {0.3 0.8} { expr {$strip_bottom + $part * ($strip_top - $strip_bottom)} }] spine_y scan_clk_y

set mux [$block findInst u_core_clock_mux/u_mux]

# SRAM clock pins leave the net before the trees and take a tap of their own after
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  [$inst findITerm clk] disconnect
  lappend srams [$inst findITerm clk]
}

# the registers behind the mux, in groups
set register_net [[$mux findITerm Y] getNet]
set sinks {}
foreach iterm [$register_net getITerms] {
  if {![$iterm isOutputSignal]} { lappend sinks [list $iterm [pin_x $iterm] [pin_y $iterm]] }
}
set groups [split_sinks $sinks $leaf_width $leaf_sinks]

# the lanes take core_clk behind the test mux as the registers do, and the port feeds the mux alone
foreach lane $lanes {
  set pin [$lane findITerm core_clk]
  $pin disconnect
}
$mux swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_$vt]

# the root stands in the middle of the taps' span, which is within 30 um of the core_clk port, so that both arms of
# the spine take the same number of stages. placement leaves the test mux wherever its few nets pull it, which was
# 324 um east of the port in one run and put three more spine stages on the west side.
set xs [concat [lmap lane $lanes { pin_x [$lane findITerm core_clk] }] [lmap sink $sinks { lindex $sink 1 }]]
set mux_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
$mux setLocation [ord::microns_to_dbu $mux_x] [ord::microns_to_dbu $scan_clk_y]
puts [format "test mux at x = %.1f um, the core_clk port at x = %.1f um" $mux_x \
  [ord::dbu_to_microns [[[$block findBTerm core_clk] getBBox] xCenter]]]

# spine from the mux's output, stages about spine_step apart east and west, the last half a step short of the
# outermost tap
set spine_net [add_net core_clk_spine_net]
add_buffer core_clk_spine $spine_buffer $mux_x $spine_y $register_net $spine_net
set spine_stages [list $mux_x $spine_net]
set spine_nets [list $spine_net]
foreach {side reach} [list west [tcl::mathfunc::min {*}$xs] east [tcl::mathfunc::max {*}$xs]] {
  set distance [expr {abs($reach - $mux_x)}]
  set stages [expr {max(1, round($distance / $spine_step - 0.5))}]
  set pitch [expr {($reach - $mux_x) / ($stages + 0.5)}]
  set feed $spine_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$mux_x + $stage * $pitch}]
    set name core_clk_spine_${side}$stage
    set next [add_net ${name}_net]
    add_buffer $name $spine_buffer $x $spine_y $feed $next
    lappend spine_stages $x $next
    lappend spine_nets $next
    set feed $next
  }
  puts [format "spine %s: %d stages %.1f um apart, the last at %.1f um" $side $stages [expr {abs($pitch)}] $x]
}

# a tap on each lane's pin
set lane_taps {}
foreach lane $lanes {
  set pin [$lane findITerm core_clk]
  set x [pin_x $pin]
  set net [add_net core_clk_[$lane getName]_net]
  set tap [add_buffer core_clk_[$lane getName] BUFx4_ASAP7_75t_$vt $x $spine_y [spine_feed $x] $net]
  $pin connect $net
  lappend lane_taps [list $tap $pin]
}

# a tap on each register group, on its sink nearest the group's centre, and one buffer a cluster below it. the tree
# builder put three or four buffer levels under such a tap, 65 to 90 ps, with up to 41 ps between its registers.
set register_taps {}
set index 0
foreach group $groups {
  set x [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
  lassign [central_sink $group] -> tap_x tap_y
  set name core_clk_leaf$index
  set net [add_net ${name}_net]
  set tap [add_buffer $name BUFx12f_ASAP7_75t_$vt $tap_x $tap_y [spine_feed $x] $net]
  set clusters [split_sinks $group inf $cluster_sinks]
  set cluster_index 0
  foreach cluster $clusters {
    lassign [central_sink $cluster] -> cluster_x cluster_y
    set cluster_net [add_net ${name}_cluster${cluster_index}_net]
    add_buffer ${name}_cluster$cluster_index BUFx8_ASAP7_75t_$vt $cluster_x $cluster_y $net $cluster_net
    foreach sink $cluster {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $cluster_net
    }
    incr cluster_index
  }
  lappend register_taps [list $tap [lmap sink $group { sta_pin [lindex $sink 0] }]]
  puts [format "%s: %d sinks in %d clusters, %.1f to %.1f um in x, at (%.1f, %.1f)" $name [llength $group] \
    [llength $clusters] [tcl::mathfunc::min {*}[lmap sink $group { lindex $sink 1 }]] \
    [tcl::mathfunc::max {*}[lmap sink $group { lindex $sink 1 }]] $tap_x $tap_y]
  incr index
}

# the spine nets on double spacing at the default width. the kit's rules take no wire whose width is an even
# multiple of the minimum (M6.W.3 and M7.W.3 on every double-width spine wire of run 28), and double width on M4 and
# M5 gave Rect Only faults where its vias land (run 26).
create_ndr -name core_clk_trunk -spacing *2
foreach net $spine_nets { assign_ndr -ndr core_clk_trunk -net [$net getName] }

# scan_clk to the lanes on a binary tree in x, a leaf on each lane's pin, and straight from the port into the test
# mux. a tap buffer ahead of the mux put the top's registers 40 ps later in shift than in the functional modes, and the
# lanes were balanced to that (run 39).
set repeater_step 100.0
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

set pins [lmap lane $lanes { list [$lane findITerm scan_clk] [pin_x [$lane findITerm scan_clk]] }]
set lane_pitch [expr {([lindex $pins end 1] - [lindex $pins 0 1]) / ([llength $pins] - 1)}]
set scan_clk_net [[$block findBTerm scan_clk] getNet]
set tree_leaves {}
build_tree scan_clk_tree $scan_clk_net [expr {[lindex $pins 0 1] - $lane_pitch / 2}] \
  [expr {[lindex $pins end 1] + $lane_pitch / 2}] $scan_clk_y [llength $lanes] $pins
set scan_taps {}
foreach leaf $tree_leaves {
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $leaf} { lappend scan_taps [list $leaf $iterm] }
  }
}
[$mux findITerm B1] disconnect
[$mux findITerm B1] connect $scan_clk_net

# SRAM clocks, each a tap of its own on the nearest spine stage, through a buffer beside the macro
# the macro wants about 50 ps of hold on every input. its clock is held sram_lead ahead of the registers that launch
# into it, which trades skew against hold buffers on its 138 inputs.
set sram_taps {}
foreach clock_pin $srams {
  set sram_x [pin_x $clock_pin]
  set name [[$clock_pin getInst] getName]
  set net [add_net ${name}_clock_net]
  set tap [add_buffer ${name}_clock BUFx12f_ASAP7_75t_$vt $sram_x [pin_y $clock_pin] [spine_feed $sram_x] $net]
  $clock_pin connect $net
  lappend sram_taps [list $tap [sta_pin $clock_pin]]
}

set chains [dict create]
foreach tap [lmap entry [concat $lane_taps $register_taps $sram_taps $scan_taps] { lindex $entry 0 }] {
  dict set chains [$tap getName] {}
}

# the balance reads the built tree's delays and slews. with ideal clocks every buffer of the tree takes the ideal
# slew, and the spine's far end read 204 ps where it reads 561 ps propagated.
set_propagated_clock [all_clocks]

# balance: every tap to the latest, the lanes with their own latency, and the SRAMs to sram_lead ahead of it
set lane_view [lindex $::env(MACRO_LIB_SS) 0]
set lane_internal [lane_latency $lane_view core_clk]
puts [format "lane core_clk latency inside the lane %.1f ps" $lane_internal]
proc arrivals {} {
  estimate_parasitics -placement
  set found {}
  foreach entry $::lane_taps {
    lassign $entry tap pin
    dict set found $tap [expr {[get_property [sta_pin $pin] arrival_max_rise] + $::lane_internal}]
  }
  foreach entry $::register_taps {
    lassign $entry tap pins
    dict set found $tap [midrange $pins]
  }
  return $found
}

proc sram_arrivals {} {
  set found {}
  foreach entry $::sram_taps {
    lassign $entry tap pin
    dict set found $tap [get_property $pin arrival_max_rise]
  }
  return $found
}

set delay_step 25.0
for {set pass 0} {$pass < 3} {incr pass} {
  set found [arrivals]
  set sram_found [sram_arrivals]
  set target [tcl::mathfunc::max {*}[dict values $found]]
  puts [format "pass %d: target %.1f ps, taps %.1f to %.1f ps, SRAMs %.1f to %.1f ps" $pass $target \
    [tcl::mathfunc::min {*}[dict values $found]] $target [tcl::mathfunc::min {*}[dict values $sram_found]] \
    [tcl::mathfunc::max {*}[dict values $sram_found]]]
  set counts [dict create]
  dict for {tap latency} $found {
    dict set counts $tap [expr {int(($target - $latency) / $delay_step)}]
  }
  dict for {tap latency} $sram_found {
    dict set counts $tap [expr {int(($target - $sram_lead - $latency) / $delay_step)}]
  }
  set added 0
  dict for {tap count} $counts {
    if {$count > 0} {
      delay_tap $tap $count
      incr added $count
    }
  }
  if {!$added} break

  # the next pass uses what a chain buffer gave in this one
  set after [arrivals]
  set gained 0.0
  set buffers 0
  dict for {tap latency} $after {
    set count [dict get $counts $tap]
    if {$count > 0} {
      set gained [expr {$gained + $latency - [dict get $found $tap]}]
      incr buffers $count
    }
  }
  if {$buffers} { set delay_step [expr {max(5.0, $gained / $buffers)}] }
  puts [format "pass %d: %d delay buffers, %.1f ps each" $pass $added $delay_step]
}
dict for {tap latency} [dict merge [arrivals] [sram_arrivals]] {
  puts [format "tap %-36s %4d delay buffers, %.1f ps" [$tap getName] [llength [dict get $chains [$tap getName]]] \
    $latency]
}

# scan_clk, as shift will see it: the registers behind the test mux take scan_clk's arrival at B1 plus what the tree
# adds to core_clk from A1, and the lanes their pin arrival plus their core side's latency from scan_clk. the links
# meet only the lanes' core side, whose flip-flops take scan_clk through the lane's own test mux onto its core_clk
# tree. the mux has no chain, so only the lanes' taps are delayed, and a lane later than the registers is reported.
set lane_scan_internal [lane_scan_latency $lane_view]
puts [format "lane core side latency from scan_clk inside the lane %.1f ps" $lane_scan_internal]
proc pin_arrival {iterm} {
  get_property [sta_pin $iterm] arrival_max_rise
}

proc scan_reference {} {
  set registers [expr {([tcl::mathop::+ {*}[lmap entry $::register_taps { midrange [lindex $entry 1] }]]) /
    [llength $::register_taps]}]
  expr {$registers - [pin_arrival [$::mux findITerm A1]] + [pin_arrival [$::mux findITerm B1]]}
}

proc scan_arrivals {} {
  set found {}
  foreach entry $::scan_taps {
    dict set found [lindex $entry 0] [expr {[pin_arrival [lindex $entry 1]] + $::lane_scan_internal}]
  }
  return $found
}

for {set pass 0} {$pass < 2} {incr pass} {
  estimate_parasitics -placement
  set target [scan_reference]
  set added 0
  dict for {tap latency} [scan_arrivals] {
    set count [expr {int(($target - $latency) / $delay_step)}]
    if {$count > 0} {
      delay_tap $tap $count
      incr added $count
    }
  }
  puts [format "scan pass %d: registers at %.1f ps, %d delay buffers" $pass $target $added]
  if {!$added} break
}
estimate_parasitics -placement
set target [scan_reference]
puts [format "top registers from scan_clk %.1f ps" $target]
dict for {tap latency} [scan_arrivals] {
  puts [format "tap %-36s %4d delay buffers, %.1f ps%s" [$tap getName] [llength [dict get $chains [$tap getName]]] \
    $latency [expr {$latency > $target + $delay_step ? ", later than the registers" : ""}]]
}

# legal rows for the new buffers
source flow/top_lane_row.tcl
move_off_lane_row
detailed_placement
global_connect

# hold repair against the built tree
# setup waits for the global routes. the placement estimate puts the long eye-map and encoder nets on an average
# wire of 32 ohm/um, where repair_timing chased 460 ps that the routed nets, on M4 to M6, do not have.
read_constraints func_a
estimate_parasitics -placement
repair_timing -hold -hold_margin 5
move_off_lane_row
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
