# ============================================================================
# hold_share.tcl : hold-buffer area against standard-cell area
# ============================================================================

# specification's limit, in percent of standard-cell area
set limit_pct 8.0

if { ![info exists ::env(DESIGN_ODB)] || $::env(DESIGN_ODB) eq "" } {
  error "DESIGN_ODB is not set"
}
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
if { $block eq "NULL" } {
  error "$::env(DESIGN_ODB) holds no design"
}

set failures [list]

proc fail { message } {
  lappend ::failures $message
  puts "FAIL $message"
}

proc area_um2 { master } {
  return [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Fill, decap and antenna cells carry no logic and are left out of the
# standard-cell area. Repair in OpenROAD names each hold buffer hold<N> in
# the module of the pin it serves and marks it as a timing cell, so a design
# register such as status_hold_segments never matches.
set cell_count 0
set cell_area  0.0
set hold_area  0.0
set hold_cells [dict create]
set tree_cells 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] \
    || [$master getType] in {CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* [$master getType]] } {
    continue
  }
  set area [area_um2 $master]
  incr cell_count
  set cell_area [expr { $cell_area + $area }]

  set leaf [lindex [split [$inst getName] /] end]
  if { [regexp {^hold[0-9]+$} $leaf] && [$inst getSourceType] eq "TIMING" } {
    set hold_area [expr { $hold_area + $area }]
    dict incr hold_cells [$master getName]
  }
  if { [string match clkbuf_* $leaf] } {
    incr tree_cells
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "Database             $::env(DESIGN_ODB)"
puts [format "Standard cells       %9d %12.1f um2" $cell_count $cell_area]
puts [format "Clock tree buffers   %9d" $tree_cells]

set hold_count 0
dict for {name count} $hold_cells {
  set area [expr { $count * [area_um2 [[ord::get_db] findMaster $name]] }]
  puts [format "Hold %-15s %9d %12.1f um2" $name $count $area]
  incr hold_count $count
  if { ![string match sg13g2_buf_* $name] } {
    fail "$count hold cells are $name, hold is fixed with buffers only"
  }
}

if { $cell_count == 0 } {
  fail "no standard cells in $::env(DESIGN_ODB)"
} else {
  set share [expr { 100.0 * $hold_area / $cell_area }]
  puts [format "Hold buffers         %9d %12.1f um2  %.2f%% of standard-cell area (limit %.1f%%)" \
    $hold_count $hold_area $share $limit_pct]
  if { $share >= $limit_pct } {
    fail [format "hold buffers take %.2f%% of standard-cell area, the limit is under %.1f%%" $share $limit_pct]
  }
}

# Hold repair runs after the tree is built, so a database without one has
# not been repaired yet and a zero share would mean nothing.
if { $tree_cells == 0 } {
  fail "no clock tree buffers (clkbuf_*), the database predates clock tree synthesis and hold repair"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if { [llength $failures] > 0 } {
  puts "hold_share: [llength $failures] failures"
  exit 1
}
puts "hold_share: passed"
