# ============================================================================
# compare_pins.tcl : block pins of a design against a reference
# ============================================================================

source [file join [file dirname [info script]] .. flow outline.tcl]

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

foreach variable {REFERENCE_ODB DESIGN_ODB PIN_TABLE} {
  if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
    puts "PINS FAIL: $variable is not set"
    exit 1
  }
}
foreach variable {REFERENCE_ODB DESIGN_ODB} {
  if { ![file isfile $::env($variable)] } {
    puts "PINS FAIL: no database at $::env($variable)"
    exit 1
  }
}

# The design goes into the main database, so that ord::dbu_to_microns
# follows its technology.
read_db $::env(DESIGN_ODB)
set design_block [ord::get_db_block]

set reference_db [odb::dbDatabase_create]
odb::read_db $reference_db $::env(REFERENCE_ODB)
set reference_block [[$reference_db getChip] getBlock]

# ----------------------------------------------------------------------------
# Pin shapes
# ----------------------------------------------------------------------------

# Outline of a die as a dict of left, bottom, right, top, notch_x and
# notch_y. A rectangle gets its northeast corner as the notch.
proc die_outline { block } {
  set points [polygon_points [$block getDieAreaPolygon]]
  if { [llength $points] != 8 } {
    return [l_outline $points]
  }
  set die [$block getDieArea]
  set left   [ord::dbu_to_microns [$die xMin]]
  set bottom [ord::dbu_to_microns [$die yMin]]
  set right  [ord::dbu_to_microns [$die xMax]]
  set top    [ord::dbu_to_microns [$die yMax]]
  return [dict create left $left bottom $bottom right $right top $top notch_x $right notch_y $top]
}

# Every pin shape of every block terminal, as a dict from terminal name to a
# sorted list of "layer edge x1 y1 x2 y2". The notch edges are named as sides
# of the notch: notch_south runs along its floor and notch_west up its wall.
proc pin_shapes { block } {
  set outline [die_outline $block]
  set pins    [dict create]
  foreach bterm [$block getBTerms] {
    set shapes [list]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x1 [ord::dbu_to_microns [$box xMin]]
        set y1 [ord::dbu_to_microns [$box yMin]]
        set x2 [ord::dbu_to_microns [$box xMax]]
        set y2 [ord::dbu_to_microns [$box yMax]]
        dict with outline {
          if { $x1 == $left } {
            set edge west
          } elseif { $y1 == $bottom } {
            set edge south
          } elseif { $x2 == $right && $y2 <= $notch_y } {
            set edge east
          } elseif { $y2 == $top && $x2 <= $notch_x } {
            set edge north
          } elseif { $y2 == $notch_y && $x1 >= $notch_x } {
            set edge notch_south
          } elseif { $x2 == $notch_x && $y1 >= $notch_y } {
            set edge notch_west
          } else {
            set edge inside
          }
        }
        lappend shapes [format "%s %s %.3f %.3f %.3f %.3f" \
          [[$box getTechLayer] getName] $edge $x1 $y1 $x2 $y2]
      }
    }
    dict set pins [$bterm getName] [lsort $shapes]
  }
  return $pins
}

set reference_pins [pin_shapes $reference_block]
set design_pins    [pin_shapes $design_block]

foreach {label pins path} [list reference $reference_pins $::env(REFERENCE_ODB) \
                                design    $design_pins    $::env(DESIGN_ODB)] {
  if { [dict size $pins] == 0 } {
    puts "PINS FAIL: no pins in the $label database $path"
    exit 1
  }
}
puts "Pins: [dict size $reference_pins] in $::env(REFERENCE_ODB)"
puts "Pins: [dict size $design_pins] in $::env(DESIGN_ODB)"

# ----------------------------------------------------------------------------
# Pin table of the design
# ----------------------------------------------------------------------------

set table [open $::env(PIN_TABLE) w]
puts $table "# pins of $::env(DESIGN_ODB)"
puts $table "# outline [polygon_points [$design_block getDieAreaPolygon]]"
puts $table [format "# %-22s %-10s %-12s %10s %10s %10s %10s" pin layer edge x1 y1 x2 y2]
set shape_count 0
foreach name [lsort -dictionary [dict keys $design_pins]] {
  foreach shape [dict get $design_pins $name] {
    puts $table [format "%-24s %-10s %-12s %10.3f %10.3f %10.3f %10.3f" $name {*}$shape]
    incr shape_count
  }
}
close $table
puts "Pin table: $shape_count shapes in $::env(PIN_TABLE)"

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set differences 0

set reference_outline [polygon_points [$reference_block getDieAreaPolygon]]
set design_outline    [polygon_points [$design_block getDieAreaPolygon]]
if { $reference_outline ne $design_outline } {
  puts "FAIL outline: reference {$reference_outline}, design {$design_outline}"
  incr differences
}

# A terminal with one shape on each side gets one line with both, so that a
# moved pin reads as a move.
set names [lsort -dictionary -unique [concat [dict keys $reference_pins] [dict keys $design_pins]]]
foreach name $names {
  if { ![dict exists $design_pins $name] } {
    puts "FAIL $name: in the reference only"
    incr differences
    continue
  }
  if { ![dict exists $reference_pins $name] } {
    puts "FAIL $name: in the design only"
    incr differences
    continue
  }
  set reference_shapes [dict get $reference_pins $name]
  set design_shapes    [dict get $design_pins $name]
  if { $reference_shapes eq $design_shapes } {
    continue
  }
  if { [llength $reference_shapes] == 1 && [llength $design_shapes] == 1 } {
    puts "FAIL $name: reference [lindex $reference_shapes 0], design [lindex $design_shapes 0]"
    incr differences
    continue
  }
  foreach shape $reference_shapes {
    if { $shape ni $design_shapes } {
      puts "FAIL $name: reference shape $shape missing in the design"
      incr differences
    }
  }
  foreach shape $design_shapes {
    if { $shape ni $reference_shapes } {
      puts "FAIL $name: design shape $shape missing in the reference"
      incr differences
    }
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if { $differences > 0 } {
  puts "PINS FAIL: $differences differences"
  exit 1
}
puts "PINS PASS: [dict size $design_pins] pins equal in name, layer, edge and coordinates ($shape_count shapes)"
