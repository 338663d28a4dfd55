# ============================================================================
# floorplan.tcl : unit cell counts, scan replacement, notch rows
# ============================================================================

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cells per unit
# ----------------------------------------------------------------------------

# Taken here because the ABC buffers are gone and scan is not yet in, so the
# count is the synthesized logic that sizes MACS_PER_LANE.
set unit_cells [dict create]
set unit_area  [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set path [split [$inst getName] /]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  set units [list "(block)"]
  if { [llength $path] > 1 } {
    lappend units [lindex $path 0]
  }
  if { [llength $path] > 2 } {
    lappend units [join [lrange $path 0 1] /]
  }
  foreach unit $units {
    dict incr unit_cells $unit
    if { ![dict exists $unit_area $unit] } {
      dict set unit_area $unit 0.0
    }
    dict set unit_area $unit [expr { [dict get $unit_area $unit] + $area }]
  }
}

set report [open $::env(REPORTS_DIR)/2_unit_cells.rpt w]
puts $report [format "%-60s %9s %12s" "Unit instance" "Cells" "Area (um2)"]
foreach unit [lsort -dictionary [dict keys $unit_cells]] {
  puts $report [format "%-60s %9d %12.0f" $unit [dict get $unit_cells $unit] [dict get $unit_area $unit]]
}
close $report
utl::info FLW 901 "Standard cells before scan: [dict get $unit_cells (block)]"

# ----------------------------------------------------------------------------
# Scan replacement
# ----------------------------------------------------------------------------

# Runs before the power grid, because scan_replace fails on a database that
# holds one. Chains are stitched after placement.
scan_replace

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------

set core [l_outline [polygon_points [$block getCoreAreaPolygon]]]

# The polygon die gives rows only inside the L, and a row in the notch would
# let the placer fill the other block's area.
set notch_x_dbu [ord::microns_to_dbu [dict get $core notch_x]]
set notch_y_dbu [ord::microns_to_dbu [dict get $core notch_y]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMax] > $notch_x_dbu && [$box yMax] > $notch_y_dbu } {
    utl::error FLW 903 "Row [$row getName] reaches into the notch"
  }
}
