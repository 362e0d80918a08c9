source flow/lane_corners.tcl
read_db $::env(DB)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# constraints ahead of the parasitics, so that estimated clock nets take the clock wire model
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {$::env(PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef $::env(PARASITICS)
}

# registers behind the clock gates, through the gated clock's buffers
set gated {}
set front [lmap inst [[ord::get_db_block] getInsts] {
  expr {[string match ICG* [[$inst getMaster] getName]] ? [[$inst findITerm GCLK] getNet] : [continue]}
}]
while {[llength $front]} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend front $output }
    } elseif {[regexp {^(SDF|DFF|DLL|DHL)} $master]} {
      lappend gated [$inst getName]
    }
  }
}
set gated_clocks {}
set gated_scan_inputs {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SI"] {
  if {[[[sta::sta_to_db_pin $pin] getInst] getName] in $gated} { lappend gated_scan_inputs $pin }
}
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_pin $pin] getInst] getName] in $gated} { lappend gated_clocks $pin }
}
set scan_ends [concat [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SI"] \
  [get_pins -of_objects [get_cells scan_lockup_*] -filter "lib_pin_name == D"] [get_ports scan_out*]]
set unclocked [llength [lmap pin $gated_clocks {
  set arrival [get_property $pin arrival_max_rise]
  expr {$arrival eq "-INF" || abs($arrival) > 1e9 ? 1 : [continue]}
}]]
puts "gated registers: [llength $gated], [llength $gated_scan_inputs] with a scan input, $unclocked without a clock edge"

# worst scan hop into and out of the gated registers, setup and hold at each corner
proc hop {label kind corner args} {
  set ends [find_timing_paths -path_delay $kind -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint {*}$args]
  if {![llength $ends]} {
    puts [format "%-4s %-5s %-5s: no paths found" $label $kind $corner]
    return
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[$end slack] < [$worst slack]} { set worst $end }
  }
  puts [format "%-4s %-5s %-5s: %d hops, worst slack %.1f ps to %s" $label $kind $corner [llength $ends] \
    [expr {[$worst slack] * 1e12}] [get_full_name [[$worst path] pin]]]
}
foreach corner {slow fast} {
  foreach kind {max min} {
    hop into $kind $corner -to $gated_scan_inputs
    hop from $kind $corner -from $gated_clocks -to $scan_ends
  }
}

# scan_en at the clock gates
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
foreach corner {slow fast} {
  foreach kind {max min} {
    hop gate $kind $corner -to $gate_enables
  }
}

# the whole mode, for comparison
foreach corner {slow fast} {
  puts [format "shift %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner [expr {[worst_slack -max -corner $corner]}] \
    [expr {[worst_slack -min -corner $corner]}]]
}
check_setup -unconstrained_endpoints
