# ============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ============================================================================

# Sourced by ORFS inside a procedure, ahead of repair_design, so the chain
# nets and the scan enable get buffered with the rest.
set ::scan_block      [ord::get_db_block]
set ::scan_clk_chains 15
set ::scan_pclk_chain 15

# ----------------------------------------------------------------------------
# Clock of a flop
# ----------------------------------------------------------------------------

# The port that clocks a register pin, followed back through clock gates and
# buffers, or an empty string.
proc scan_clock_root { iterm } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set source [$driver getInst]
    set iterm [$source findITerm CLK]
    if { $iterm eq "NULL" } {
      set iterm [$source findITerm A]
    }
    if { $iterm eq "NULL" } {
      return ""
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Position along a Hilbert curve
# ----------------------------------------------------------------------------

# Index of the cell (x, y) on a Hilbert curve over a 2^order grid. The curve
# starts and ends on the south edge, where the scan pins are.
proc scan_hilbert { x y order } {
  set side [expr { 1 << $order }]
  set index 0
  for { set step [expr { $side >> 1 }] } { $step > 0 } { set step [expr { $step >> 1 }] } {
    set right [expr { ($x & $step) > 0 }]
    set up    [expr { ($y & $step) > 0 }]
    set index [expr { $index + $step * $step * ((3 * $right) ^ $up) }]
    if { !$up } {
      if { $right } {
        set x [expr { $side - 1 - $x }]
        set y [expr { $side - 1 - $y }]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

set die     [$::scan_block getDieArea]
set order   12
set scale   [expr { double((1 << $order) - 1) / max([$die dx], [$die dy]) }]
set flops   [dict create clk {} pclk {}]
set unknown {}
foreach inst [$::scan_block getInsts] {
  if { [$inst findITerm SCD] eq "NULL" } {
    continue
  }
  set clock [scan_clock_root [$inst findITerm CLK]]
  if { ![dict exists $flops $clock] } {
    lappend unknown "[$inst getName] ($clock)"
    continue
  }
  lassign [$inst getLocation] x y
  set key [scan_hilbert [expr { int(($x - [$die xMin]) * $scale) }] [expr { int(($y - [$die yMin]) * $scale) }] $order]
  dict lappend flops $clock [list $key $inst]
}
if { [llength $unknown] } {
  utl::error FLW 930 "Scan flops clocked by neither clk nor pclk: [lrange $unknown 0 9]"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# A synchronizer's first stage may go metastable, so it never drives a scan
# output. It is kept off both ends of its chain.
proc scan_first_stage { inst } {
  return [regexp {(synchronizer|_reset)/first_stage} [$inst getName]]
}

proc scan_keep_inside { chain } {
  set last [expr { [llength $chain] - 1 }]
  foreach end [list 0 $last] {
    if { ![scan_first_stage [lindex $chain $end]] } {
      continue
    }
    set step [expr { $end == 0 ? 1 : -1 }]
    for { set other [expr { $end + $step }] } { $other > 0 && $other < $last } { incr other $step } {
      if { ![scan_first_stage [lindex $chain $other]] } {
        set swap  [lindex $chain $other]
        set chain [lreplace $chain $other $other [lindex $chain $end]]
        set chain [lreplace $chain $end $end $swap]
        break
      }
    }
    if { [scan_first_stage [lindex $chain $end]] } {
      utl::error FLW 931 "Chain cannot avoid ending on [[lindex $chain $end] getName]"
    }
  }
  return $chain
}

# clk flops in curve order, cut into runs that differ by at most one flop
set sorted [list]
foreach entry [lsort -integer -index 0 [dict get $flops clk]] {
  lappend sorted [lindex $entry 1]
}
set total [llength $sorted]
set chains [dict create]
set start 0
for { set chain 0 } { $chain < $::scan_clk_chains } { incr chain } {
  set length [expr { $total / $::scan_clk_chains + ($chain < $total % $::scan_clk_chains) }]
  dict set chains $chain [scan_keep_inside [lrange $sorted $start [expr { $start + $length - 1 }]]]
  incr start $length
}

set sorted [list]
foreach entry [lsort -integer -index 0 [dict get $flops pclk]] {
  lappend sorted [lindex $entry 1]
}
dict set chains $::scan_pclk_chain [scan_keep_inside $sorted]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# Split a list of {x y iterm} in halves across the longer side of its box
# until each group holds 8 pins at most.
proc scan_groups { sinks } {
  if { [llength $sinks] <= 8 } {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set wide [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $wide ? 0 : 1 }] $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [scan_groups [lrange $sorted 0 [expr { $half - 1 }]]] [scan_groups [lrange $sorted $half end]]]
}

# The enable reaches every scan flop through a tree of buffers, each at the
# centre of the 8 pins that it drives. repair_design alone built it from
# buf_1 cells with 1.8 ns slews, and the enable missed setup at the
# functional period by 2.2 ns.
proc scan_enable_tree { root_net pins } {
  set sinks [list]
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    lappend sinks [list $x $y $pin]
  }
  set level 0
  while { [llength $sinks] > 4 } {
    set master [[ord::get_db] findMaster [expr { $level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8" }]]
    set next [list]
    set index 0
    foreach group [scan_groups $sinks] {
      # cells and nets get distinct names, since Verilog readers reject a cell
      # named like a wire
      set name   "scan_enable_${level}_$index"
      set buffer [odb::dbInst_create $::scan_block $master "${name}_buffer"]
      set net    [odb::dbNet_create $::scan_block $name]
      set x [expr { round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / double([llength $group])) }]
      set y [expr { round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group])) }]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $net
      foreach sink $group {
        set pin [lindex $sink 2]
        if { [$pin getNet] ne "NULL" } {
          $pin disconnect
        }
        $pin connect $net
      }
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
    }
    set sinks $next
    incr level
  }
  foreach sink $sinks {
    [lindex $sink 2] connect $root_net
  }
  return $level
}

# The port buffer already feeds the clock gates' test enables, and the tree
# hangs from its output as well.
set enable_net [[$::scan_block findBTerm scan_en] getNet]
foreach iterm [$enable_net getITerms] {
  if { [[$iterm getMTerm] getName] eq "A" } {
    set enable_net [[[$iterm getInst] findITerm X] getNet]
  }
}
set enable_pins [list]
dict for {chain members} $chains {
  foreach inst $members {
    lappend enable_pins [$inst findITerm SCE]
  }
}
set levels [scan_enable_tree $enable_net $enable_pins]
utl::info FLW 933 "Scan enable reaches [llength $enable_pins] flops through $levels buffer levels"

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set ::scan_buffer_master [[ord::get_db] findMaster sg13g2_buf_2]

# A buffer at a scan port, placed at its pin and legalised later with the
# rest, that joins the port net to the chain net.
proc scan_port_buffer { name port_net chain_net direction } {
  set buffer [odb::dbInst_create $::scan_block $::scan_buffer_master $name]
  set bterm  [lindex [$port_net getBTerms] 0]
  set box    [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [expr { [$box yMin] + 10000 }]
  $buffer setPlacementStatus PLACED
  if { $direction eq "input" } {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $chain_net
  } else {
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm X] connect $port_net
  }
}

dict for {chain members} $chains {
  set in_port  [$::scan_block findBTerm "scan_in\[$chain\]"]
  set out_port [$::scan_block findBTerm "scan_out\[$chain\]"]

  # the tie cell that held the output low in the RTL
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }

  # the chain runs from whichever end lies nearer its scan pins
  set pin_x [[[lindex [$in_port getBPins] 0] getBBox] xMin]
  lassign [[lindex $members 0] getLocation] first_x first_y
  lassign [[lindex $members end] getLocation] last_x last_y
  if { abs($last_x - $pin_x) + $last_y < abs($first_x - $pin_x) + $first_y } {
    set members [lreverse $members]
  }

  set in_net [$in_port getNet]
  if { $in_net eq "NULL" } {
    set in_net [odb::dbNet_create $::scan_block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }
  set previous [odb::dbNet_create $::scan_block "scan_chain_${chain}_in"]
  scan_port_buffer "scan_in_buffer_$chain" $in_net $previous input

  foreach inst $members {
    set pin [$inst findITerm SCD]
    if { [$pin getNet] ne "NULL" } {
      $pin disconnect
    }
    $pin connect $previous
    set output [$inst findITerm Q]
    if { [$output getNet] eq "NULL" } {
      $output connect [odb::dbNet_create $::scan_block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }
  scan_port_buffer "scan_out_buffer_$chain" $out_net $previous output
  dict set chains $chain $members
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
puts $report [format "%-6s %-6s %7s %11s  %-50s %-50s" Chain Clock Flops "Length (um)" First Last]
dict for {chain members} $chains {
  set clock [expr { $chain == $::scan_pclk_chain ? "pclk" : "clk" }]
  set length 0
  lassign [[lindex $members 0] getLocation] last_x last_y
  foreach inst $members {
    lassign [$inst getLocation] x y
    set length [expr { $length + abs($x - $last_x) + abs($y - $last_y) }]
    lassign [list $x $y] last_x last_y
  }
  puts $report [format "%-6d %-6s %7d %11.0f  %-50s %-50s" $chain $clock [llength $members] \
    [ord::dbu_to_microns $length] [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report

set lengths [list]
dict for {chain members} $chains {
  lappend lengths [llength $members]
}
utl::info FLW 932 "Scan chains stitched, flops per chain: $lengths"
