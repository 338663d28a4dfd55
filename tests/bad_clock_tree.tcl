# ============================================================================
# bad_clock_tree.tcl : database with one register clocked late
# ============================================================================

# Input for clock_report.tcl, which must reject it. Twenty sg13g2_buf_1 are
# chained in front of the clock pin of one result_port register, about 2 ns
# at the slow corner.
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set chain_length 20

set register NULL
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if { [string match result_port/* [$inst getName]] && [[$inst getMaster] isSequential] \
    && $clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" } {
    set register $inst
    break
  }
}
if { $register eq "NULL" } {
  error "no clocked register in result_port"
}

set master    [[ord::get_db] findMaster sg13g2_buf_1]
set clock_pin [$register findITerm CLK]
set feed      [$clock_pin getNet]
lassign [$register getLocation] x y
$clock_pin disconnect

for { set index 0 } { $index < $chain_length } { incr index } {
  set buffer [odb::dbInst_create $block $master skew_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set feed [odb::dbNet_create $block skew_net_$index]
  [$buffer findITerm X] connect $feed
}
$clock_pin connect $feed

puts "[$register getName] clocked through $chain_length sg13g2_buf_1"
write_db $::env(BAD_ODB)
