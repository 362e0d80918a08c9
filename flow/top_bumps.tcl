read_db $::env(LEVEL_DIR)/6_final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set height [ord::dbu_to_microns [$die dy]]

# Each rail has a bump every 50 um in x and y. The M9 straps of a rail already stand 50 um apart, so every strap
# carries a column of bumps, in rows centred on the die. A bump pad is about 16 um across and takes current along
# that length of its strap, so it feeds the strap at three points 8 um apart rather than one.
set pitch 50.0
set pad_points {-8.0 0.0 8.0}
set rows [expr {max(1, int($height / $pitch))}]
set first_row [expr {($height - ($rows - 1) * $pitch) / 2}]

set out [open $::env(LEVEL_DIR)/6_bumps.toml w]
puts $out "\[power\]"
foreach net {VDD VSS} {
  set columns {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
        lappend columns [ord::dbu_to_microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]
      }
    }
  }
  set points {}
  foreach x [lsort -real -unique $columns] {
    for {set row 0} {$row < $rows} {incr row} {
      foreach offset $pad_points {
        lappend points [format {["M9", %.3f, %.3f]} $x [expr {$first_row + $row * $pitch + $offset}]]
      }
    }
  }
  puts $out "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  puts "$net: [llength [lsort -unique $columns]] bump columns, $rows rows, [llength $points] feed points"
}
close $out
