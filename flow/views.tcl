# ============================================================================
# views.tcl : hand-off views of the routed block, one corner and mode
# ============================================================================

source [file join [file dirname [info script]] .. scripts flow_settings.tcl]
source [file join [file dirname [info script]] outline.tcl]

set settings [flow_settings $::env(FLOW_VARS)]
set corner   $::env(VIEW_CORNER)
set mode     $::env(VIEW_MODE)
set role     $::env(VIEW_ROLE)
set folder   $::env(VIEWS_DIR)
set project  [file normalize [file join [file dirname [info script]] ..]]
set design   aberration_corrector
set start    [clock seconds]

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

# Only this corner's Liberty is loaded, because with several the fast model
# takes the slow clock-to-output. LIBERTY_DIR names the standard-cell
# revision (scripts/flow_settings.tcl).
foreach library [corner_libraries $settings $corner] {
  if { [string match sg13g2_stdcell_* [file tail $library]] } {
    puts "VIEWS liberty [file tail $library] revision [liberty_revision $library]"
  }
  read_liberty $library
}
read_db $::env(DESIGN_ODB)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit's extraction rules hold one process corner. Each corner takes them
# as the ECO stage and the sign-off do, with every capacitance scaled by 1.12
# at slow and 0.88 at fast and the resistance left nominal. The timing
# session of func writes the corner's file, and the other sessions read it.
set spef $folder/${design}_$corner.spef
set capacitance_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]

if { $role eq "timing" && $mode eq "func" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [flow_setting $settings RCX_RULES]
  if { $capacitance_scale == 1.0 } {
    write_spef $spef
  } else {
    write_spef $spef.nominal
    puts [exec python3 $project/scripts/scale_spef.py $spef.nominal $spef $capacitance_scale]
    file delete $spef.nominal
  }
}
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC is read after the parasitics, as the sign-off reads it, so that
# each port budget is tied to the register nearest the mean clock arrival
# on the extracted wires.
if { $role eq "model" } {
  set ::views_timing_model 1
}
set ::clock_tree_built 1
read_sdc $project/constraints/$mode.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

proc worst_slack { delay args } {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    set slack [get_property $path_end slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# Register to register, the SRAMs included, with no port path.
set registers [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]

report_tns -digits 3
puts [format "VIEWS %s %s %s setup %.4f hold %.4f internal_setup %.4f internal_hold %.4f" \
  $role $mode $corner [worst_slack max] [worst_slack min] \
  [worst_slack max {*}$registers] [worst_slack min {*}$registers]]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The chip times its own driver into the pin capacitance of the model, so
# the model session reads the constraints without the port drivers.
if { $role eq "model" } {
  write_timing_model -library_name ${design}_${mode}_$corner $folder/${design}_${mode}_$corner.lib
}

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------

# The SDC of each mode and corner is written as read, with every port
# budget tied to the register clock pin that at_mean_arrival chose at that
# corner, so a reader needs no sign-off procedure and times each corner as
# the sign-off does. One SDC for every corner cannot: no register lies near
# the mean arrival at all three, and the one nearest at typ lies 26 ps from
# it at fast with Liberty 0.1.4.
set typical_timing [expr { $role eq "timing" && $corner eq "typ" }]
if { $role eq "timing" } {
  write_sdc -no_timestamp $folder/${design}_${mode}_$corner.sdc
}
if { $typical_timing && $mode eq "func" } {
  write_verilog -remove_cells [flow_setting $settings FILL_CELLS] $folder/$design.v
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if { $typical_timing && $mode eq "func" } {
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

puts "VIEWS $role $mode $corner done in [expr { [clock seconds] - $start }] s"
