foreach name {TOP_NETLIST LANE_NETLIST CORNER MODE TOP_SPEF LANE_SPEF} {
  if {![info exists ::env($name)]} { fail "$name not set" }
}
set corner $::env(CORNER)
set mode $::env(MODE)
foreach file [list $::env(TOP_NETLIST) $::env(LANE_NETLIST) constraints/rxeq_top_$mode.sdc constraints/rxeq_lane_$mode.sdc] {
  if {![file exists $file]} { fail "$file missing" }
}

# kit views of every Vt flavour at the corner, and the SRAM's typical view
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    set view $library/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${stamp}.lib.gz
    if {![file exists $view]} { fail "$view missing" }
    read_liberty $view
  }
  set view $library/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  if {![file exists $view]} { fail "$view missing" }
  read_liberty $view
}
read_liberty $library/fakeram_256x128.lib

# the top with every lane linked from the lane's own netlist
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design rxeq_top
# a loop would stop the timer without an answer, so one fails the run. a netlist whose internal clock net carries a
# port's name closes such a loop through the port's buffer.
sta::redirect_string_begin
check_setup -loops -verbose
set loops [sta::redirect_string_end]
if {[regexp {combinational loop} $loops]} { fail "combinational loops in the linked netlists:\n$loops" }

set lane_instances [lsort [lmap cell [get_cells u_lane*] { get_full_name $cell }]]
if {[llength $lane_instances] != 8} { fail "[llength $lane_instances] lane instances linked, not 8" }

# parasitics of each level, the lanes' under their instances, read ahead of the constraints, whose port budgets
# count from the extracted clock arrival
if {$::env(TOP_SPEF) eq "none" || $::env(LANE_SPEF) eq "none"} {
  puts "note: no parasitics read, so wires have no delay"
} else {
  foreach file [list $::env(TOP_SPEF) $::env(LANE_SPEF)] {
    if {![file exists $file]} { fail "$file missing" }
  }
  read_spef $::env(TOP_SPEF)
  foreach lane_instance $lane_instances {
    read_spef -path $lane_instance $::env(LANE_SPEF)
  }
  puts "parasitics: $::env(TOP_SPEF), and $::env(LANE_SPEF) in each lane"
}

# constraint files statement by statement, so that some can be left out or changed
proc statements {sdc} {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set statement ""
  set result {}
  foreach line [split $text "\n"] {
    append statement $line "\n"
    if {![info complete $statement]} continue
    set command [string trim $statement]
    set statement ""
    if {$command ne "" && [string index $command 0] ne "#"} { lappend result $command }
  }
  return $result
}

proc apply_statement {command where} {
  if {[catch {uplevel #0 $command} message]} {
    current_instance
    fail "$where: $message, in: [string range $command 0 80]"
  }
}

# the constraint files set global variables of their own (lanes, lane, pin), so this script's names differ from theirs

# the top's constraints. those that cut arcs or hold values at the lanes' pins were written for the lane's timing
# model, and flat they would name hierarchical cells and pins, so they are left out. each lane's own constraints below
# hold its switch and its scan flip-flops instead. a value held on a lane's scan_en pin would reach its clock gates'
# SE here, and OpenSTA passes no edge through such a gate.
set left_out 0
foreach command [statements constraints/rxeq_top_$mode.sdc] {
  if {[regexp {^(set_disable_timing|set_case_analysis)} $command] && [regexp {get_(cells|pins) u_lane} $command]} {
    incr left_out
    continue
  }
  apply_statement $command rxeq_top_$mode.sdc
  if {[regexp {^create_(generated_)?clock} $command]} { set_propagated_clock [all_clocks] }
}
puts "top constraints: rxeq_top_$mode.sdc, $left_out statements on the lanes' timing model left out"

# each lane's own exceptions and case settings: the statements of its constraints that name no port, applied
# inside the lane with its clocks renamed as the top names them
set lane_statements {}
foreach command [statements constraints/rxeq_lane_$mode.sdc] {
  if {[lindex [split $command] 0] ni {set foreach set_case_analysis set_disable_timing set_max_delay set_false_path
    set_multicycle_path}} continue
  if {[regexp {get_ports|all_inputs|all_outputs|at_mean_arrival|create_clock|create_generated_clock} $command]} continue
  lappend lane_statements $command
}
foreach lane_instance $lane_instances {
  set lane_index [string range $lane_instance end end]
  current_instance $lane_instance
  foreach command $lane_statements {
    apply_statement [regsub -all {\mrx_clk_([ab])\M} $command "lane${lane_index}_rx_clk_\\1"] $lane_instance
  }
  current_instance
}
puts "lane constraints: [llength $lane_statements] statements of rxeq_lane_$mode.sdc applied in each of\
  [llength $lane_instances] lanes"

set_propagated_clock [all_clocks]
