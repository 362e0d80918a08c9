# scan_clk's lane taps, set once more in the shift session on the extracted wires. on run 40's global routes the
# lanes' core side took scan_clk 37 ps later than core_clk and the top's registers 9 ps later, where the global-route
# balance had read the lanes on time. here the lanes are centred on the top's flip-flops, each lane counted with its
# core side's latency from scan_clk.
source flow/top_clock_procs.tcl
set lane_scan_internal [lane_scan_latency [lindex $::env(MACRO_LIB_SS) 0]]

# the lane taps are the scan_clk tree's leaves, and their delay buffers are named after them
proc scan_lane_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match scan_clk_tree* [$inst getName]] || [string match *_delay* [$inst getName]]} continue
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "rxeq_lane"} { dict set taps $inst $iterm }
    }
  }
  if {[dict size $taps] != 8} { error "scan balance: [dict size $taps] lane taps, not eight" }
  return $taps
}

proc scan_delay_buffers {tap} {
  set buffers {}
  set inst $tap
  while 1 {
    set driver [[[$inst findITerm A] getNet] getFirstDriverInst]
    if {$driver eq "NULL" || ![string match "[$tap getName]_delay*" [$driver getName]]} { return $buffers }
    set inst $driver
    set buffers [linsert $buffers 0 $inst]
  }
}

# chain buffers wanted at each lane tap, against the middle of the top's flip-flops. unlike the core_clk taps on the
# global routes, a lane tap can lose every buffer here: its chain stands on its leaf, fed from a BUFx12 close by, so
# its first buffer is worth a whole step.
proc scan_balance_plan {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {![regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && abs($arrival) < 1e9} { lappend arrivals $arrival }
  }
  if {![llength $arrivals]} { error "scan balance: no flip-flop takes scan_clk" }
  set target [expr {([tcl::mathfunc::max {*}$arrivals] + [tcl::mathfunc::min {*}$arrivals]) / 2.0}]

  set taps [scan_lane_taps]
  set spent 0.0
  set counted 0
  dict for {tap pin} $taps {
    set buffers [scan_delay_buffers $tap]
    if {![llength $buffers]} continue
    set first [get_property [sta_pin [[lindex $buffers 0] findITerm A]] arrival_max_rise]
    set spent [expr {$spent + [get_property [sta_pin [$tap findITerm A]] arrival_max_rise] - $first}]
    incr counted [llength $buffers]
  }
  set step [expr {$counted ? $spent / $counted : 27.0}]

  set plan {}
  dict for {tap pin} $taps {
    set have [llength [scan_delay_buffers $tap]]
    set arrival [expr {[get_property [sta_pin $pin] arrival_max_rise] + $::lane_scan_internal}]
    set want [expr {max(0, round(($target - $arrival) / $step) + $have)}]
    puts [format "scan balance: %-36s %.1f ps with %d delay buffers, %d wanted" [$tap getName] $arrival $have $want]
    if {$want != $have} { dict set plan $tap $want }
  }
  puts [format "scan balance: flip-flops from %.1f to %.1f ps, lanes centred on %.1f ps, %.1f ps a buffer" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target $step]
  return $plan
}

# the chains cut or lengthened at the tap's end. returns the nets whose pins changed, which lose their wires.
proc scan_balance_apply {plan} {
  set nets {}
  dict for {tap want} $plan {
    set buffers [scan_delay_buffers $tap]
    set input [$tap findITerm A]
    set feed [$input getNet]
    $input disconnect
    if {$want < [llength $buffers]} {
      set feed [[[lindex $buffers $want] findITerm A] getNet]
      foreach buffer [lrange $buffers $want end] {
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
      }
    }
    lassign [$tap getLocation] x y
    for {set index [llength $buffers]} {$index < $want} {incr index} {
      lappend nets $feed
      set name [$tap getName]_delay_eco$index
      set next [add_net ${name}_net]
      add_buffer $name BUFx4_ASAP7_75t_$::vt [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $feed $next
      set feed $next
    }
    $input connect $feed
    lappend nets $feed
    puts "scan balance: [$tap getName] now has $want delay buffers"
  }
  return $nets
}
