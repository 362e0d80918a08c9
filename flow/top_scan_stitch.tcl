source flow/platform.tcl
read_db $::env(LEVEL_DIR)/4_1_global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_$vt]

# a port's buffer, added where buffer_ports left the port bare. an input's loads move behind it. an output gets a net
# of its own, since the tie that held scan_out low in synthesis also ties constant inputs inside.
proc port_buffer {name} {
  global block buffer_master
  set term [$block findBTerm $name]
  set input [expr {[$term getIoType] eq "INPUT"}]
  set port_net [$term getNet]
  if {$port_net ne "NULL" && [llength [$port_net getBTerms]] == 1} {
    foreach iterm [$port_net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} { return $inst }
    }
  }
  set base [string map {[ _ ] ""} $name]
  set buffer [odb::dbInst_create $block $buffer_master ${base}_buffer]
  set inner [odb::dbNet_create $block ${base}_inner]
  if {$input} {
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block $name]
      $term connect $port_net
    }
    foreach iterm [$port_net getITerms] { $iterm connect $inner }
  } else {
    if {$port_net ne "NULL"} {
      $term disconnect
      if {[$port_net getName] eq $name} { $port_net rename ${base}_tied }
    }
    set port_net [odb::dbNet_create $block $name]
    $term connect $port_net
  }
  [$buffer findITerm [expr {$input ? "A" : "Y"}]] connect $port_net
  [$buffer findITerm [expr {$input ? "Y" : "A"}]] connect $inner
  set pin [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  $buffer setLocation [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [$buffer_master getWidth]))}] \
    [expr {[$core yMax] - [$buffer_master getHeight]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# the net behind an input port's buffer
proc inner_net {name} {
  set buffer [port_buffer $name]
  return [[$buffer findITerm Y] getNet]
}

# snake through one slice in columns 2 um wide, down and up in turn. the top's flip-flops lie in the strip over the
# lanes, the channels between them and the engines at both ends, so the lane's U of rows would cross a lane on every
# band and take four times the wire.
proc column_order {flops} {
  set width [expr {round(2.0 * $::dbu)}]
  set columns {}
  foreach flop $flops {
    dict lappend columns [expr {[lindex $flop 1] / $width}] $flop
  }
  set order {}
  set up 0
  foreach column [lsort -integer [dict keys $columns]] {
    lappend order {*}[lsort -integer [expr {$up ? "-increasing" : "-decreasing"}] -index 2 [dict get $columns $column]]
    set up [expr {!$up}]
  }
  return $order
}

# the cell at the head of a flip-flop's clock
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return [$cell getName]
    }
  }
  return [$net getName]
}

# scan flip-flops by place, each synchronizer's second stage set aside to follow its first
set flops {}
set second_stage {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[regexp {^(.*_sync/)q(\\\[\d+\\\])?\$} [$inst getName] -> prefix bit]} {
    dict set second_stage ${prefix}stage1$bit $inst
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 1 $flops]
set total [expr {[llength $flops] + [dict size $second_stage]}]
if {$total > 4000} { error "scan stitch: $total flip-flops do not fit four chains of 1000" }

# the lanes' chains, lane N on bits 6N to 6N+5, named as the shift check's flattened netlist names them
set lane_file [open $::env(LANE_CHAINS)]
set lane_chains [split [read $lane_file] \n]
close $lane_file
if {[llength [lsearch -all -regexp $lane_chains {^chain }]] != 6} { error "scan stitch: $::env(LANE_CHAINS) does not list six chains" }
set list [open $::env(LEVEL_DIR)/scan_chains.txt w]
for {set lane 0} {$lane < 8} {incr lane} {
  foreach line $lane_chains {
    if {[regexp {^chain (\d+) \S+ \S+ (\d+)$} $line -> chain length]} {
      set bit [expr {6 * $lane + $chain}]
      puts $list "chain $bit scan_in\[$bit\] scan_out\[$bit\] $length"
    } elseif {[string trim $line] ne ""} {
      puts $list "u_lane$lane.[string trim $line]"
    }
  }
}

# the top's four chains on bits 48 to 51, one for each quarter of its flip-flops from west to east
# a synchronizer's first stage takes its scan input from a flip-flop of its own clock, and its output goes to its own
# second stage alone, so that the functional modes see no second source at the first stage and no chain ends there.
set scan_enable [inner_net scan_en]
for {set chain 0} {$chain < 4} {incr chain} {
  set bit [expr {48 + $chain}]
  set first [expr {$chain * [llength $flops] / 4}]
  set last [expr {($chain + 1) * [llength $flops] / 4 - 1}]
  set order [lmap flop [column_order [lrange $flops $first $last]] { lindex $flop 0 }]

  foreach name [lsearch -all -inline -regexp [lmap inst $order { $inst getName }] {_sync/stage1}] {
    set position [lsearch -exact [lmap inst $order { $inst getName }] $name]
    set stage [lindex $order $position]
    set order [lreplace $order $position $position]
    set domain [clock_domain $stage]
    for {set offset 0} {$offset < [llength $order]} {incr offset} {
      set place [expr {$position + ($offset % 2 ? -($offset + 1) / 2 : $offset / 2)}]
      if {$place < 1 || $place > [llength $order]} continue
      set before [lindex $order [expr {$place - 1}]]
      if {[clock_domain $before] eq $domain && ![regexp {_sync/stage1} [$before getName]]} break
    }
    set order [linsert $order $place $stage]
  }
  set paired {}
  foreach inst $order {
    lappend paired $inst
    if {[regexp {^(.*_sync/stage1(\\\[\d+\\\])?)\$} [$inst getName] -> stage]} {
      lappend paired [dict get $second_stage $stage]
    }
  }
  set order $paired

  set previous [inner_net "scan_in\[$bit\]"]
  foreach inst $order {
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # the output buffer leaves the tie that held scan_out low
  set buffer [port_buffer "scan_out\[$bit\]"]
  [$buffer findITerm A] connect $previous

  puts $list "chain $bit scan_in\[$bit\] scan_out\[$bit\] [llength $order]"
  foreach inst $order { puts $list [string map {\\ ""} [$inst getName]] }
  puts "chain $bit: [llength $order] flip-flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
close $list

# ties left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
}

global_connect
write_verilog $::env(LEVEL_DIR)/4_2_scan_stitch.v
write_db $::env(LEVEL_DIR)/4_2_scan_stitch.odb
