# ============================================================================
# netlist_size.tcl : standard cells and their area in a database
# ============================================================================

if { ![info exists ::env(DESIGN_ODB)] || $::env(DESIGN_ODB) eq "" } {
  error "DESIGN_ODB is not set"
}

read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
if { $block eq "NULL" } {
  error "$::env(DESIGN_ODB) holds no design"
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Macros, taps, fill and antenna cells are left out. Buffers are counted
# apart, since synthesis and repair add them in numbers that follow the
# flow's settings rather than the logic.
set cells 0
set area  0.0
set buffers 0
set buffer_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if { [$master isBlock] || [$master getType] ne "CORE" || [regexp {tap|fill|decap|antenna} $name] } {
    continue
  }
  set cell_area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  incr cells
  set area [expr { $area + $cell_area }]
  if { [regexp {^sg13g2_buf_} $name] } {
    incr buffers
    set buffer_area [expr { $buffer_area + $cell_area }]
  }
}
if { $cells == 0 } {
  error "no standard cell in $::env(DESIGN_ODB)"
}
puts [format "SIZE cells %d, area %.0f um2; buffers %d, %.0f um2; without buffers %d, %.0f um2" \
  $cells $area $buffers $buffer_area [expr { $cells - $buffers }] [expr { $area - $buffer_area }]]
