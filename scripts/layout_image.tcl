# ============================================================================
# layout_image.tcl : picture of the placed design
# ============================================================================

read_db $::env(DESIGN_ODB)

# Layers off, so that cells, macros and the outline show without the grid.
# A batch session takes one display option for the picture.
save_image -width 1600 -display_option {Layers/* false} $::env(IMAGE)
