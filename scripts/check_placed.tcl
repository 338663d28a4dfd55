# ============================================================================
# check_placed.tcl : constraints, macros and supplies after placement
# ============================================================================

source [file join [file dirname [info script]] flow_settings.tcl]
source [file join [file dirname [info script]] .. flow outline.tcl]

set settings [flow_settings $::env(FLOW_VARS)]

set failures [list]

proc fail { message } {
  lappend ::failures $message
  puts "FAIL $message"
}

# Output of a command run in the caller's scope, with its error if it fails.
# with_output_to_variable is not used, because it drops errors.
proc logged { command } {
  sta::redirect_string_begin
  set status [catch { uplevel 1 $command } message]
  set output [sta::redirect_string_end]
  if { $status } {
    append output "\nERROR $message"
  }
  return $output
}

foreach library [flow_setting $settings LIB_FILES] {
  read_liberty $library
}
read_db $::env(DESIGN_ODB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set core  [l_outline [polygon_points [$block getCoreAreaPolygon]]]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The flow SDC is read afresh, so that a name that matches nothing shows as
# a warning of the reader.
set sdc_log [logged { read_sdc [flow_setting $settings SDC_FILE] }]
foreach line [split $sdc_log "\n"] {
  if { [regexp {WARNING|ERROR} $line] } {
    fail "SDC: $line"
  }
}

# Scan inputs stay open until the chains are stitched after placement. Only
# those count as unconstrained endpoints that may stand, and only while no
# net reaches them.
set open_scan_pins [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] in {SCD SCE} && [$iterm getNet] eq "NULL" } {
      dict set open_scan_pins [string map {\\ {}} [$iterm getName]] 1
    }
  }
}

set setup_log [logged { check_setup -verbose }]
set section ""
set exempt  0
foreach line [split $setup_log "\n"] {
  if { [regexp {^Warning: (.*)} $line -> section] } {
    if { ![string match "*unconstrained endpoints*" $section] } {
      fail "check_setup: $section"
    }
  } elseif { [regexp {^\s+(\S+)$} $line -> pin] && [string match "*unconstrained endpoints*" $section] } {
    if { [dict exists $open_scan_pins $pin] } {
      incr exempt
    } else {
      fail "unconstrained endpoint $pin"
    }
  } elseif { [regexp {ERROR} $line] } {
    fail "check_setup: $line"
  }
}
puts "Open scan inputs left as unconstrained endpoints until stitching: $exempt"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set grid      [$tech getManufacturingGrid]
set site      [[[lindex [$block getRows] 0] getSite] getWidth]
set left_dbu  [ord::microns_to_dbu [dict get $core left]]
set notch_x   [ord::microns_to_dbu [dict get $core notch_x]]
set notch_y   [ord::microns_to_dbu [dict get $core notch_y]]
set core_box  [list $left_dbu \
                    [ord::microns_to_dbu [dict get $core bottom]] \
                    [ord::microns_to_dbu [dict get $core right]] \
                    [ord::microns_to_dbu [dict get $core top]]]

set macros [list]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
if { [llength $macros] != 9 } {
  fail "[llength $macros] macros found, 9 expected"
}

lassign $core_box core_left core_bottom core_right core_top
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]

  if { [$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER} } {
    fail "$name is not placed"
  }
  if { [$box xMin] < $core_left || [$box yMin] < $core_bottom \
    || [$box xMax] > $core_right || [$box yMax] > $core_top } {
    fail "$name lies outside the core"
  }
  if { [$box xMax] > $notch_x && [$box yMax] > $notch_y } {
    fail "$name reaches into the notch"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 || ([$box xMin] - $left_dbu) % $site != 0 } {
    fail "$name is off the site or manufacturing grid"
  }
  if { [$inst getOrient] ni {R0 MX} } {
    fail "$name is placed [$inst getOrient], only R0 and MX are allowed"
  }
}

for { set i 0 } { $i < [llength $macros] } { incr i } {
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set first  [[lindex $macros $i] getBBox]
    set second [[lindex $macros $j] getBBox]
    if { [$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] \
      && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax] } {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Every supply pin of a cell is on a supply net of its kind.
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if { $kind ni {POWER GROUND} } {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $kind } {
      fail "[$iterm getName] is not on a $kind net"
    }
  }
}

# Every Metal4 supply shape of a macro carries a via from the Metal5 straps.
proc strap_vias { net } {
  set vias [list]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        continue
      }
      set via [$box getBlockVia]
      if { $via eq "NULL" } {
        set via [$box getTechVia]
      }
      if { [[$via getBottomLayer] getName] eq "Metal4" } {
        lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $vias
}

set vias [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    fail "No supply net $net_name"
    dict set vias $net_name {}
  } else {
    dict set vias $net_name [strap_vias $net]
  }
}

set macro_shapes 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL" } {
      continue
    }
    set net_vias [dict get $vias [[$iterm getNet] getName]]
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if { [$layer getName] ne "Metal4" } {
        continue
      }
      incr macro_shapes
      set reached 0
      foreach via $net_vias {
        lassign $via x1 y1 x2 y2
        if { $x1 < [$rect xMax] && [$rect xMin] < $x2 && $y1 < [$rect yMax] && [$rect yMin] < $y2 } {
          set reached 1
          break
        }
      }
      if { !$reached } {
        fail "[$iterm getName] has a shape at ([ord::dbu_to_microns [$rect xMin]],\
          [ord::dbu_to_microns [$rect yMin]]) that no strap reaches"
      }
    }
  }
}

# The grid itself and the fixed macros on it. Cells after global placement
# are not yet on their rows, so their rails are judged once legalized.
foreach net_name {VDD VSS} {
  if { [catch { check_power_grid -net $net_name -floorplanning } message] } {
    fail "check_power_grid $net_name: $message"
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

puts "Checked [llength $macros] macros, $supply_pins cell supply pins and $macro_shapes macro supply shapes"
if { [llength $failures] > 0 } {
  puts "check_placed: [llength $failures] failures"
  exit 1
}
puts "check_placed: passed"
