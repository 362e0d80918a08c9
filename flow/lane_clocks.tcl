source flow/platform.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set mode $::env(MODE)

# constraints ahead of the parasitics, so that estimated clock nets take the clock wire model
set ::clock_tree_built 1
read_sdc constraints/rxeq_lane_$mode.sdc
source $platform_dir/setRC.tcl
if {$::env(PARASITICS) eq "placement"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {$::env(PARASITICS) eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  read_spef $::env(PARASITICS)
}

# the cell at the head of a register's tree: the rx switch, the core clock mux, or a port for the switch's own
# synchronizers
proc tree_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV|ICG|CKINV)} [[$cell getMaster] getName]]} { return [$cell getName] }
    set input [$cell findITerm A]
    if {$input eq "NULL"} { set input [$cell findITerm CLK] }
    set net [$input getNet]
  }
  return port
}

# a register without a clock arrival is counted apart
proc spread {name pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "-inf" && $arrival > -1e9} { lappend arrivals $arrival }
  }
  set sum [tcl::mathop::+ {*}$arrivals]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts [format "%s %s %s: %d registers (%d unclocked), insertion %.1f ps (mean %.1f, least %.1f), skew %.1f ps" \
    $::mode $::corner $name [llength $arrivals] [expr {[llength $pins] - [llength $arrivals]}] $high \
    [expr {$sum / [llength $arrivals]}] $low [expr {$high - $low}]]
  expr {$sum / [llength $arrivals]}
}

# rx and core trees, late arrivals with derates
set trees {}
foreach pin [all_registers -clock_pins] {
  dict lappend trees [tree_root [[sta::sta_to_db_pin $pin] getInst]] $pin
}
spread rx [dict get $trees u_clock_switch/u_output]
spread core_clk [dict get $trees u_core_clock_mux/u_mux]

# rx_clk_out against the decision registers
set decision_registers [get_fanin -to [get_ports {dec_data[*] dec_valid}] -startpoints_only -only_cells -flat]
set decision_mean [spread decisions [get_pins -of_objects $decision_registers -filter "is_clock == 1"]]
set forwarded [get_property [sta::get_port_pin_error pin [get_ports rx_clk_out]] arrival_max_rise]
puts [format "%s %s rx_clk_out: %.1f ps at the pin, %+.1f ps against the decision registers" $mode $corner $forwarded \
  [expr {$forwarded - $decision_mean}]]

report_clock_skew -setup
report_clock_skew -hold
