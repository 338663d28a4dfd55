# ============================================================================
# views.tcl : hand-off views of the routed block, one corner
# ============================================================================

source [file join [file dirname [info script]] .. scripts flow_settings.tcl]
source [file join [file dirname [info script]] outline.tcl]

set settings [flow_settings $::env(FLOW_VARS)]
set corner   $::env(VIEW_CORNER)
set folder   $::env(VIEWS_DIR)
set design   aberration_corrector
set start    [clock seconds]

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

# Only this corner's Liberty is loaded, because with several the fast model
# takes the slow clock-to-output.
foreach library [flow_setting $settings [string toupper $corner]_LIB_FILES] {
  read_liberty $library
}
read_db $::env(DESIGN_ODB)

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit's extraction rules hold one process corner, so the three SPEF
# files carry the same resistance and capacitance.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [flow_setting $settings RCX_RULES]
write_spef $folder/${design}_$corner.spef
read_spef $folder/${design}_$corner.spef

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

report_tns -digits 3
puts [format "VIEWS %s worst setup slack %.3f ns, worst hold slack %.3f ns" $corner \
  [expr { [sta::worst_slack_cmd max] * 1e9 }] [expr { [sta::worst_slack_cmd min] * 1e9 }]]

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------

# The SDC is written as read, with each port budget tied to the register
# that at_mean_arrival chose, so a reader needs no sign-off procedure.
if { $corner eq "typ" } {
  write_verilog -remove_cells [flow_setting $settings FILL_CELLS] $folder/$design.v
  write_sdc -no_timestamp $folder/$design.sdc
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# Input drivers are removed, because write_timing_model counts a driving cell
# into every arc (the clock's into every check and output delay), while the
# chip times its own driver into the model's pin capacitance. set_drive 0
# leaves the driving cell of the SDC in force in this OpenSTA, so the cell
# itself is cleared as well.
set_drive 0 [all_inputs]
foreach port [all_inputs] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
}

write_timing_model -library_name ${design}_$corner $folder/${design}_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if { $corner eq "typ" } {
  set block [ord::get_db_block]
  set die   [l_outline [polygon_points [$block getDieAreaPolygon]]]

  # The polygon die holds the notch with an obstruction on every layer, up to
  # TopMetal2, which the abstract would hand on to the chip. They are deleted
  # in this session only.
  set notch_left   [ord::microns_to_dbu [dict get $die notch_x]]
  set notch_bottom [ord::microns_to_dbu [dict get $die notch_y]]
  set deleted 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box xMin] >= $notch_left && [$box yMin] >= $notch_bottom } {
      odb::dbObstruction_destroy $obstruction
      incr deleted
    }
  }
  puts "VIEWS notch obstructions deleted: $deleted"

  write_abstract_lef -bloat_occupied_layers $folder/${design}_box.lef

  # write_abstract_lef covers each occupied layer with the bounding box of
  # the block's shapes, which reaches into the notch, and writes no outline.
  # Each obstruction is cut to the two legs of the L, and the legs are given
  # on the OVERLAP layer as well, so that the chip's placement checks can see
  # the notch.
  dict with die {}
  set legs [list \
    [list $left    $bottom $notch_x $top] \
    [list $notch_x $bottom $right   $notch_y]]

  set input   [open $folder/${design}_box.lef]
  set output  [open $folder/$design.lef w]
  set section ""
  set cut     0
  while { [gets $input line] >= 0 } {
    if { $line eq "  OBS" } {
      set section obstructions
    } elseif { $section eq "obstructions" && $line eq "  END" } {
      puts $output "    LAYER OVERLAP ;"
      foreach leg $legs {
        puts $output [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$leg]
      }
      set section ""
    } elseif { $section eq "obstructions" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1] } {
      foreach leg $legs {
        lassign $leg leg_x0 leg_y0 leg_x1 leg_y1
        set clipped [list [expr { max($x0, $leg_x0) }] [expr { max($y0, $leg_y0) }] \
                          [expr { min($x1, $leg_x1) }] [expr { min($y1, $leg_y1) }]]
        lassign $clipped clip_x0 clip_y0 clip_x1 clip_y1
        if { $clip_x1 > $clip_x0 && $clip_y1 > $clip_y0 } {
          puts $output [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$clipped]
        }
      }
      incr cut
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  file delete $folder/${design}_box.lef

  if { $cut == 0 } {
    error "abstract has no obstruction to cut to the L"
  }
  puts "VIEWS abstract: $cut obstructions cut to the L, OVERLAP added"
}

puts "VIEWS $corner done in [expr { [clock seconds] - $start }] s"
