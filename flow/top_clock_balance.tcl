# core_clk balanced again on the global routes. the tree stage balances on placement estimates, and on run 28's
# global routes its registers spread from 551 ps at the engines at the die's ends to 817 ps behind the long delay
# chains at the centre, at SS. each tap's chain is set again from its arrival on the routes read back from SPEF:
# chains are cut or lengthened so that every register and lane tap meets the latest one's arrival without its chain,
# the SRAMs balance_sram_lead ahead of it, and scan_clk's lane taps are set the same way against the test mux. the new
# buffers stand on their taps until the repairs' legalization.
source flow/top_clock_procs.tcl
set block [ord::get_db_block]
set balance_sram_lead 30.0
set lane_internal [lane_latency [lindex $::env(MACRO_LIB_SS) 0] core_clk]

# a net whose pins change loses its parasitics, so a spine stage that loses a chain buffer reads about 30 ps early
# until they are read again. the routes' parasitics are read again after every pass, and the few nets that the
# balance made, between buffers stacked on their tap, stay without.
proc read_routes {} {
  foreach scene {slow fast} {
    read_spef -corner $scene -reduce $::env(LEVEL_DIR)/$::env(RESULT)_$scene.spef
  }
}

set taps {}
foreach inst [$block getInsts] {
  if {[regexp {^(core_clk_u_lane[0-9]+|core_clk_leaf[0-9]+|u_eyemap[0-9]+/u_sram/u_macro_clock)$} [$inst getName]]} {
    lappend taps $inst
  }
}

# a tap's delay buffers, from its feed to the tap
proc chain {tap} {
  set chain {}
  set net [[$tap findITerm A] getNet]
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match "[$tap getName]_delay*" [[$iterm getInst] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# the clock pins below a tap, through the tree's buffers
proc tap_sinks {tap} {
  set sinks {}
  set nets [list [[$tap findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      } else {
        lappend sinks [sta_pin $iterm]
      }
    }
  }
  return $sinks
}

proc tap_arrival {tap sinks} {
  if {[string match core_clk_u_lane* [$tap getName]]} {
    return [expr {[get_property [lindex $sinks 0] arrival_max_rise] + $::lane_internal}]
  }
  midrange $sinks
}

set tap_sinks {}
foreach tap $taps {
  dict set tap_sinks $tap [tap_sinks $tap]
}

set srams {}
set registers {}
foreach tap $taps {
  if {[string match u_eyemap* [$tap getName]]} { lappend srams $tap } else { lappend registers $tap }
}

# a tap's chain cut or lengthened to want buffers, the new ones on the tap
proc set_chain {tap chain want} {
  set have [llength $chain]
  set input [$tap findITerm A]
  if {$want < $have} {
    if {$want} {
      set keep [[[lindex $chain [expr {$want - 1}]] findITerm Y] getNet]
    } else {
      set keep [[[lindex $chain 0] findITerm A] getNet]
    }
    $input disconnect
    foreach buffer [lrange $chain $want end] {
      set net [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
    $input connect $keep
  } elseif {$want > $have} {
    lassign [$tap getLocation] x y
    set net [$input getNet]
    set index [expr {[llength $chain] ? [regsub {.*_delay} [[lindex $chain end] getName] {}] + 1 : 0}]
    for {set i $have} {$i < $want} {incr i} {
      set name [$tap getName]_delay$index
      set next [add_net ${name}_net]
      add_buffer $name BUFx4_ASAP7_75t_$::vt [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $net $next
      set net $next
      incr index
    }
    $input disconnect
    $input connect $net
  }
  expr {$want - $have}
}

for {set pass 0} {$pass < 4} {incr pass} {
  # delay of one chain buffer on the routes, from the chains of four or more
  set chains {}
  set spent 0.0
  set counted 0
  foreach tap $taps {
    set chain [chain $tap]
    dict set chains $tap $chain
    if {[llength $chain] < 4} continue
    set first [get_property [sta_pin [[lindex $chain 0] findITerm A]] arrival_max_rise]
    set last [get_property [sta_pin [$tap findITerm A]] arrival_max_rise]
    set spent [expr {$spent + $last - $first}]
    incr counted [llength $chain]
  }
  set step [expr {$spent / $counted}]

  set arrivals {}
  set bare {}
  foreach tap $taps {
    set arrival [tap_arrival $tap [dict get $tap_sinks $tap]]
    dict set arrivals $tap $arrival
    dict set bare $tap [expr {$arrival - ([llength [dict get $chains $tap]] - 1) * $step}]
  }

  # the register and lane taps set the target, and the SRAMs are set balance_sram_lead ahead of it. every tap keeps
  # at least one chain buffer, whose arrival is the bare one here. the first buffer also restores the slew of the
  # long feed from the spine, so that a tap without it was only a few ps earlier, not a whole step.
  set target [tcl::mathfunc::max {*}[lmap tap $registers { dict get $bare $tap }]]
  set wants {}
  foreach tap $registers {
    dict set wants $tap [expr {1 + max(0, round(($target - [dict get $bare $tap]) / $step))}]
  }
  foreach tap $srams {
    dict set wants $tap [expr {1 + max(0, round(($target - $balance_sram_lead - [dict get $bare $tap]) / $step))}]
  }
  puts [format "balance pass %d: %.1f ps a chain buffer, taps %.1f to %.1f ps, target %.1f ps" $pass $step \
    [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] $target]

  set removed 0
  set added 0
  foreach tap $taps {
    set change [set_chain $tap [dict get $chains $tap] [dict get $wants $tap]]
    if {$change < 0} { incr removed [expr {-$change}] } else { incr added $change }
  }
  puts "balance pass $pass: $removed chain buffers removed, $added added"
  if {!$removed && !$added} break
  read_routes
}

foreach tap $taps {
  puts [format "tap %-36s %4d delay buffers, %.1f ps" [$tap getName] [llength [chain $tap]] \
    [tap_arrival $tap [dict get $tap_sinks $tap]]]
}

# scan_clk balanced again on the same routes, as the tree stage does: the lanes' taps against the top's registers,
# which take scan_clk at the test mux's B1 plus what the tree adds to core_clk from A1. left as the tree stage set
# them, the lanes took scan_clk 81 ps after the top's latest register in run 36, and after the balance above would
# have been about 180 ps after it. the mux has no chain, so a lane later than the registers stays so and is reported.
set lane_scan_internal [lane_scan_latency [lindex $::env(MACRO_LIB_SS) 0]]
set mux [$block findInst u_core_clock_mux/u_mux]
set scan_taps {}
set scan_pins {}
foreach inst [$block getInsts] {
  if {![string match scan_clk_tree* [$inst getName]]} continue
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "rxeq_lane"} {
      lappend scan_taps $inst
      dict set scan_pins $inst [sta_pin $iterm]
    }
  }
}
if {[llength $scan_taps] != 8} { error "scan balance: [llength $scan_taps] lane taps, not eight" }

proc scan_reference {} {
  set registers [lmap entry $::registers {
    if {[string match core_clk_u_lane* [$entry getName]]} continue
    tap_arrival $entry [dict get $::tap_sinks $entry]
  }]
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  expr {$mean - [get_property [sta_pin [$::mux findITerm A1]] arrival_max_rise] +
    [get_property [sta_pin [$::mux findITerm B1]] arrival_max_rise]}
}

proc scan_arrival {tap} {
  expr {[get_property [dict get $::scan_pins $tap] arrival_max_rise] + $::lane_scan_internal}
}

for {set pass 0} {$pass < 4} {incr pass} {
  set target [scan_reference]
  set changed 0
  foreach tap $scan_taps {
    set chain [chain $tap]
    set bare [expr {[scan_arrival $tap] - ([llength $chain] - 1) * $step}]
    set want [expr {1 + max(0, round(($target - $bare) / $step))}]
    incr changed [expr {abs([set_chain $tap $chain $want])}]
  }
  puts [format "scan balance pass %d: registers at %.1f ps, %d chain buffers changed" $pass $target $changed]
  if {!$changed} break
  read_routes
}
set target [scan_reference]
puts [format "top registers from scan_clk %.1f ps" $target]
foreach tap $scan_taps {
  set arrival [scan_arrival $tap]
  puts [format "tap %-36s %4d delay buffers, %.1f ps%s" [$tap getName] [llength [chain $tap]] $arrival \
    [expr {$arrival > $target + $step ? ", later than the registers" : ""}]]
}
