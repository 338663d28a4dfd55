# ============================================================================
# bad_pins.tcl : database with one pin moved and one relayered
# ============================================================================

# Input for compare_pins.tcl, which must name both pins against the source.
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# in_data[0] one Metal3 track north along the west edge
set pin   [lindex [[$block findBTerm {in_data[0]}] getBPins] 0]
set box   [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set pitch [$layer getPitch]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x1 [expr { $y1 + $pitch }] $x2 [expr { $y2 + $pitch }]
puts "in_data\[0\] moved north by [ord::dbu_to_microns $pitch] um"

# clk from Metal4 to Metal5 in place
set pin [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
odb::dbBox_destroy $box
odb::dbBox_create $pin [$tech findLayer Metal5] $x1 $y1 $x2 $y2
puts "clk moved to Metal5"

write_db $::env(BAD_ODB)
