proc fail {message} {
  puts "FAIL flat-timing $::env(MODE) $::env(CORNER): $message"
  exit 1
}

foreach name {MODE CORNER} {
  if {![info exists ::env($name)]} { puts "FAIL flat-timing: $name not set"; exit 1 }
}
source scripts/flat_top_load.tcl

# slack of the whole die
set setup [worst_slack -max]
set hold [worst_slack -min]
if {$setup eq "" || $hold eq ""} { fail "no constrained paths" }
puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $mode $corner $setup \
  [total_negative_slack -max] $hold]
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# decision outputs against the mean clock arrival at the registers behind them, and against rx_clk_out at the port.
# the transmit side captures them with rx_clk_out, so the budget is the period less the top's output delay and the
# setup uncertainty, and at least the hold uncertainty the other way.
set failures [expr {$setup < 0 || $hold < 0}]
if {$mode ne "shift"} {
  set period [dict get {func_a 1000.0 func_b 2000.0} $mode]
  set output_delay [dict get {func_a 550.0 func_b 1100.0} $mode]
  set uncertainty [dict get {func_a 30.0 func_b 60.0} $mode]
  set latest_allowed [expr {$period - $output_delay - $uncertainty}]
  set kind [expr {$corner eq "FF" ? "min" : "max"}]
  foreach lane_instance $lane_instances {
    set index [string range $lane_instance end end]
    set ports [get_ports [list lane${index}_dec_data* lane${index}_dec_valid]]
    set ends [find_timing_paths -path_delay $kind -to $ports -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $ends] != [llength $ports]} { fail "lane $index: [llength $ends] of [llength $ports] decision ports timed" }
    set clock_pins {}
    set latest -1e9
    set earliest 1e9
    foreach end $ends {
      set arrival [expr {[$end data_arrival_time] * 1e12}]
      if {$arrival > $latest} { set latest $arrival }
      if {$arrival < $earliest} { set earliest $arrival }
      lappend clock_pins [get_full_name [[[$end path] start_path] pin]]
    }
    set clock_pins [lsort -unique $clock_pins]
    set sum 0.0
    foreach pin $clock_pins { set sum [expr {$sum + [get_property [get_pins $pin] arrival_${kind}_rise]}] }
    set mean [expr {$sum / [llength $clock_pins]}]
    set forwarded [get_property [sta::get_port_pin_error pin [get_ports lane${index}_rx_clk_out]] arrival_${kind}_rise]
    set verdict [expr {$latest - $forwarded <= $latest_allowed && $earliest - $forwarded >= 10.0 ? "ok" : "FAIL"}]
    if {$verdict ne "ok"} { incr failures }
    puts [format "%-4s lane %s: decisions %.1f to %.1f ps, %d registers at %.1f ps mean, rx_clk_out %.1f ps;\
      latest %.1f ps after rx_clk_out (at most %.1f), earliest %.1f ps after it (at least 10)" $verdict $index \
      $earliest $latest [llength $clock_pins] $mean $forwarded [expr {$latest - $forwarded}] $latest_allowed \
      [expr {$earliest - $forwarded}]]
    puts [format "     lane %s: latest %.1f ps after the mean register clock, rx_clk_out %.1f ps after it" $index \
      [expr {$latest - $mean}] [expr {$forwarded - $mean}]]
  }
}

if {$failures} {
  puts [format "FAIL flat-timing %s %s: setup %.1f ps, hold %.1f ps, %d failures" $mode $corner $setup $hold $failures]
  exit 1
}
puts [format "PASS flat-timing %s %s: setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
