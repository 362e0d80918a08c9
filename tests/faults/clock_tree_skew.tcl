source flow/platform.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt]

# one leaf of the rx tree: a scan flip-flop on a clock net that the tree builder made
set leaf ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && [string match clknet* [$net getName]]} {
    set leaf $inst
    break
  }
}
if {$leaf eq ""} {
  puts "FAIL skewed leaf: no flip-flop on a tree net in $::env(DB)"
  exit 1
}

# six buffers in a row between its tree net and its clock pin
set clock_pin [$leaf findITerm CLK]
set net [$clock_pin getNet]
for {set index 0} {$index < 6} {incr index} {
  set buffer [odb::dbInst_create $block $buffer_master skew_buffer_$index]
  set next [odb::dbNet_create $block skew_net_$index]
  $next setSigType CLOCK
  $clock_pin disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $next
  $clock_pin connect $next
  $buffer setLocation {*}[$leaf getLocation]
  $buffer setPlacementStatus PLACED
  set net $next
}
puts "skewed leaf: six buffers ahead of [$leaf getName]/CLK"
write_db $::env(OUT)
