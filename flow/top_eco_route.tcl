# detailed route of the top's ECO, each attempt in an openroad session of its own
#
# the router can stop with DRT-1231 (a pin without an access point) on a scan pin beside a new hold buffer, on a net
# that the ECO did not touch (runs 34 and 35). an attempt that stops so names the pins. the next attempt starts again
# from the ECO's database and first drops the wires of those pins' nets and of the signal nets of the cells around
# them, one row above and below included. dropping every signal wire in the same session after the error (run 35)
# left 492 faults that the later passes did not touch, so no attempt goes on in the session that failed.
# a route that ends with faults gets one more detailed route in a new session, which took run 35's 492 faults to 263
# in its first pass.

set level_dir $::env(LEVEL_DIR)
set source $level_dir/$::env(SOURCE).odb
set result $level_dir/$::env(RESULT).odb
set nets_file $level_dir/$::env(RESULT)_reroute_nets.txt
set status_file $level_dir/$::env(RESULT)_status.txt
set drc_report $level_dir/$::env(RESULT)_drc.rpt

proc faults {report} {
  set channel [open $report]
  set count [regexp -all {violation type:} [read $channel]]
  close $channel
  return $count
}

# ---- one attempt: read, drop the listed nets' wires, route, write the status ----
if {[info exists ::env(ECO_ROUTE_FROM)]} {
  read_db $::env(ECO_ROUTE_FROM)
  set block [ord::get_db_block]
  set dropped 0
  set channel [open $nets_file]
  foreach name [split [string trim [read $channel]] "\n"] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "net $name of the list is not in the database" }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  close $channel
  puts "eco route: $dropped listed nets lose their wires"

  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $drc_report -drc_report_iter_step 4 -droute_end_iter 7 -verbose 1
  } message]
  set log [utl::teeStringEnd]
  set status [open $status_file w]
  if {$failed} {
    set blocked {}
    foreach {all pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
      lappend blocked $pin
    }
    if {[llength $blocked] == 0} {
      close $status
      error "detailed routing failed: $message"
    }
    # the pins' nets and the signal nets of the cells within 1 um of the pin's cell, one row above and below included
    set micron [$block getDbUnitsPerMicron]
    set reach_x $micron
    set reach_y [expr {$micron * 27 / 100}]
    set nets {}
    foreach pin $blocked {
      set cut [string last / $pin]
      set inst_name [string range $pin 0 [expr {$cut - 1}]]
      set term_name [string range $pin [expr {$cut + 1}] end]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
      if {$inst eq "NULL"} { error "cell $inst_name of pin $pin is not in the database" }
      set iterm [$inst findITerm $term_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "pin $pin has no net" }
      dict set nets [[$iterm getNet] getName] 1
      set box [$inst getBBox]
      set x0 [expr {[$box xMin] - $reach_x}]
      set x1 [expr {[$box xMax] + $reach_x}]
      set y0 [expr {[$box yMin] - $reach_y}]
      set y1 [expr {[$box yMax] + $reach_y}]
      set beside 0
      foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMin] > $x1 || [$other_box xMax] < $x0 || [$other_box yMin] > $y1 || [$other_box yMax] < $y0} {
          continue
        }
        foreach other_iterm [$other getITerms] {
          set net [$other_iterm getNet]
          if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
          if {![dict exists $nets [$net getName]]} {
            dict set nets [$net getName] 1
            incr beside
          }
        }
      }
      puts "eco route: $pin has no access point, its net and $beside nets around it to route again"
    }
    puts $status "blocked [llength $blocked]"
    close $status
    set channel [open $nets_file a]
    foreach name [dict keys $nets] { puts $channel $name }
    close $channel
    exit
  }
  if {![design_is_routed -verbose]} {
    close $status
    error "nets are left without routing"
  }
  check_antennas
  report_design_area
  write_db $result
  puts $status "routed [faults $drc_report]"
  close $status
  exit
}

# ---- the stage: attempts, each in a session of its own ----
proc attempt {from} {
  global status_file
  file delete -force $status_file
  exec env ECO_ROUTE_FROM=$from openroad -no_init -exit -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr
  if {![file exists $status_file]} { error "the route session wrote no status" }
  set channel [open $status_file]
  set status [string trim [read $channel]]
  close $channel
  puts "eco route: attempt from [file tail $from]: $status"
  return $status
}

set channel [open $nets_file w]
close $channel
set attempts 3
for {set count 1} {$count <= $attempts} {incr count} {
  set status [attempt $source]
  if {[lindex $status 0] eq "routed"} break
  if {$count == $attempts} { error "pins without an access point after $attempts attempts" }
}
if {[lindex $status 1] > 0} {
  file copy -force $drc_report $level_dir/$::env(RESULT)_drc_first.rpt
  set channel [open $nets_file w]
  close $channel
  set status [attempt $result]
}
puts "eco route: [lindex $status 1] faults left"
