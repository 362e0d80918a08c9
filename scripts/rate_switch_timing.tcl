source flow/platform.tcl

proc fail {message} {
  puts "FAIL rate-switch $::corner: $message"
  exit 1
}

foreach name {DB OUT} {
  if {![info exists ::env($name)]} { fail "$name not set" }
}
if {![file exists $::env(DB)]} { fail "$::env(DB) missing" }
read_db $::env(DB)
read_sdc constraints/rxeq_lane_func_a.sdc

# parasitics: extracted where the lane is routed, else estimated from placement
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)]} { fail "$::env(SPEF) missing" }
  read_spef $::env(SPEF)
  set parasitics "extracted, $::env(SPEF)"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires as M5"
}
set_propagated_clock [all_clocks]

set label ""
source scripts/rate_switch_figures.tcl
set members [switch_members $::env(DB)]
set result [open $::env(OUT)/timing.txt w]
switch_wires $members "" $result

# the lane bench's layout timing: rx_clk_out after each rx clock at its pin, and the mean core_clk arrival at the
# lane's core_clk registers. the SDF carries no derates, so neither do these.
foreach side {-early -late} {
  foreach delay {-cell_delay -net_delay} { set_timing_derate $side $delay 1.0 }
}
set out_a [clock_out_arrival]
set link_delay [core_arrival ""]
switch_mode b
set out_b [clock_out_arrival]
puts $result [format "clock_out_delay_a_ps %.1f" $out_a]
puts $result [format "clock_out_delay_b_ps %.1f" $out_b]
puts $result [format "link_delay_ps %.1f" $link_delay]
puts [format "rx_clk_out %.1f ps after rx_clk_a and %.1f ps after rx_clk_b, core_clk registers %.1f ps on average" \
  $out_a $out_b $link_delay]
close $result

switch_mode every
write_sdf -no_timestamp -digits 3 $::env(OUT)/lane.sdf
