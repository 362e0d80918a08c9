source flow/platform.tcl
read_db $::env(LEVEL_DIR)/4_place.odb
read_sdc constraints/$::env(DESIGN)_func_a.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

report_design_area
puts "cells [llength [get_cells *]]"
report_wns
report_tns
report_worst_slack -min
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set ends [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0]
  if {![llength [find_timing_paths -path_delay max -path_group $clock]]} continue
  set total 0.0
  foreach end $ends { set total [expr {$total + [$end slack]}] }
  set worst [expr {[llength $ends] ? [[lindex $ends 0] slack] : 0.0}]
  puts [format "clock %s: wns %.1f ps, tns %.1f ps, %d failing endpoints" $clock \
    [expr {$worst * 1e12}] [expr {$total * 1e12}] [llength $ends]]
}

# endpoints within 100 ps of failing, by RTL unit of start and end: instance paths with indices dropped
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 100]
array set unit_count {}
array set unit_worst {}
foreach end $ends {
  set name [get_full_name [$end pin]]
  set unit [regsub -all {\[[0-9]+\]|\.[0-9]+} [file dirname $name] ""]
  set start [get_full_name [[[$end path] start_path] pin]]
  set from [regsub -all {\[[0-9]+\]|\.[0-9]+} [file dirname $start] ""]
  set key "$from -> $unit"
  incr unit_count($key)
  if {![info exists unit_worst($key)] || [$end slack] < $unit_worst($key)} { set unit_worst($key) [$end slack] }
}
foreach key [lsort -command {apply {{a b} { expr {$::unit_worst($a) < $::unit_worst($b) ? -1 : 1} }}} [array names unit_count]] {
  puts [format "%8.1f ps %6d  %s" [expr {$unit_worst($key) * 1e12}] $unit_count($key) $key]
}

report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
