# ============================================================================
# lib_eco.tcl : timing ECO of the routed database on both standard-cell
#               Liberty revisions, the kit's 0.1.4 and the platform's 0.1.3
# ============================================================================

# Run by make lib-eco as the flow variant libeco, with the corners of both
# revisions loaded: slow, typ and fast from the 0.1.4 copies, on which the
# flow implements, and slow_0p1p3, typ_0p1p3 and fast_0p1p3 from the 0.1.3
# copies. It starts from the routed and repaired database (variant eco),
# which it never writes, and may only add hold buffers and diodes and resize
# cells. Its result is the database that the sign-off judges with either
# revision.

# The ECO runs in rounds, a session each (LIBECO_ROUND 1, 2, ...): a round
# repairs, routes the changed nets and extracts, and the next one starts
# from that database and its extraction, because extraction in the session
# that routed drops the router's patches (DRT-1010 in a later route). Round 1
# starts from the eco variant's database and its final extraction. A round whose
# start already meets the targets ends the ECO without a change, and so does
# a round whose result meets them; make stops at the first that does.

source $::env(SCRIPTS_DIR)/load.tcl

set round   $::env(LIBECO_ROUND)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set project [file normalize [file join [file dirname [info script]] ..]]
if { $round == 1 } {
  set start_odb  ../eco/6_final.odb
  set start_spef $results/../eco/7_eco_after.spef
} else {
  set start_odb  8_libeco_round[expr { $round - 1 }].odb
  set start_spef $results/8_libeco_round[expr { $round - 1 }].spef
}
# Ports are timed without driving cells, as in the hand-off's timing models.
# Inputs and the clock then arrive earlier, which is the harder case for hold
# at the port registers (release 1.1's model session read +0.0063 ns there).
set ::views_timing_model 1
load_design $start_odb 6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Hold target of the ECO at sign-off; the margin that repair aims above it,
# for the wires of new buffers and of nets that are rerouted, which are
# estimated until extraction; and the margin that the extraction must show
# to end the ECO.
set hold_target 0.010
set hold_margin [expr { $hold_target + 0.015 }]
set hold_guard  [expr { $hold_target + 0.003 }]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X

# The kit's extraction rules hold one process corner. As in the
# ECO, the views and the sign-off, each corner reads it with every
# capacitance scaled: 1.12 at slow, 0.88 at fast, nominal at typ.
proc corner_scale { corner } {
  return [dict get {slow 1.12 typ 1.0 fast 0.88} [lindex [split $corner _] 0]]
}

proc read_scaled { nominal stem } {
  foreach role {slow typ fast} {
    set factor [corner_scale $role]
    set file $::results/${stem}_$role.spef
    if { $factor == 1.0 } {
      file copy -force $nominal $file
    } else {
      exec python3 $::project/scripts/scale_spef.py $nominal $file $factor
    }
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::results/${stem}_[lindex [split $corner _] 0].spef
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc worst { corner delay } {
  set slack ""
  foreach path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1] {
    set value [get_property $path slack]
    if { $slack eq "" || $value < $slack } {
      set slack $value
    }
  }
  if { $slack eq "" } {
    utl::error FLW 960 "No $delay path is timed at corner $corner"
  }
  return $slack
}

# slack of every corner, the electrical counts, and the worst paths of each
# corner in a report of their own
proc eco_figures { label } {
  set figures [dict create]
  foreach corner $::env(CORNERS) {
    dict set figures $corner [list [worst $corner max] [worst $corner min]]
  }
  set electrical $::reports/8_libeco_${label}_electrical.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $electrical
  dict set figures electrical [list [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [fanout_over $electrical]]
  set file $::reports/8_libeco_${label}_paths.rpt
  close [open $file w]
  foreach corner $::env(CORNERS) {
    foreach delay {max min} {
      set out [open $file a]
      puts $out "==== $corner $delay"
      close $out
      report_checks -scenes $corner -path_delay $delay -group_path_count 5 -digits 3 -format end >> $file
      report_checks -scenes $corner -path_delay $delay -group_path_count 1 -digits 3 \
        -fields {slew cap fanout} >> $file
    }
  }
  foreach corner $::env(CORNERS) {
    lassign [dict get $figures $corner] setup hold
    utl::info FLW 961 [format "%s %-11s setup %7.3f ns, hold %7.3f ns" $label $corner \
      $setup $hold]
  }
  lassign [dict get $figures electrical] slew capacity fanout
  utl::info FLW 962 "$label electrical: slew $slew, capacitance $capacity, fanout $fanout pins over (diodes aside)"
  return $figures
}

# Fanout counted as the sign-off counts it, with antenna diodes aside. A
# diode beside an SRAM pin takes a net at the limit of 8 one load over in
# OpenSTA's count, which the sign-off passes.
proc fanout_over { file } {
  set over 0
  set listed 0
  set section 0
  set handle [open $file]
  while { [gets $handle line] >= 0 } {
    if { [regexp {^max (\w+)} $line -> check] } {
      set section [expr { $check eq "fanout" }]
      continue
    }
    if { !$section || ![regexp {^(\S+)\s+([0-9]+)\s+([0-9]+)\s.*\(VIOLATED\)} $line -> name limit] } {
      continue
    }
    incr listed
    set driver [get_ports -quiet [string map {[ \[ ] \]} $name]]
    if { $driver eq "" } {
      set driver [violation_pin $name]
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $driver]]
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL" } {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      incr loads [expr { [$bterm getIoType] eq "OUTPUT" }]
    }
    incr over [expr { $loads > $limit }]
  }
  close $handle
  if { $listed != [sta::max_fanout_violation_count] } {
    utl::error FLW 989 "$listed fanout violators read from $file, OpenSTA counts [sta::max_fanout_violation_count]"
  }
  return $over
}

proc worst_of { figures index } {
  set value ""
  foreach corner $::env(CORNERS) {
    set slack [lindex [dict get $figures $corner] $index]
    if { $value eq "" || $slack < $value } {
      set value $slack
    }
  }
  return $value
}

# The sign-off read the SRAM inputs 1 to 2% above OpenSTA's slew and against
# 0.5952 ns, just under the 0.60 ns of the SRAM views (run signoff_2p0a:
# 0.6184 ns at bank[6] A_DIN[18]), so an SRAM input net counts as over from
# 95% of that limit on.
set sram_slew_bound 0.57

proc slow_sram_inputs { } {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
      set net [get_nets -quiet -of_objects $pin]
      if { $net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK" } {
        continue
      }
      if { [get_property $pin slew_max] > $::sram_slew_bound } {
        dict set nets [get_full_name $net] $net
      }
    }
  }
  return $nets
}

# The pin of a line of a check report, by its full name.
proc violation_pin { name } {
  set pattern [string map {[ \[ ] \]} $name]
  set pin [get_pins -quiet $pattern]
  if { $pin ne "" } {
    return $pin
  }
  # bus pins of the SRAMs match only by name
  set cell [get_cells -quiet [string map {[ \[ ] \]} [file dirname $name]]]
  foreach pin [get_pins -quiet -of_objects $cell] {
    if { [get_full_name $pin] eq $name } {
      return $pin
    }
  }
  utl::error FLW 969 "Pin $name of the violation report is not found"
}

# The sign-off failed a flop's output at 300.5 fF against its 300 fF limit
# at slow with 0.1.4 (run release_2p1: input_port/bank_write_data[31] Q),
# while the ECO's electrical report and counts showed nothing: OpenSTA reads
# the same 300.53 fF on the same extraction, but its violator list and
# count compare with a tolerance of about 1 fF and pass it. So a driver
# counts as over its capacitance limit from 95% of that limit on, at any
# corner, read from the report's figures in fF. For each corner the 500
# pins of least capacitance slack are read; the round fails if the 500th of
# them is still within the bound, since more may lie beyond it.
set capacitance_bound 0.95
set capacitance_count 500

proc near_capacitance_nets { } {
  set file $::reports/8_libeco_capacitance.rpt
  set_cmd_units -capacitance fF
  close [open $file w]
  foreach corner $::env(CORNERS) {
    report_check_types -max_capacitance -scenes $corner -max_count $::capacitance_count >> $file
  }
  set_cmd_units -capacitance pF
  set nets [dict create]
  set rows 0
  set handle [open $file]
  while { [gets $handle line] >= 0 } {
    if { [regexp {^Pin\s+Limit\s+Cap\s+Slack} $line] } {
      set count 0
      set last_near 0
      continue
    }
    if { ![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line \
        -> name limit load slack] } {
      continue
    }
    incr rows
    incr count
    set last_near [expr { $load >= $::capacitance_bound * $limit }]
    if { $count == $::capacitance_count && $last_near } {
      utl::error FLW 984 "All $count pins of a corner in $file lie within [expr { 100 * $::capacitance_bound }]% of their capacitance limit"
    }
    if { !$last_near } {
      continue
    }
    # a port's load is the chip's to drive
    if { [get_ports -quiet [string map {[ \[ ] \]} $name]] ne "" } {
      continue
    }
    set pin [violation_pin $name]
    set net [get_nets -quiet -of_objects $pin]
    if { $net ne "" && [[sta::sta_to_db_net $net] getSigType] ne "CLOCK" } {
      dict set nets [get_full_name $net] $net
    }
  }
  close $handle
  if { $rows == 0 } {
    utl::error FLW 983 "No capacitance check read from $file"
  }
  return $nets
}

proc closed { figures } {
  lassign [dict get $figures electrical] slew capacity fanout
  return [expr { [worst_of $figures 0] >= 0 && [worst_of $figures 1] >= $::hold_guard \
    && $slew + $capacity + $fanout == 0 && [dict size [slow_sram_inputs]] == 0 \
    && [dict size [near_capacitance_nets]] == 0 }]
}

# The round's result becomes the ECO's: database, DEF, netlist and the
# extraction with its scaled copies.
proc finish { stem } {
  foreach {from to} [list $stem.odb 6_final.odb $stem.def 6_final.def $stem.v 6_final.v \
      $stem.spef 8_libeco_after.spef] {
    file copy -force $::results/$from $::results/$to
  }
  foreach role {slow typ fast} {
    file copy -force $::results/${stem}_$role.spef $::results/8_libeco_after_$role.spef
  }
  file copy -force $::reports/8_libeco_round${::round}_start_paths.rpt $::reports/8_libeco_after_paths.rpt
  set out [open $::results/8_libeco_closed w]
  puts $out "closed by round $::round from $stem"
  close $out
  utl::info FLW 966 "Targets met, the ECO ends with $stem"
}

# ----------------------------------------------------------------------------
# Start of the round on both revisions
# ----------------------------------------------------------------------------

# Round 1 reads the final extraction that the ECO stage wrote after
# routing, and keeps its figures as the before of the ECO.
set start_stem 8_libeco_round${round}_start
read_scaled $start_spef $start_stem
set before [eco_figures round${round}_start]
if { $round == 1 } {
  file copy -force $reports/8_libeco_round1_start_paths.rpt $reports/8_libeco_before_paths.rpt
}
if { $round > 1 && [closed $before] } {
  set stem 8_libeco_round[expr { $round - 1 }]
  foreach role {slow typ fast} {
    file copy -force $results/${start_stem}_$role.spef $results/${stem}_$role.spef
  }
  finish $stem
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

proc cell_state { inst } {
  return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [cell_state $inst]
}
set nets [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set nets [$net getName] [net_pins $net]
  }
}

# ----------------------------------------------------------------------------
# Repair: hold buffers, then sizing where setup falls short
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# Pins over a slew or capacitance limit at any corner. The ECO stage before
# judges them on the nominal extraction, so an SRAM data pin can still be
# over its own 0.60 ns limit at slow, where the capacitance is scaled by
# 1.12. Each such net gets a strong buffer at its driver, which then drives
# only the stub to it.
set electrical_nets [dict create]
set report [open $reports/8_libeco_round${round}_start_electrical.rpt]
while { [gets $report line] >= 0 } {
  if { ![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name] } {
    continue
  }
  set net [get_nets -quiet -of_objects [violation_pin $name]]
  if { $net ne "" && [[sta::sta_to_db_net $net] getSigType] ne "CLOCK" } {
    dict set electrical_nets [get_full_name $net] $net
  }
}
close $report

set electrical_nets [dict merge $electrical_nets [slow_sram_inputs] [near_capacitance_nets]]

dict for {name net} $electrical_nets {
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
  if { $driver eq "" } {
    utl::warn FLW 967 "Net $name over a limit has no driving pin, left as it is"
    continue
  }
  set location [lrange [[sta::sta_to_db_pin $driver] getAvgXY] 1 2]
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
    -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
    -buffer_name libeco_drive -net_name libeco_drive_net
}
utl::info FLW 968 "[dict size $electrical_nets] nets over a slew or capacitance limit buffered at their drivers"

# Hold buffers only. Setup stays met at every corner of both revisions, as
# the repair refuses a buffer that would break it.
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap -verbose

# Sizing alone for setup, where some corner misses (no buffering, cloning,
# pin swap or buffer removal, so that the logic stays frozen).
set repaired [eco_figures round${round}_repaired]
if { [worst_of $repaired 0] < 0 } {
  repair_timing -setup -setup_margin 0.010 -sequence sizeup -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -skip_last_gasp -skip_vt_swap -skip_crit_vt_swap -verbose
}

# SRAM pins that hold buffers moved onto new nets
source [file join $project flow macro_diodes.tcl]
place_macro_diodes libeco$round

# ----------------------------------------------------------------------------
# Placement of the new and resized cells
# ----------------------------------------------------------------------------

# Every start cell of unchanged size is locked around legalisation, so that
# only the new buffers and the resized cells move. A resized cell that was
# held in place overlapped its neighbour once it had grown (DPL-0033 in run
# release_2p1a).
set held [list]
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $cells $name] && [$inst getPlacementStatus] eq "PLACED" } {
    if { [lindex [dict get $cells $name] 3] ne [[$inst getMaster] getName] } {
      incr resized
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set added 0
foreach inst [$block getInsts] {
  incr added [expr { ![dict exists $cells [$inst getName]] }]
}
utl::info FLW 963 "$added cells added, $resized resized"

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst $held {
  set name [$inst getName]
  if { [lrange [dict get $cells $name] 0 2] ne [lrange [cell_state $inst] 0 2] } {
    incr moved
  }
}
if { $moved } {
  utl::error FLW 964 "$moved start cells moved in legalisation"
}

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
      if { ![dict exists $cells $cell] || [dict get $cells $cell] ne [cell_state $inst] } {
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
utl::info FLW 965 "$changed nets rerouted"

# Nets with a non-default rule (the trunk stages' and the tree builder's)
# are routed again from their global route in every round, changed or not.
# Kept as the routed ECO left them, the router's connectivity check failed
# on one that no change touched (DRT-0206, clock_se_net: 4 pins not visited,
# in run release_2p1), with its rule and without it; routed again, the round
# passed.
set ndr_nets 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getNonDefaultRule] eq "NULL" } {
    continue
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr ndr_nets
}
utl::info FLW 982 "$ndr_nets nets with a non-default rule routed again"

global_route -end_incremental -congestion_report_file $reports/congestion_libeco.rpt
set route_args [list -output_drc $reports/8_libeco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
if { [repair_antennas] } {
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/8_libeco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect

# ----------------------------------------------------------------------------
# Results of the round
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches.
set stem 8_libeco_round$round
write_db $results/$stem.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/$stem.def
write_verilog $results/$stem.v -remove_cells [find_physical_only_masters]

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/$stem.spef
read_scaled $results/$stem.spef $stem
set after [eco_figures round$round]

# one line a corner, start and end of the round, for the run record
set out [open $reports/8_libeco_round${round}_summary.txt w]
puts $out [format "%-11s %9s %9s %9s %9s" corner setup_start hold_start setup_end hold_end]
foreach corner $::env(CORNERS) {
  lassign [dict get $before $corner] setup_before hold_before
  lassign [dict get $after $corner] setup_after hold_after
  puts $out [format "%-11s %9.4f %9.4f %9.4f %9.4f" $corner $setup_before $hold_before $setup_after $hold_after]
}
puts $out "round $round: cells added $added, resized $resized, nets rerouted $changed"
close $out

if { [closed $after] } {
  finish $stem
  file copy -force $reports/8_libeco_round${round}_paths.rpt $reports/8_libeco_after_paths.rpt
}
