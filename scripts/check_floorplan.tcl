# usage: LEVEL=rxeq_lane|rxeq_top STAGE=floorplan|placed DB=file.odb openroad -no_init -exit scripts/check_floorplan.tcl

set failures 0
proc verdict {ok text} {
  global failures
  if {!$ok} { incr failures }
  puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
}

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

# first shape of a pin: layer, x centre, y centre
proc pin_shape {name} {
  global block
  set term [$block findBTerm $name]
  if {$term eq "NULL" || ![llength [$term getBPins]]} { return {} }
  set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
  list [[$box getTechLayer] getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bus {name first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} { lappend names "$name\[$i\]" }
  return $names
}

proc mean_x {names} {
  set sum 0.0
  foreach name $names { set sum [expr {$sum + [lindex [pin_shape $name] 1]}] }
  expr {$sum / [llength $names]}
}

# pins on one edge and layer, and within a distance of x when given
proc edge_pins {names edge layer {x ""} {distance ""}} {
  global die_height
  set bad {}
  foreach name $names {
    lassign [pin_shape $name] pin_layer pin_x pin_y
    set y_ok [expr {$edge eq "south" ? $pin_y < 0.2 : $pin_y > $die_height - 0.2}]
    set x_ok [expr {$x eq "" || abs($pin_x - $x) <= $distance}]
    if {$pin_layer ne $layer || !$y_ok || !$x_ok} { lappend bad $name }
  }
  return $bad
}

# the next scan flip-flop or scan output behind a net, through buffers and inverters
proc scan_successor {net depth} {
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "OUTPUT" && [string match scan_out* [$term getName]]} { return [list port [$term getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop [$iterm getInst]] }
  }
  if {$depth == 0} { return {} }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master]} {
      set output Y
    } elseif {$pin eq "D" && [regexp {^DLLx} $master]} {
      set output Q
    } else {
      continue
    }
    set found [scan_successor [[$inst findITerm $output] getNet] [expr {$depth - 1}]]
    if {[llength $found]} { return $found }
  }
  return {}
}

read_db $::env(DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# cell area with each rising-edge flip-flop counted as its scan twin
set cell_area 0.0
set twin_area 0.0
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || [$master isBlock]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour] &&
      ![regexp {^u_(rx|core)_reset/stage[12]} [$inst getName]]} {
    incr flops
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set twin_area [expr {$twin_area + [um [expr {[$twin getWidth] - [$master getWidth]}]] * [um [$master getHeight]]}]
  }
  if {[string match SDFH* [$master getName]]} { incr scan_flops }
}
set utilization [expr {($cell_area + $twin_area) / $core_area}]

if {$::env(LEVEL) eq "rxeq_lane"} {

  # outline and utilization
  verdict [expr {abs($die_width / $die_height - 1.6) <= 0.03}] \
    [format "outline %.2f x %.2f um, aspect %.3f, long edge south" $die_width $die_height [expr {$die_width / $die_height}]]
  set text [format "utilization %.1f%% (%d flip-flops to swap, %d scan flip-flops)" [expr {100 * $utilization}] $flops \
    $scan_flops]
  if {$::env(STAGE) eq "floorplan"} {
    verdict [expr {abs($utilization - 0.54) <= 0.01}] "starting $text, target 54%"
  } else {
    verdict [expr {$utilization <= 0.62}] "placed $text, at most the placement density 62%"
  }

  # M6 bands: 2 um in every 6 um, over the whole width, and no supply strap in them
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} continue
    lappend bands [list [um [$box yMin]] [um [$box yMax]] [um [$box xMin]] [um [$box xMax]]]
  }
  set expected [expr {int(ceil(($die_height - 4.0) / 6.0))}]
  set bad_bands 0
  foreach band $bands {
    lassign $band low high west east
    set period_ok [expr {abs(fmod($low - 4.0, 6.0)) < 0.001 && abs($high - min($low + 2.0, $die_height)) < 0.001}]
    if {!$period_ok || $west > 0.001 || abs($east - $die_width) > 0.001} { incr bad_bands }
  }
  verdict [expr {[llength $bands] == $expected && !$bad_bands}] \
    "M6 bands for the top: [llength $bands] of $expected, $bad_bands misplaced"
  set straps_in_bands 0
  set straps 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
        incr straps
        foreach band $bands {
          if {[um [$box yMax]] > [lindex $band 0] && [um [$box yMin]] < [lindex $band 1]} { incr straps_in_bands }
        }
      }
    }
  }
  if {$::env(STAGE) eq "placed"} {
    verdict [expr {$straps > 0 && !$straps_in_bands}] "M6 straps: $straps, $straps_in_bands inside the bands"
  }

  # pins: AFE columns south, decisions north over the same columns
  set column_x {}
  set bad {}
  for {set k 0} {$k < 32} {incr k} {
    set column [concat [bus afe_sample [expr {6 * $k}] [expr {6 * $k + 5}]] [list "afe_margin\[$k\]"]]
    lappend bad {*}[edge_pins $column south M5 [mean_x $column] 0.7]
    lappend column_x [mean_x $column]
  }
  verdict [expr {![llength $bad]}] "AFE inputs on M5, south, seven together per column: [llength $bad] misplaced $bad"
  verdict [expr {$column_x eq [lsort -real $column_x]}] "AFE columns in symbol order, west to east"

  set centre [expr {$die_width / 2}]
  set names [concat {rx_clk_a rx_clk_b} [bus afe_interp_code 0 6] [bus afe_margin_phase 0 5] [bus afe_margin_offset 0 4]]
  set bad [edge_pins $names south M5 $centre 3.0]
  verdict [expr {![llength $bad]}] "rx clocks and AFE codes at the south centre: [llength $bad] misplaced $bad"

  set bad {}
  for {set k 0} {$k < 32} {incr k} {
    lappend bad {*}[edge_pins [bus dec_data [expr {2 * $k}] [expr {2 * $k + 1}]] north M5 [lindex $column_x $k] 0.7]
  }
  verdict [expr {![llength $bad]}] "decisions on M5, north, over their columns: [llength $bad] misplaced $bad"

  set bad [edge_pins {rx_clk_out} north M5 $centre 0.2]
  verdict [expr {![llength $bad]}] "rx_clk_out in the middle of the decision row"
  set names [concat [bus cfg_in_data 0 15] [bus cfg_out_data 0 15] {cfg_in_valid cfg_in_ready cfg_out_valid
    cfg_out_ready dec_valid core_clk core_rst_n rx_rst_n rate_sel scan_clk scan_en test_mode} [bus scan_in 0 5] \
    [bus scan_out 0 5]]
  set bad [edge_pins $names north M5 $centre 6.0]
  verdict [expr {![llength $bad]}] "link, control and test pins in the middle of the north edge: [llength $bad] misplaced"

  # routing layers: nothing above M6, supply pins on M6
  set high {}
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set supply [expr {[$term getSigType] in {POWER GROUND}}]
        if {$layer in {M7 M8 M9 Pad} || ($supply && $layer ne "M6")} { lappend high [$term getName] }
      }
    }
  }
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] in {M7 M8 M9 Pad}} { lappend high [$net getName] }
      }
    }
  }
  verdict [expr {![llength $high]}] "layers M1 to M6, supply pins on M6: [llength [lsort -unique $high]] above"

  # scan chains: from scan_in through SI and QN, across buffers, inverters and lockup latches, to scan_out
  set stitched 0
  foreach name [bus scan_out 0 5] {
    set net [[$block findBTerm $name] getNet]
    set driver ""
    while {$driver eq ""} {
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set driver [[$inst getMaster] getName]
        if {[regexp {^BUF} $driver]} {
          set net [[$inst findITerm A] getNet]
          set driver ""
        }
      }
    }
    if {![string match TIE* $driver]} { set stitched 1 }
  }
  if {!$stitched} {
    puts "note scan chains not stitched: scan_out is tied low, $flops flip-flops still plain"
  } else {
    set lengths {}
    for {set i 0} {$i < 6} {incr i} {
      set net [[$block findBTerm "scan_in\[$i\]"] getNet]
      set length 0
      set end ""
      set last ""
      while {$net ne "NULL" && $length <= 2000} {
        lassign [scan_successor $net 8] kind object
        if {$kind ne "flop"} {
          set end $object
          break
        }
        incr length
        set last [$object getName]
        set net [[$object findITerm QN] getNet]
      }
      lappend lengths $length
      set synchronizer [regexp {_sync/stage1} $last]
      verdict [expr {$end eq "scan_out\[$i\]" && $length <= 1000 && !$synchronizer}] \
        "chain $i: $length flip-flops, ends at [expr {$end eq "" ? "no port" : $end}][expr {$synchronizer ? " from a synchronizer's first stage" : ""}]"
    }
    verdict [expr {[tcl::mathop::+ {*}$lengths] == $scan_flops}] \
      "chains hold [tcl::mathop::+ {*}$lengths] of $scan_flops scan flip-flops"
  }
}

if {$::env(LEVEL) eq "rxeq_top"} {

  # lanes: a row of eight, unrotated, 4 um from the south edge
  set lanes {}
  for {set lane 0} {$lane < 8} {incr lane} { lappend lanes [$block findInst u_lane$lane] }
  set bad {}
  foreach inst $lanes {
    if {[$inst getOrient] ne "R0" || abs([um [[$inst getBBox] yMin]] - 4.0) > 0.05} { lappend bad [$inst getName] }
  }
  verdict [expr {![llength $bad]}] "lanes unrotated, 4 um from the south edge: [llength $bad] misplaced $bad"

  # macro row: SRAMs 0 to 3, lanes 0 to 7, SRAMs 4 to 7, west to east, every gap at most 10 um and the lane channels
  # at least 8 um
  set row {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {^u_lane(\d)$} $name -> index]} {
      set name "lane $index"
    } elseif {[regexp {^u_eyemap(\d)/} $name -> index]} {
      set name "SRAM $index"
    }
    lappend row [list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]] $name]
  }
  set row [lsort -real -index 0 $row]
  set order [lmap macro $row { lindex $macro 2 }]
  set expected {}
  foreach map {0 1 2 3} { lappend expected "SRAM $map" }
  foreach lane {0 1 2 3 4 5 6 7} { lappend expected "lane $lane" }
  foreach map {4 5 6 7} { lappend expected "SRAM $map" }
  verdict [expr {$order eq $expected}] "macro row west to east: [join $order {, }]"
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set gap [expr {[lindex $east 0] - [lindex $west 1]}]
    set pair "[lindex $west 2] to [lindex $east 2]"
    if {[string match lane* [lindex $west 2]] && [string match lane* [lindex $east 2]]} {
      verdict [expr {$gap >= 8.0 && $gap <= 10.0}] [format "lane channel, %s: %.3f um, from 8 to at most 10" $pair $gap]
    } else {
      verdict [expr {$gap > 0.0 && $gap <= 10.0}] [format "channel, %s: %.3f um, at most 10" $pair $gap]
    }
  }

  # SRAMs: maps 0 to 3 west of the lanes, 4 to 7 east, R0 or MY, pin edge towards the lanes' side of the group
  set west [um [[[lindex $lanes 0] getBBox] xMin]]
  set east [um [[[lindex $lanes end] getBBox] xMax]]
  for {set map 0} {$map < 8} {incr map} {
    set inst [$block findInst u_eyemap$map/u_sram/u_macro]
    set box [$inst getBBox]
    set pins_x 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        set pins_x [expr {$pins_x + [um $x]}]
        incr count
      }
    }
    set centre [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set pins_east [expr {$pins_x / $count > $centre}]
    set group_ok [expr {$map < 4 ? [um [$box xMax]] < $west && $pins_east : [um [$box xMin]] > $east && !$pins_east}]
    verdict [expr {$group_ok && [$inst getOrient] in {R0 MY}}] \
      "SRAM $map [$inst getOrient], pins on its [expr {$pins_east ? "east" : "west"}] edge"
  }

  # strip north of the lanes for the links and the decision lines
  set strip [expr {$die_height - [um [[[lindex $lanes 0] getBBox] yMax]]}]
  verdict [expr {$strip >= 10.0}] [format "strip north of the lanes %.2f um" $strip]
  if {$::env(STAGE) eq "placed"} {
    set macro_area 0.0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [um [[$inst getBBox] getDX]] * [um [[$inst getBBox] getDY]]}]
      }
    }
    puts [format "note utilization %.1f%% (cells %.0f um2, macros %.0f um2)" \
      [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area]
  }

  # routing layers: signal pins up to M7, supply pins on M9
  set bad {}
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set supply [expr {[$term getSigType] in {POWER GROUND}}]
        if {($supply && $layer ne "M9") || (!$supply && $layer ni {M5 M7})} { lappend bad [$term getName] }
      }
    }
  }
  verdict [expr {![llength $bad]}] "signal pins on M5 and M7, supply pins on M9: [llength [lsort -unique $bad]] elsewhere"
}

puts [expr {$failures ? "check_floorplan: $failures failed" : "check_floorplan: all passed"}]
exit [expr {$failures ? 1 : 0}]
