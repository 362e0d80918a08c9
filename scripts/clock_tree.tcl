proc fail {message} {
  puts "FAIL clock-tree $::env(LEVEL) $::env(MODE): $message"
  exit 1
}

foreach name {LEVEL MODE INSERTION_LIMIT_PS SKEW_LIMIT_PS} {
  if {![info exists ::env($name)]} { fail "$name not set" }
}
set mode $::env(MODE)
set flat [expr {$::env(LEVEL) eq "rxeq_top"}]

# the level's database, or the top linked flat from each level's final netlist. the constraints come ahead of the
# parasitics, so that estimated clock nets take the clock wire model. arrivals count from the clock's edge at the
# pin's driving cell, which the constraints set.
if {$flat} {
  set ::env(MODE) $mode
  source scripts/flat_top_load.tcl
} else {
  source flow/platform.tcl
  if {![info exists ::env(DB)] || ![file exists $::env(DB)]} { fail "database [expr {[info exists ::env(DB)] ? $::env(DB) : {}}] missing" }
  read_db $::env(DB)
  set sdc constraints/$::env(LEVEL)_$mode.sdc
  if {![file exists $sdc]} { fail "$sdc missing" }
  read_sdc $sdc
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file exists $::env(SPEF)]} { fail "$::env(SPEF) missing" }
    read_spef $::env(SPEF)
    puts "parasitics: $::env(SPEF)"
  } else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "parasitics: estimated from placement, clock wires as M5"
  }
}

# 5% derates on cells and wires, whatever the constraints say
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_propagated_clock [all_clocks]

# leaf input pins that a driver reaches, across the lanes' boundaries. a port's pin has no net of its own in the
# linked netlist (get_nets gives NULL), so the search walks pins rather than nets.
proc loads {driver} {
  set result {}
  set iterator [$driver connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {$pin eq $driver || [$pin is_hierarchical] || [$pin is_top_level_port]} continue
    if {[get_property $pin direction] eq "input"} { lappend result $pin }
  }
  $iterator finish
  return $result
}

# sinks of one tree: clock pins of flip-flops, latches and SRAMs reached from its root through buffers, inverters,
# clock gates and each lane's core clock mux. flat in shift, scan_clk also enters each lane's rx clock switch, whose
# tree the lane's own check measures, so the search stops there.
proc tree_sinks {root} {
  set sinks {}
  set front [list $root]
  set seen [dict create]
  set ::switch_inputs 0
  while {[llength $front]} {
    set driver [lindex $front 0]
    set front [lrange $front 1 end]
    foreach pin [loads $driver] {
      if {[dict exists $seen $pin]} continue
      dict set seen $pin 1
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {[regexp {^(DFF|SDF|DHL|DLL)} $master] || [regexp {^fakeram} $master]} {
        if {[get_property $pin lib_pin_name] in {CLK clk}} { lappend sinks $pin }
      } elseif {$::flat && $::mode eq "shift" && [regexp {(^|/)u_clock_switch/} $cell_name]} {
        incr ::switch_inputs
      } elseif {[regexp {^(BUF|INV|HB|ICG|CKINV)} $master] || [regexp {u_core_clock_mux/u_mux$} $cell_name]} {
        lappend front {*}[get_pins -of_objects $cell -filter "direction == output"]
      } else {
        fail "clock pin [get_full_name $driver] reaches [get_full_name $pin] of $master, neither a buffer nor a register"
      }
    }
  }
  return $sinks
}

# flat, a sink left off the tree would otherwise go unseen: every lane must add the same registers, every SRAM must be
# a sink, no register clock pin may be without a clock, and every register that the timer clocks from the tree's
# clock must have been found by the search
proc check_flat_sinks {sinks clock lanes} {
  set found [dict create]
  set per_lane [dict create]
  foreach lane $lanes { dict set per_lane $lane 0 }
  foreach pin $sinks {
    set name [get_full_name $pin]
    dict set found $name 1
    if {[regexp {^(u_lane[^/]+)/} $name -> lane]} { dict incr per_lane $lane }
  }
  set counts [lsort -unique -integer [dict values $per_lane]]
  set listing [join [lmap {lane count} $per_lane { format "%s %d" $lane $count }] ", "]
  if {[llength $counts] != 1 || [lindex $counts 0] == 0} { fail "core clock registers per lane differ: $listing" }
  puts "lanes: [lindex $counts 0] core clock registers in each of [dict size $per_lane]"

  set srams [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*" *]
  if {![llength $srams]} { fail "no SRAM in the linked netlist" }
  foreach sram $srams {
    if {![dict exists $found [get_full_name $sram]/clk]} { fail "SRAM [get_full_name $sram] is not on the tree" }
  }

  set registers [all_registers -clock_pins]
  set unclocked [lmap pin $registers { expr {[llength [get_property $pin clocks]] ? [continue] : [get_full_name $pin]} }]
  if {[llength $unclocked]} {
    fail "[llength $unclocked] register clock pins take no clock, among them [lrange $unclocked 0 4]"
  }
  if {$::mode ne "shift"} {
    set unfound [lmap pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      expr {[dict exists $found [get_full_name $pin]] ? [continue] : [get_full_name $pin]} }]
    if {[llength $unfound]} {
      fail "[llength $unfound] registers clocked by $clock are not on the tree, among them [lrange $unfound 0 4]"
    }
  }
  puts [format "sinks: %d of %d register clock pins, %d SRAMs among them, every register clocked" [llength $sinks] \
    [llength $registers] [llength $srams]]
}

# latest and earliest arrival of a group of sinks
proc spread {pins} {
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  list [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::min {*}$arrivals]
}

proc report_tree {name port_name sinks insertion_limit skew_limit} {
  set port [sta::get_port_pin_error pin [get_ports $port_name]]
  if {![llength $sinks]} { fail "$name: no registers on the tree" }
  set start [get_property $port arrival_max_rise]
  set latest -1e9
  set earliest 1e9
  set earliest_early 1e9
  foreach pin $sinks {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $late < -1e9 || $late > 1e9} { fail "$name: no clock arrival at [get_full_name $pin]" }
    if {$late > $latest} { set latest $late; set latest_pin [get_full_name $pin] }
    if {$late < $earliest} { set earliest $late; set earliest_pin [get_full_name $pin] }
    if {$early < $earliest_early} { set earliest_early $early }
  }
  set insertion [expr {$latest - $start}]
  set skew [expr {$latest - $earliest}]
  puts [format "%s: %d registers, insertion %.1f ps from %s (limit %g), skew %.1f ps (limit %g)" $name \
    [llength $sinks] $insertion $port_name $insertion_limit $skew $skew_limit]
  puts [format "  latest %s, earliest %s, latest late less earliest early arrival %.1f ps" $latest_pin $earliest_pin \
    [expr {$latest - $earliest_early}]]

  # the top's flip-flops, the SRAMs' clock pins and the lanes' registers, each group on its own
  set groups [dict create]
  foreach pin $sinks {
    if {[regexp {^fakeram} [get_property [get_cells -of_objects $pin] ref_name]]} {
      dict lappend groups "SRAM clock pins" $pin
    } elseif {[regexp {^u_lane} [get_full_name $pin]]} {
      dict lappend groups "lane registers" $pin
    } else {
      dict lappend groups "flip-flops" $pin
    }
  }
  if {[dict size $groups] > 1} {
    dict for {group pins} $groups {
      lassign [spread $pins] late early
      puts [format "  %-15s %5d, latest %.1f ps, earliest %.1f ps, skew %.1f ps" $group [llength $pins] \
        [expr {$late - $start}] [expr {$early - $start}] [expr {$late - $early}]]
    }
  }
  return [list $insertion $skew]
}

# the timing graph is built by a first timing report. in shift nothing had built it before the first arrival was
# read, and openroad crashed on the routed lane.
report_worst_slack -max -digits 1

set clock [dict get {func_a rx_clk_a func_b rx_clk_b shift scan_clk} $mode]
set insertion_limit $::env(INSERTION_LIMIT_PS)
set skew_limit $::env(SKEW_LIMIT_PS)
set verdicts {}
if {$flat} {
  # core_clk from the top's pin to every register behind it, the lanes' included. in shift scan_clk reaches the same
  # registers from its own port, through the top's test mux and each lane's scan_clk pin.
  set port [expr {$mode eq "shift" ? "scan_clk" : "core_clk"}]
  set sinks [tree_sinks [sta::get_port_pin_error pin [get_ports $port]]]
  if {$mode eq "shift"} { puts "rx clock switch inputs left out: $::switch_inputs" }
  check_flat_sinks $sinks $port $lane_instances
  lappend verdicts {*}[report_tree "core_clk tree" $port $sinks $insertion_limit $skew_limit]
} else {
  set sinks [tree_sinks [get_pins u_clock_switch/u_output/Y]]
  lappend verdicts {*}[report_tree "rx tree" $clock $sinks $insertion_limit $skew_limit]
  if {[llength [get_ports -quiet rx_clk_out]]} {
    set forwarded [get_property [sta::get_port_pin_error pin [get_ports rx_clk_out]] arrival_max_rise]
    set source [get_property [sta::get_port_pin_error pin [get_ports $clock]] arrival_max_rise]
    puts [format "  rx_clk_out at the pin %.1f ps" [expr {$forwarded - $source}]]
  }
}

lassign $verdicts insertion skew
if {$insertion > $insertion_limit || $skew > $skew_limit} {
  puts [format "FAIL clock-tree %s %s: insertion %.1f ps, skew %.1f ps" $::env(LEVEL) $mode $insertion $skew]
  exit 1
}
puts [format "PASS clock-tree %s %s: insertion %.1f ps, skew %.1f ps" $::env(LEVEL) $mode $insertion $skew]
