# ============================================================================
# routed_image.tcl : picture of the routed design
# ============================================================================

read_db $::env(DESIGN_ODB)

# A batch session takes one display option for the picture, so the fill
# cells, which hide the routing under them, are the one left out.
save_image -width 1600 -display_option {{Instances/Physical/Fill cell} false} $::env(IMAGE)
