# sourced by the rate switch's timing sessions after corner, label and parasitics are set. each procedure works on the
# lane of the current instance.

# the slow corner takes the latest arrivals and the fast corner the earliest
set kind [expr {$corner eq "FF" ? "min" : "max"}]

proc arrival {pin edge} {
  set value [get_property $pin arrival_${::kind}_$edge]
  if {$value eq "" || $value < -1e9 || $value > 1e9} { fail "no arrival at [get_full_name $pin]" }
  return $value
}

# the switch as placed must be the RTL's cells and nets, or the bench would simulate another circuit. the tree builder
# may buffer the nets that come from outside the switch, whose delays are then taken from the timing graph.
proc switch_members {design} {
  set output [get_pins -quiet u_clock_switch/u_output/Y]
  if {![llength $output]} { fail "u_clock_switch/u_output not found in $design" }
  set loads [llength [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
  if {$loads > 64} { fail "the switch output drives $loads pins, so $design has no clock tree" }

  set source [open rtl/rxeq_clock_switch.sv]
  set text [read $source]
  close $source
  set ports {rx_clk_a rx_clk_b scan_clk test_mode select clk_out}
  array set members {}
  foreach {match instance connections} [regexp -all -inline {\m(u_\w+)\s*\(([^;]*)\);} $text] {
    if {![llength [get_cells -quiet u_clock_switch/$instance]]} { fail "u_clock_switch/$instance not in $design" }
    foreach {match pin net} [regexp -all -inline {\.(\w+)\((\w+)\)} $connections] {
      lappend members($net) u_clock_switch/$instance/$pin
    }
  }
  if {[array size members] == 0} { fail "no cell instances read from rtl/rxeq_clock_switch.sv" }
  foreach net [array names members] {
    if {[lsearch -exact $ports $net] >= 0} continue
    set placed [lsort -unique [lmap pin $members($net) { get_full_name [get_nets -of_objects [get_pins $pin]] }]]
    if {[llength $placed] != 1} { fail "RTL net $net is split into [join $placed {, }] in $design" }
    set others [llength [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $members($net) 0]]]]]
    if {$others != [llength $members($net)]} {
      fail "switch net $net has $others pins in $design and [llength $members($net)] in the RTL"
    }
  }
  puts "${::label}switch: [llength [get_cells u_clock_switch/*]] cells match the RTL, output drives $loads pins"
  return [array get members]
}

# select delay: from the switch output's rising edge to the select at the switch, through the tree, the clock select
# register and its wire. the bench adds each select pin's own lag behind the earliest.
proc switch_wires {member_list clock_prefix result} {
  array set members $member_list
  set clock_arrival [arrival [get_pins u_clock_switch/u_output/Y] rise]
  set select_arrivals {}
  foreach pin $members(select) {
    set rise [arrival [get_pins $pin] rise]
    set fall [arrival [get_pins $pin] fall]
    lappend select_arrivals [list $pin $rise $fall]
  }
  set earliest [tcl::mathfunc::min {*}[lmap entry $select_arrivals { expr {min([lindex $entry 1], [lindex $entry 2])} }]]
  set select_delay [expr {$earliest - $clock_arrival}]
  puts $result "select_delay_ps [format %.1f $select_delay]"
  foreach entry $select_arrivals {
    lassign $entry pin rise fall
    puts $result [format "wire select %s %.1f %.1f" [string range $pin 15 end] [expr {$rise - $earliest}] \
      [expr {$fall - $earliest}]]
  }
  puts [format "%sswitch output %.1f ps, select at the switch %.1f ps after it (%s arrivals, parasitics %s)" \
    $::label $clock_arrival $select_delay $::kind $::parasitics]

  # rx clocks from their pins to the switch's pins, through any buffers the tree put there. a clock's edges are at 0
  # and half its period at its pin, and the arrivals include the pin's driver.
  foreach net {rx_clk_a rx_clk_b} {
    set port_rise 0.0
    set port_fall [expr {[get_property [get_clocks $clock_prefix$net] period] / 2.0}]
    foreach pin $members($net) {
      set rise [expr {[arrival [get_pins $pin] rise] - $port_rise}]
      set fall [expr {[arrival [get_pins $pin] fall] - $port_fall}]
      if {$rise < 0 || $fall < 0 || $rise >= $port_fall || $fall >= $port_fall} {
        fail [format "%s reaches %s %.1f ps (rise) and %.1f ps (fall) after its pin" $net $pin $rise $fall]
      }
      puts $result [format "wire %s %s %.1f %.1f" $net [string range $pin 15 end] $rise $fall]
      puts [format "%s%s to %s: %.1f ps rise, %.1f ps fall" $::label $net $pin $rise $fall]
    }
  }
}

# rx_clk_out at its driver, and the mean core_clk arrival at the registers of the lane under scope
proc clock_out_arrival {} {
  set clock_out [get_pins -of_objects [get_nets rx_clk_out] -filter "direction == output"]
  if {[llength $clock_out] != 1} { fail "rx_clk_out has no single driver" }
  return [arrival $clock_out rise]
}

proc core_arrival {scope} {
  set arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {$scope eq "" || [string match $scope/* [get_full_name $pin]]} { lappend arrivals [arrival $pin rise] }
  }
  if {![llength $arrivals]} { fail "no core_clk registers" }
  return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
}

# mode B as func_b sets the switch, or every arc enabled for write_sdf, which gives a disabled arc no delay. every
# also enables the core clock mux.
proc switch_mode {mode} {
  set switch_cell [get_cells u_clock_switch/u_output]
  set enables [dict get {b {0 1} every {1 0}} $mode]
  unset_case_analysis [get_pins u_clock_switch/u_output/A2]
  unset_case_analysis [get_pins u_clock_switch/u_output/B2]
  set_case_analysis [lindex $enables 0] [get_pins u_clock_switch/u_output/A2]
  set_case_analysis [lindex $enables 1] [get_pins u_clock_switch/u_output/B2]
  switch $mode {
    b {
      unset_disable_timing -from B1 -to Y $switch_cell
      set_disable_timing -from A1 -to Y $switch_cell
    }
    every {
      foreach pin {A1 B1 C1} { unset_disable_timing -from $pin -to Y $switch_cell }
      unset_disable_timing -from B1 -to Y [get_cells u_core_clock_mux/u_mux]
    }
  }
}
