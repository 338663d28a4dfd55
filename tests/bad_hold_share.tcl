# ============================================================================
# bad_hold_share.tcl : databases with too many hold buffers, and no cells
# ============================================================================

# Inputs for hold_share.tcl, which must reject both. BAD_ODB gets unconnected
# sg13g2_buf_1 named and marked as the repair names its hold buffers, until
# they cover 9% of standard-cell area. EMPTY_ODB keeps only the macros.
read_db $::env(DESIGN_ODB)
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_1]

proc area_um2 { master } {
  return [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
}

set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if { [$cell isBlock] || [$cell isFiller] \
    || [$cell getType] in {CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* [$cell getType]] } {
    continue
  }
  set cell_area [expr { $cell_area + [area_um2 $cell] }]
  if { [regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]] && [$inst getSourceType] eq "TIMING" } {
    set hold_area [expr { $hold_area + [area_um2 $cell] }]
  }
}

# Added area a counts on both sides of the share: (h + a) / (c + a) = 0.09
set target 0.09
set needed [expr { int(ceil(($target * $cell_area - $hold_area) / ((1.0 - $target) * [area_um2 $master]))) }]
set added 0
for { set index 900000 } { $added < $needed } { incr index } {
  if { [$block findInst hold$index] ne "NULL" } {
    continue
  }
  set buffer [odb::dbInst_create $block $master hold$index]
  $buffer setSourceType TIMING
  incr added
}
puts "$added hold buffers added"
write_db $::env(BAD_ODB)

# macros only
set removed 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "$removed standard cells removed"
write_db $::env(EMPTY_ODB)
