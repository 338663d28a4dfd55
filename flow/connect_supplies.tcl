# ============================================================================
# connect_supplies.tcl : supply pins of cells added since the grid
# ============================================================================

# Port buffers and repair buffers come without supply connections, and the
# rules that pdn.tcl added are kept in the database.
global_connect
