# ============================================================================
# eco.tcl : timing and slew repair on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# The routed database of base is read from beside this variant.
load_design ../base/6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X

proc extract_routed { name } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

# The counts read the checks that report_check_types sets up, and crash
# without them.
proc eco_figures { label } {
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::env(REPORTS_DIR)/7_eco_$label.rpt
  return [dict create \
    setup    [sta::worst_slack_cmd max] \
    hold     [sta::worst_slack_cmd min] \
    slew     [sta::max_slew_violation_count] \
    capacity [sta::max_capacitance_violation_count] \
    fanout   [sta::max_fanout_violation_count]]
}

proc eco_report { label figures } {
  dict with figures {
    utl::info FLW 950 [format "%s: setup %.3f ns, hold %.3f ns, slew %d, capacitance %d, fanout %d" \
      $label [expr { $setup * 1e9 }] [expr { $hold * 1e9 }] $slew $capacity $fanout]
  }
}

# The routed wires are taken from the final report's SPEF, because
# extraction in this session would drop the router's patches and leave
# wires that the router then refuses (DRT-1010). The rules have one process
# corner, and each corner reads it scaled as the sign-off scales it: its
# capacitance times 1.12 at slow and 0.88 at fast.
set project [file normalize [file join [file dirname [info script]] ..]]
foreach {corner factor} {slow 1.12 fast 0.88} {
  exec python3 $project/scripts/scale_spef.py $::env(RESULTS_DIR)/../base/6_final.spef \
    $::env(RESULTS_DIR)/7_eco_$corner.spef $factor
  read_spef -corner $corner $::env(RESULTS_DIR)/7_eco_$corner.spef
}
set before [eco_figures before]
eco_report "Routed" $before

# ----------------------------------------------------------------------------
# Cells named like a net
# ----------------------------------------------------------------------------

# Netlist readers reject a cell that shares its name with a wire, as the scan
# enable buffers of databases stitched before the names were split did.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$block findNet $name] ne "NULL" } {
    $inst rename "${name}_buffer"
    incr renamed
  }
}
utl::info FLW 953 "$renamed cells renamed apart from their nets"

# ----------------------------------------------------------------------------
# Nothing to repair
# ----------------------------------------------------------------------------

# The database and DEF are copied as they are, so the GDS that follows
# equals that of base.
dict with before {
  set clean [expr { $setup >= 0 && $hold >= 0 && $slew == 0 && $capacity == 0 && $fanout == 0 }]
}
if { $clean && $renamed == 0 } {
  utl::info FLW 951 "No violations, the routed database is kept unchanged"
  file copy -force $::env(RESULTS_DIR)/../base/6_final.odb $::env(RESULTS_DIR)/6_final.odb
  file copy -force $::env(RESULTS_DIR)/../base/6_final.def $::env(RESULTS_DIR)/6_final.def
  file copy -force $::env(RESULTS_DIR)/../base/6_final.v   $::env(RESULTS_DIR)/6_final.v
  file copy -force $::env(RESULTS_DIR)/../base/6_final.spef $::env(RESULTS_DIR)/7_eco_after.spef
  exit
}

# ----------------------------------------------------------------------------
# Snapshot of cells and nets
# ----------------------------------------------------------------------------

proc net_pins { net } {
  set names [list]
  foreach iterm [$net getITerms] {
    lappend names [$iterm getName]
  }
  return [lsort $names]
}

set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set nets [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set nets [$net getName] [net_pins $net]
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

set_dont_use $::env(DONT_USE_CELLS)

# The margins leave room for the nets that repair changes, which are timed on
# estimates from then on.
set eco_margin 20
repair_design -slew_margin $eco_margin -cap_margin $eco_margin -verbose
repair_timing_helper -setup -setup_margin 0.05
repair_timing_helper -hold

# ----------------------------------------------------------------------------
# Drivers of long routed nets
# ----------------------------------------------------------------------------

# repair_design estimates wires along the straight line between the pins, so
# a net that the router took round an SRAM row keeps its miss. Each net still
# over a limit on the routed parasitics (or within 10% of the design-wide
# slew limit) gets a strong buffer at its driver pin, which then drives only
# the stub to it.

# default max_transition of the slow Liberty, set back after the report
set liberty_slew 2.5074
set_max_transition [expr { 0.9 * $liberty_slew }] [current_design]
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/7_eco_drivers.rpt

proc eco_pin { name } {
  set pattern [string map {[ \[ ] \]} $name]
  set pin [get_pins -quiet $pattern]
  if { $pin ne "" } {
    return $pin
  }
  set port [get_ports -quiet $pattern]
  if { $port ne "" } {
    return $port
  }
  # bus pins of the SRAMs match only by name
  set cell [get_cells -quiet [string map {[ \[ ] \]} [file dirname $name]]]
  foreach pin [get_pins -quiet -of_objects $cell] {
    if { [get_full_name $pin] eq $name } {
      return $pin
    }
  }
  utl::error FLW 955 "Pin $name of the violation report is not found"
}

set report [open $::env(REPORTS_DIR)/7_eco_drivers.rpt]
set long_nets [dict create]
while { [gets $report line] >= 0 } {
  if { ![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name] } {
    continue
  }
  set net [get_nets -quiet -of_objects [eco_pin $name]]
  if { $net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK" } {
    continue
  }
  dict set long_nets [get_full_name $net] $net
}
close $report
set_max_transition $liberty_slew [current_design]

set driven 0
dict for {name net} $long_nets {
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
  if { $driver eq "" } {
    set driver [lindex [get_ports -quiet -of_objects $net -filter "direction==input"] 0]
    set box [[$block findBTerm [get_full_name $driver]] getBBox]
    set location [list [$box xMin] [$box yMin]]
  } else {
    set location [lrange [[sta::sta_to_db_pin $driver] getAvgXY] 1 2]
  }
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
    -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
    -buffer_name eco_drive -net_name eco_drive_net
  incr driven
}
utl::info FLW 954 "$driven long nets buffered at their drivers"

# SRAM pins that repair moved onto new nets
source [file join [file dirname [info script]] macro_diodes.tcl]
place_macro_diodes eco

# Only new and resized cells move, so the rest of the routing stands.
set held [list]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $cells $name] && [lindex [dict get $cells $name] 3] eq [[$inst getMaster] getName] \
    && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Reroute of changed nets
# ----------------------------------------------------------------------------

set changed 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name  [$net getName]
  set stale [expr { ![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net] }]
  if { !$stale } {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell [$inst getName]
      if { ![dict exists $cells $cell] || [dict get $cells $cell] ne \
        [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] } {
        set stale 1
        break
      }
    }
  }
  if { $stale && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed $stale
}
utl::info FLW 952 "$changed nets rerouted"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
if { [repair_antennas] } {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/6_final.odb
source [file join [file dirname [info script]] final_report.tcl]
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

extract_routed 7_eco_after
eco_report "Repaired" [eco_figures after]
