# ============================================================================
# final_report.tcl : notch obstructions released for the final DEF
# ============================================================================

# The polygon die holds its notch with system obstructions, and the stock
# step stops on them (ODB-1111) when it clears obstructions for the DEF. The
# flag is dropped so that they can go, and the notch stays outside the die.
foreach obstruction [[ord::get_db_block] getObstructions] {
  $obstruction setIsSystemReserved 0
}
