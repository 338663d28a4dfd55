# ============================================================================
# bad_floorplan.tcl : placed database with a turned macro and a north pin
# ============================================================================

# Input for the placement and floorplan checks, which must reject it.
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]

# first bank turned R180 in place
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x32_c2_bm_bist" } {
    set bank [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setLocation [$bank xMax] [$bank yMax]
    puts "[$inst getName] turned R180"
    break
  }
}

# its Metal4 to Metal5 vias removed
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] && [$box xMin] >= [$bank xMin] && [$box xMax] <= [$bank xMax] \
        && [$box yMin] >= [$bank yMin] && [$box yMax] <= [$bank yMax] } {
        set via [$box getBlockVia]
        if { $via eq "NULL" } {
          set via [$box getTechVia]
        }
        if { [[$via getBottomLayer] getName] eq "Metal4" } {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
}
puts "$removed strap vias removed over the bank"

# clk moved to the north edge
set pin [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set depth [$box getDY]
set top [[$block getDieArea] yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 100000 [expr { $top - $depth }] [expr { 100000 + $width }] $top
puts "clk moved to (100, [ord::dbu_to_microns $top])"

write_db $::env(BAD_ODB)
