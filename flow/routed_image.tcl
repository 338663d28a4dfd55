# ============================================================================
# routed_image.tcl : picture of the routed design
# ============================================================================

read_db $::env(DESIGN_ODB)

# Supply nets and fill are hidden, so that signal routing shows over the
# cells and macros.
save_image -width 1600 \
  -display_option {{Nets/Power false} {Nets/Ground false} {Instances/Physical/Fill cell false}} \
  $::env(IMAGE)
