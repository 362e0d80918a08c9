source flow/platform.tcl
foreach lef $lef_files { read_lef $lef }
read_verilog $::env(LEVEL_DIR)/1_synth.v
link_design rxeq_top
read_sdc constraints/rxeq_top_func_a.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_master [$db findMaster rxeq_lane]
set sram_master [$db findMaster fakeram_256x128]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]

# macro origins step by 0.432 um, a whole number of M5 tracks and of sites, so that the lanes' pins stay on the
# top's tracks. SRAM origins sit on the M4 pitch for their pins.
proc snap {value} { expr {ceil($value / 0.432 - 1e-9) * 0.432} }
proc snap_down {value} { expr {floor($value / 0.432 + 1e-9) * 0.432} }

# row of lanes 4 um from the south edge, 8 um channels, SRAM groups at both ends
# every gap between neighbouring macros in the row is at most 10 um. each SRAM's engine stands in the gap on its pin
# side, so the gaps at the row's ends, between SRAM 3 and lane 0 and between lane 7 and SRAM 4, are engine channels
# as wide as the grid allows under the limit.
set margin 1.08
set lane_y 4.0
set lane_channel 8.0
set engine_channel 9.936
set channel_limit 10.0
set strip 12.0
set sram_y 4.032
set sram_step [expr {$sram_width + $engine_channel}]
set first_lane_x [snap_down [expr {$margin + 3 * $sram_step + $sram_width + $channel_limit}]]
set lane_pitch [snap [expr {$lane_width + $lane_channel}]]
set east_group_x [snap_down [expr {$first_lane_x + 7 * $lane_pitch + $lane_width + $channel_limit}]]
set core_width [expr {ceil(($east_group_x + 3 * $sram_step + $sram_width - $margin) / 0.054 - 1e-9) * 0.054}]
set core_height [expr {ceil(($lane_y + $lane_height + $strip - $margin) / 0.27) * 0.27}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: die %.2f x %.2f um, lane pitch %.3f um, first lane at %.3f um" $die_width $die_height \
  $lane_pitch $first_lane_x]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

proc place_fixed {name x y orientation} {
  global block dbu
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# lanes, unrotated
for {set lane 0} {$lane < 8} {incr lane} {
  place_fixed u_lane$lane [expr {$first_lane_x + $lane * $lane_pitch}] $lane_y R0
}

# SRAMs: the kit's macro has its pins on its west edge, so the west group is mirrored to face its engines
for {set map 0} {$map < 4} {incr map} {
  place_fixed u_eyemap$map/u_sram/u_macro [expr {$margin + $map * $sram_step}] $sram_y MY
  place_fixed u_eyemap[expr {$map + 4}]/u_sram/u_macro [expr {$east_group_x + $map * $sram_step}] $sram_y R0
}

# pins: each lane's AFE and clock pins under it, its decision, rate and reset pins over it, on the lane's own x
set pin_length 0.096
for {set lane 0} {$lane < 8} {incr lane} {
  set lane_inst [$block findInst u_lane$lane]
  set lane_x [ord::dbu_to_microns [[$lane_inst getBBox] xMin]]
  foreach mterm [$lane_master getMTerms] {
    set term [$block findBTerm "lane${lane}_[$mterm getName]"]
    if {$term eq "NULL"} continue
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set x [expr {$lane_x + [ord::dbu_to_microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]}]
    set south [expr {[$shape yMin] == 0}]
    set y [expr {$south ? $pin_length / 2 : $die_height - $pin_length / 2}]
    place_pin -pin_name [$term getName] -layer M5 -location [list $x $y] -pin_size [list 0.024 $pin_length] \
      -placed_status
  }
}

# common pins on M7 at the north centre, clear of the lanes' M5 pins below
set common {}
foreach term [$block getBTerms] {
  if {![llength [$term getBPins]] && [$term getSigType] ni {POWER GROUND}} { lappend common [$term getName] }
}
set common [lsort -dictionary $common]
set x [expr {$die_width / 2 - ([llength $common] - 1) * 0.256 / 2}]
foreach name $common {
  set on_track [expr {0.016 + round(($x - 0.016) / 0.064) * 0.064}]
  place_pin -pin_name $name -layer M7 -location [list $on_track [expr {$die_height - $pin_length / 2}]] \
    -pin_size [list 0.032 $pin_length] -placed_status
  set x [expr {$x + 0.256}]
}

# rows cut around the macros, then taps
cut_rows -halo_width_x 1.08 -halo_width_y 1.08
source flow/top_lane_row.tcl
cut_rows_at_lane_row
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$vt -endcap_master TAPCELL_ASAP7_75t_$vt

write_db $::env(LEVEL_DIR)/2_floorplan.odb
