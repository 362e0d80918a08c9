set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "SS"}]
set_thread_count $::env(NUM_CORES)
source $platform_dir/liberty_suppressions.tcl

# kit views for the Vt flavours in use, the first giving flip-flops, taps and buffers
set vt [string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavour $::env(ASAP7_USE_VT) {
  set tag [string map {VT ""} $flavour]
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${stamp}.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}

# macros of the level
if {[info exists ::env(MACRO_LEF)]} { lappend lef_files {*}$::env(MACRO_LEF) }
if {[info exists ::env(MACRO_LIB_$corner)]} {
  foreach view $::env(MACRO_LIB_$corner) { read_liberty $view }
}
