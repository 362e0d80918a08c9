# the lane row and its channels hold no standard cells: the region from the first lane's west edge to the last
# lane's east edge, over the lanes' height. the gaps beyond it belong to the engines of SRAMs 3 and 4.
proc lane_row_region {} {
  set region {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "rxeq_lane"} continue
    set box [$inst getBBox]
    set edges [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
    if {![llength $region]} {
      set region $edges
      continue
    }
    lassign $region left bottom right top
    lassign $edges x0 y0 x1 y1
    set region [list [expr {min($left, $x0)}] [expr {min($bottom, $y0)}] [expr {max($right, $x1)}] \
      [expr {max($top, $y1)}]]
  }
  lassign $region left bottom right top
  list $left $bottom $right $top
}

# cells over the lane row, or in the strip under it, move to the strip north of it before legalization, but for
# those on a net of a port or a macro pin on the south edge (the AFE ports' buffers), which go to the strip under the
# row.
# the legalizer alone put the repeaters of the long encoder nets into the lane channels at mid-height, and repair
# placed others on the strip under the row along their Steiner trees, so that the router joined them along the die's
# south edge on M2.
proc move_off_lane_row {} {
  lassign [lane_row_region] left bottom right top
  set core_bottom [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    if {$x < $left || $x >= $right || $y < $core_bottom || $y >= $top} continue
    set south 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach term [$net getBTerms] {
        if {[ord::dbu_to_microns [[$term getBBox] yMin]] < $bottom} { set south 1 }
      }
      foreach pin [$net getITerms] {
        if {[[[$pin getInst] getMaster] isBlock] && [ord::dbu_to_microns [[$pin getBBox] yMin]] < $bottom + 0.5} {
          set south 1
        }
      }
    }
    if {$south && $y < $bottom} continue
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set y [expr {$south ? $bottom - 1.08 - $height : $top + 1.08}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    incr moved
  }
  puts "moved $moved cells off the lane row"
}

# rows cut back to the region's edges, with whole sites left on either side
proc cut_rows_at_lane_row {} {
  set block [ord::get_db_block]
  lassign [lmap edge [lane_row_region] { ord::microns_to_dbu $edge }] left bottom right top
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} continue
    set name [$row getName]
    set site [$row getSite]
    set step [$row getSpacing]
    lassign [$row getOrigin] x y
    set orient [$row getOrient]
    set direction [$row getDirection]
    set end [$box xMax]
    odb::dbRow_destroy $row
    incr cut
    set west [expr {($left - $x) / $step}]
    if {$west > 0} { odb::dbRow_create $block ${name}_west $site $x $y $orient $direction $west $step }
    set start [expr {$x + (($right - $x + $step - 1) / $step) * $step}]
    set east [expr {($end - $start) / $step}]
    if {$east > 0} { odb::dbRow_create $block ${name}_east $site $start $y $orient $direction $east $step }
  }
  puts "cut $cut rows at the lane row"
}
