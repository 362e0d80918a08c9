# extraction runs in a session of its own, because extract_parasitics rewrites the routed wires of the database that
# it reads
if {[info exists ::env(ECO_EXTRACT)]} {
  set_thread_count $::env(NUM_CORES)
  read_db $::env(ECO_EXTRACT)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(ECO_SPEF)
  exit
}

source flow/lane_corners.tcl
set source $::env(LEVEL_DIR)/6_2_route.odb
set result $::env(LEVEL_DIR)/6_3_eco.odb
set spef $::env(LEVEL_DIR)/6_3_eco.spef
exec env ECO_EXTRACT=$source ECO_SPEF=$spef openroad -no_init -exit -threads $::env(NUM_CORES) [info script] \
  >@ stdout 2>@ stderr

read_db $source
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# extracted wires at both corners
estimate_parasitics -placement
foreach scene {slow fast} {
  read_spef -corner $scene -reduce $spef
}
set ::clock_tree_built 1
read_sdc constraints/rxeq_lane_func_a.sdc

# split scan enable leaf nets
# every stage after placement holds scan_en and test_mode constant, and repair_design passes over a constant net, so
# their buffer trees keep what placement gave them on estimated wires. in run 44 a leaf of 87 loads read 74 ps there
# and 321 ps at FF on the extracted wires, where its SE pins have 14% more capacitance than at SS. a leaf net that
# comes within 10% of the kit's 320 ps limit at either corner has its loads shared out among new buffers, at most 32
# each, in strips along its longer side, each buffer at the centre of its strip.
unset_case_analysis [get_ports {test_mode scan_en}]
report_check_types -max_slew -max_capacitance -violators -digits 1

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins {}
foreach net [$block getNets] {
  dict set pins [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

set tree {}
set queue [list [[$block findBTerm scan_en] getNet] [[$block findBTerm test_mode] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $tree [$net getName]]} continue
  dict set tree [$net getName] $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
}

global_route -start_incremental
set micron [$block getDbUnitsPerMicron]
set split 0
dict for {name net} $tree {
  set loads {}
  set worst 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [$iterm getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    set box [[$iterm getInst] getBBox]
    lappend loads [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {$worst <= 0.9 * 320} continue
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set groups [expr {([llength $loads] + 31) / 32}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  puts [format "eco: %s, %d loads, %.1f ps, split into %d" $name [llength $loads] $worst $groups]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set strip [lrange $loads $first [expr {$first + $size - 1}]]
    set x [expr {double([tcl::mathfunc::max {*}[lmap load $strip { lindex $load 1 }]]
      + [tcl::mathfunc::min {*}[lmap load $strip { lindex $load 1 }]]) / 2 / $micron}]
    set y [expr {double([tcl::mathfunc::max {*}[lmap load $strip { lindex $load 2 }]]
      + [tcl::mathfunc::min {*}[lmap load $strip { lindex $load 2 }]]) / 2 / $micron}]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_$vt -load_pins [lmap load $strip { lindex $load 0 }] \
      -location [list $x $y] -buffer_name scan_enable_buffer -net_name scan_enable_leaf
  }
  incr split
}
set_case_analysis 0 [get_ports {test_mode scan_en}]

if {$split == 0} {
  puts "eco: no scan enable leaf net to split, 6_2_route.odb passes unchanged"
  file copy -force $source $result
  exit
}

# only the new buffers move in legalization
set locked {}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# nets to route again
# those whose pins changed, and the signal nets of the cells within 0.2 um of a new buffer in its row, so that the
# router finds access points on the cells beside it
set changed {}
foreach net [$block getNets] {
  set count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {![$net isSpecial] && (![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] != $count)} {
    dict set changed [$net getName] $net
  }
}
set reach [expr {[$block getDbUnitsPerMicron] / 5}]
foreach inst $added {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMin] > $x1 || [$other_box xMax] < $x0} continue
    if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: $split nets split, [expr {[llength [$block getInsts]] - [dict size $masters]}] buffers added,\
  [dict size $changed] nets to route again"
global_route -end_incremental -congestion_report_file $::env(LEVEL_DIR)/6_3_eco_congestion.rpt

detailed_route -droute_end_iter 64 -output_drc $::env(LEVEL_DIR)/6_3_eco_drc.rpt -verbose 1
set report [open $::env(LEVEL_DIR)/6_3_eco_drc.rpt]
set faults [regexp -all {violation type:} [read $report]]
close $report
if {$faults > 0} {
  error "eco: the detailed route ends with $faults faults"
}

report_design_area
write_db $result
