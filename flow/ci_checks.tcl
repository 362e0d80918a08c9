source flow/platform.tcl
read_db $::env(LEVEL_DIR)/4_2_scan_stitch.odb
set block [ord::get_db_block]
set failures {}

# every SDC name matches an object
set sdc constraints/$::env(DESIGN)_$::env(MODE).sdc
tee -variable sdc_log [list read_sdc $sdc]
foreach line [split $sdc_log "\n"] {
  if {[regexp {(WARNING|ERROR) STA} $line]} { lappend failures "sdc: $line" }
}

# every endpoint constrained, one clock a register
# OpenSTA counts two kinds of endpoint as unconstrained that are not: the forwarded clock's port, and an endpoint
# that only a set_max_delay bounds.
tee -variable setup_log [list check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
  -generated_clocks]
set listing ""
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: There (are|is) \d+ unconstrained} $line]} {
    set listing unconstrained
  } elseif {[regexp {^Warning} $line]} {
    set listing ""
    lappend failures "check_setup: $line"
  } elseif {$listing eq "unconstrained" && [regexp {^\s+(\S+)$} $line -> name]} {
    set port [get_ports -quiet $name]
    if {[llength $port] && [llength [get_clocks -quiet $name]]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { lappend failures "unconstrained endpoint: $name"; continue }
    set bounded 0
    foreach end [find_timing_paths -to $pin -path_delay max] {
      if {[$end is_path_delay]} { set bounded 1 }
    }
    if {!$bounded} { lappend failures "unconstrained endpoint: $name" }
  }
}

# every register clocked, and in shift every scan flip-flop on its scan input
# a case value that reaches a clock gate's SE leaves the registers behind the gate without a clock edge, and one on
# the flip-flops' SE pins that matches nothing lets shift time the functional inputs. neither gives a warning.
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "-INF" || abs($arrival) > 1e9} { lappend failures "unclocked register: [get_full_name $pin]" }
}
if {$::env(MODE) eq "shift"} {
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"] {
    if {[sta::pin_sim_logic_value $pin] ne "1"} { lappend failures "scan enable: [get_full_name $pin] is not held at 1" }
  }
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net -floorplanning } message]} { lappend failures "supply: $net $message" }
}

# macros: placed, fixed, on the grid, inside the core, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend failures "macro: $name is not fixed" }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend failures "macro: $name is off the grid" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
      [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] &&
        [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

foreach failure $failures { puts "FAIL $failure" }
puts "$::env(DESIGN) $::env(MODE): [llength $macros] macros, [llength $failures] failures"
exit [expr {[llength $failures] ? 1 : 0}]
