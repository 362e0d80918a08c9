set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt [string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
set_thread_count $::env(NUM_CORES)
source $platform_dir/liberty_suppressions.tcl

# slow corner for setup, fast corner for hold, both in one session for repair
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach flavour $::env(ASAP7_USE_VT) {
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${stamp}.lib.gz
    }
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  }
}
