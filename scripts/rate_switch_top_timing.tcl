proc fail {message} {
  puts "FAIL rate-switch-top $::env(CORNER): $message"
  exit 1
}

foreach name {CORNER OUT TOP_SPEF LANE_SPEF} {
  if {![info exists ::env($name)]} { puts "FAIL rate-switch-top: $name not set"; exit 1 }
}
if {$::env(TOP_SPEF) eq "none" || $::env(LANE_SPEF) eq "none"} { fail "the check needs both levels' parasitics" }
set ::env(MODE) func_a
source scripts/flat_top_load.tcl
set parasitics "extracted, $::env(TOP_SPEF) and $::env(LANE_SPEF) in each lane"
source scripts/rate_switch_figures.tcl

# the benches drive the rx clocks at the lane's pins with their edges at the AFE, so the top must wire each lane's rx
# clock pins straight from its ports
foreach lane $lane_instances {
  set index [string range $lane end end]
  foreach net {rx_clk_a rx_clk_b} {
    set top_net [get_nets -of_objects [get_pins $lane/$net]]
    set ports [lmap port [get_ports -quiet -of_objects $top_net] { get_full_name $port }]
    set drivers [get_pins -quiet -of_objects $top_net -filter "direction == output"]
    if {$ports ne "lane${index}_$net" || [llength $drivers]} {
      fail "$lane/$net is driven by [concat $ports [lmap pin $drivers { get_full_name $pin }]], not lane${index}_$net alone"
    }
  }
}

# switch cells, select delay and rx clock wires of each lane
foreach lane $lane_instances {
  set index [string range $lane end end]
  set label "$lane "
  file mkdir $::env(OUT)/$lane
  current_instance $lane
  set members [switch_members "$lane of the flat top"]
  set result($lane) [open $::env(OUT)/$lane/timing.txt w]
  switch_wires $members lane${index}_ $result($lane)
  current_instance

  # each pin of the lane with the cell pins on its net inside, by which the SDF filter names the wires that cross
  # the lane's boundary
  set map [open $::env(OUT)/$lane/ports.txt w]
  set counts {input 0 output 0}
  foreach pin [get_pins $lane/*] {
    set direction [get_property $pin direction]
    set port [get_property $pin lib_pin_name]
    set term [$pin term]
    if {$term eq "NULL" || [$term net] eq "NULL"} {
      if {$direction eq "input"} { fail "$lane/$port is not connected" }
      continue
    }
    set inside [$term net]
    foreach leaf [get_pins -of_objects $inside -filter "direction == $direction"] {
      puts $map "$direction $port [get_full_name $leaf]"
      dict incr counts $direction
    }
  }
  close $map
  puts "$lane ports: [dict get $counts input] cell pins fed by the lane's inputs,\
    [dict get $counts output] driving its outputs"
}

# rx_clk_out and core_clk for the lane bench. its core_clk at the lane's pin stands for the output of the top's
# buffer that drives the pin, where the SDF's wires into the lane start.
foreach side {-early -late} {
  foreach delay {-cell_delay -net_delay} { set_timing_derate $side $delay 1.0 }
}
foreach lane $lane_instances {
  set core_driver [get_pins -of_objects [get_nets -of_objects [get_pins $lane/core_clk]] -filter "direction == output"]
  if {[llength $core_driver] != 1} { fail "$lane/core_clk has no single driver in the top" }
  current_instance $lane
  set out_a($lane) [clock_out_arrival]
  set link_delay($lane) [expr {[core_arrival $lane] - [arrival $core_driver rise]}]
  current_instance
}

# mode B in every lane at once, so that the flat graph is timed again once
foreach lane $lane_instances {
  current_instance $lane
  switch_mode b
  current_instance
}
foreach lane $lane_instances {
  current_instance $lane
  set out_b [clock_out_arrival]
  current_instance
  puts $result($lane) [format "clock_out_delay_a_ps %.1f" $out_a($lane)]
  puts $result($lane) [format "clock_out_delay_b_ps %.1f" $out_b]
  puts $result($lane) [format "link_delay_ps %.1f" $link_delay($lane)]
  close $result($lane)
  puts [format "%s rx_clk_out %.1f ps after rx_clk_a and %.1f ps after rx_clk_b, core_clk registers %.1f ps after\
    the lane's core_clk pin driver on average" $lane $out_a($lane) $out_b $link_delay($lane)]
}

foreach lane $lane_instances {
  current_instance $lane
  switch_mode every
  current_instance
}
write_sdf -no_timestamp -digits 3 $::env(OUT)/top.sdf
puts "sdf: $::env(OUT)/top.sdf"
