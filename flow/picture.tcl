read_db $::env(DB)
set block [ord::get_db_block]
set units $::env(UNITS)
set out [open $::env(BOXES) w]

# outline, cells by the first pattern of UNITS that matches, pins, M6 bands and straps, in microns
proc box {kind rect} {
  global out
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [ord::dbu_to_microns [$rect xMin]] [ord::dbu_to_microns [$rect yMin]] \
    [ord::dbu_to_microns [$rect xMax]] [ord::dbu_to_microns [$rect yMax]]]
}
foreach unit $units { puts $out "unit $unit" }
box die [$block getDieArea]
foreach inst [$block getInsts] {
  set kind other
  foreach unit $units {
    if {[string match $unit [$inst getName]]} {
      set kind $unit
      break
    }
  }
  if {[[$inst getMaster] isBlock]} { set kind macro }
  box $kind [$inst getBBox]
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] { box pin $shape }
  }
}
foreach obstruction [$block getObstructions] { box band [$obstruction getBBox] }
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M6"} { box strap $shape }
    }
  }
}
close $out
