proc add_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc add_buffer {name cell x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  if {$input ne ""} { [$inst findITerm A] connect $input }
  [$inst findITerm Y] connect $output
  return $inst
}

proc sta_pin {iterm} {
  sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc midrange {pins} {
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  expr {([tcl::mathfunc::max {*}$arrivals] + [tcl::mathfunc::min {*}$arrivals]) / 2.0}
}

# a clock's early and late clock tree paths inside the lane, from its view
proc lane_tree_paths {view pin} {
  set file [open $view]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} { error "$view has no pin $pin" }
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"} $side]
    if {![regexp -start $start $pattern $text -> $side]} { error "$view has no $side clock tree path at $pin" }
  }
  list $min $max
}

# a clock's latency inside the lane: the middle of the view's early and late clock tree paths at its pin
proc lane_latency {view pin} {
  lassign [lane_tree_paths $view $pin] min max
  expr {($min + $max) / 2.0}
}

# scan_clk's latency to the lane's core registers. the shift view's paths at scan_clk span the rx tree as well, but
# its earliest path is the core side's, which shares the core_clk tree behind the lane's test mux, so scan_clk differs
# from core_clk by their earliest paths alone (33 ps in run 39).
proc lane_scan_latency {view} {
  lassign [lane_tree_paths $view core_clk] core_min core_max
  set shift_view [regsub {\.lib$} $view _shift.lib]
  lassign [lane_tree_paths $shift_view scan_clk] scan_min
  set lead_in [expr {$scan_min - $core_min}]
  if {$lead_in < 0 || $lead_in > 100} {
    error [format "scan_clk reaches the lane's core side %.1f ps after core_clk" $lead_in]
  }
  expr {($core_min + $core_max) / 2.0 + $lead_in}
}
