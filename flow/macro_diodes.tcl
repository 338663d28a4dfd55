# ============================================================================
# macro_diodes.tcl : antenna diodes at the SRAM pins and their loads
# ============================================================================

# The SRAMs' abstracts hide the metal and gates behind their pins, and the
# router may join a driver to them only on a higher metal, so an SRAM input
# or a gate that an SRAM drives can break the antenna rule in the GDS while
# check_antennas passes. Every SRAM input gets an sg13g2_antennanp beside
# it, just outside the keep-out, and every cell input that an SRAM output
# drives gets one beside its cell. A pin that already has a diode of its net
# within reach keeps it, so the proc can run again after each repair that
# splits a net. The caller legalises the new cells and connects supplies.

# diodes of a net, as centre points
proc macro_diode_points { net } {
  set points [list]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getType] eq "CORE_ANTENNACELL" } {
      set box [$inst getBBox]
      lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  return $points
}

proc macro_diode_near { points x y reach } {
  foreach point $points {
    if { abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $reach } {
      return 1
    }
  }
  return 0
}

proc place_macro_diodes { tag } {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if { $master eq "NULL" } {
    utl::error FLW 987 "sg13g2_antennanp is missing from the libraries"
  }
  set dbu        [$block getDbUnitsPerMicron]
  set offset     [expr { round(($::env(SRAM_HALO) + 2.0) * $dbu) }]
  set pin_reach  [expr { round(($::env(SRAM_HALO) + 25.0) * $dbu) }]
  set load_reach [expr { round(20.0 * $dbu) }]

  set count [dict create input 0 load 0 kept 0]
  set index 0
  while { [$block findInst sram_diode_${tag}_$index] ne "NULL" } {
    incr index
  }
  set places [list]

  foreach macro [$block getInsts] {
    if { ![[$macro getMaster] isBlock] } {
      continue
    }
    set edge [$macro getBBox]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      set pin [$iterm getBBox]
      set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
      set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]

      # input pin: diode out from the nearest macro edge
      if { [$iterm isInputSignal] } {
        if { [macro_diode_near [macro_diode_points $net] $x $y $pin_reach] } {
          dict incr count kept
          continue
        }
        set gaps [dict create \
          west  [expr { $x - [$edge xMin] }] east  [expr { [$edge xMax] - $x }] \
          south [expr { $y - [$edge yMin] }] north [expr { [$edge yMax] - $y }]]
        set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
        switch $side {
          west  { set x [expr { [$edge xMin] - $offset }] }
          east  { set x [expr { [$edge xMax] + $offset }] }
          south { set y [expr { [$edge yMin] - $offset }] }
          north { set y [expr { [$edge yMax] + $offset }] }
        }
        lappend places [list $net $x $y]
        dict incr count input
        continue
      }

      # output pin: a diode beside every cell input on its net
      if { [$iterm getIoType] ne "OUTPUT" } {
        continue
      }
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if { ![$load isInputSignal] || [[$cell getMaster] isBlock] \
          || [[$cell getMaster] getType] eq "CORE_ANTENNACELL" } {
          continue
        }
        set box [$cell getBBox]
        set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        if { [macro_diode_near [macro_diode_points $net] $x $y $load_reach] } {
          dict incr count kept
          continue
        }
        lappend places [list $net $x $y]
        dict incr count load
      }
    }
  }

  foreach place $places {
    lassign $place net x y
    set name sram_diode_${tag}_$index
    incr index
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
  }
  utl::info FLW 988 [format "SRAM diodes (%s): %d at inputs, %d at loads of outputs, %d pins already protected" \
    $tag [dict get $count input] [dict get $count load] [dict get $count kept]]
  return [llength $places]
}
