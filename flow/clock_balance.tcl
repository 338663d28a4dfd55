# ============================================================================
# clock_balance.tcl : SRAM and gated clock branches against registers
# ============================================================================

# Buffers get nets named apart from them ("_net"), since the SPEF reader
# takes a net's internal nodes (name:index) for pins of an instance of the
# same name and drops them (STA-1652).

# Lead of an SRAM clock over the earliest of its capture registers in ns.
# The read path, the tightest in the block, gains the lead, while the
# address and write data paths into the SRAM give up the same amount. Buffers
# are added while the lead is above the largest value; a buffer that would
# leave the lead below the smallest value is taken out again, and the loop
# stops there. One buffer step (sg13g2_buf_4 on an SRAM clock pin) is 0.13 to
# 0.14 ns at the tree's corner, wider than the window, so the window bounds
# the start of the last step and the smallest lead is never crossed. The
# smallest lead is a margin for the difference between these placement
# estimates and each corner's extraction, after which the clock report
# requires every SRAM ahead of its earliest capture register (specification
# section 6.4).
set ::sram_clock_lead_max 0.10
set ::sram_clock_lead_min 0.05
set ::sram_clock_buffer   sg13g2_buf_4

# ----------------------------------------------------------------------------
# Fanout of the tree
# ----------------------------------------------------------------------------

# The tree builder's top buffer of a small tree drives every cluster buffer
# directly when the tree is narrower than the buffer distance: in run
# release_2p1b the root buffer of each lane's gated tree, the reformer's and
# pclk's drove 32 loads, against the Liberty fanout limit of 8, which the
# flow's repair leaves alone on clock nets. Such loads are split in two at
# the median of their wider spread until each group holds at most the limit,
# and each group gets a buffer of its own.
set ::clock_fanout_limit  8
set ::clock_split_buffer  sg13g2_buf_8

proc split_groups { iterms limit } {
  if { [llength $iterms] <= $limit } {
    return [list $iterms]
  }
  set points [list]
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend points [list $iterm [expr { ([$box xMin] + [$box xMax]) / 2 }] \
      [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set x_spread [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set y_spread [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $x_spread >= $y_spread ? 1 : 2 }]
  set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 0 }]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_groups [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

proc split_clock_fanout { report_path } {
  set report [open $report_path w]
  puts $report [format "%-56s %6s %7s" Driver Loads Buffers]
  set inserted 0
  set changed 1
  while { $changed } {
    set changed 0
    foreach net [[ord::get_db_block] getNets] {
      if { [$net getSigType] ne "CLOCK" } {
        continue
      }
      set driver ""
      set loads [list]
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        } elseif { [$iterm isInputSignal] } {
          lappend loads $iterm
        }
      }
      if { $driver eq "" || [llength $loads] <= $::clock_fanout_limit } {
        continue
      }
      set groups [split_groups $loads $::clock_fanout_limit]
      foreach group $groups {
        insert_buffer -buffer_cell $::clock_split_buffer \
          -load_pins [lmap iterm $group { get_pins [$iterm getName] }] \
          -buffer_name "clock_split" -net_name "clock_split_net"
      }
      puts $report [format "%-56s %6d %7d" [$driver getName] [llength $loads] [llength $groups]]
      incr inserted [llength $groups]
      set changed 1
    }
  }
  close $report
  utl::info FLW 949 "$inserted clock buffers for drivers over the fanout limit of $::clock_fanout_limit"
}

# ----------------------------------------------------------------------------
# Measurements
# ----------------------------------------------------------------------------

proc clock_arrival { pin_name } {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Registers whose data pin an SRAM output reaches through buffers only.
proc sram_capture_registers { sram } {
  set registers [dict create]
  set nets [list]
  foreach iterm [$sram getITerms] {
    if { [string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  for { set depth 0 } { $depth < 6 && [llength $nets] } { incr depth } {
    set next [list]
    foreach net $nets {
      if { $net eq "NULL" } {
        continue
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [$inst findITerm SCD] ne "NULL" && [[$iterm getMTerm] getName] eq "D" } {
          dict set registers [$inst getName] 1
        } elseif { [string match sg13g2_buf_* $master] } {
          lappend next [[$inst findITerm X] getNet]
        }
      }
    }
    set nets $next
  }
  return [dict keys $registers]
}

# SRAM clock arrival less the earliest arrival of its capture registers, in
# ns: negative while the SRAM is clocked first.
proc sram_clock_offset { sram registers } {
  set earliest ""
  foreach name $registers {
    set arrival [clock_arrival "$name/CLK"]
    if { $earliest eq "" || $arrival < $earliest } {
      set earliest $arrival
    }
  }
  return [expr { [clock_arrival "[$sram getName]/A_CLK"] - $earliest }]
}

# Takes out a buffer that insert_buffer put on an SRAM clock pin: the pin
# goes back on the buffer's input net and the buffer and its net are removed.
proc remove_sram_clock_buffer { sram } {
  set clock_pin [$sram findITerm A_CLK]
  set net       [$clock_pin getNet]
  set buffer    ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set buffer [$iterm getInst]
    }
  }
  if { $buffer eq "" || [[$buffer getMaster] getName] ne $::sram_clock_buffer } {
    utl::error FLW 946 "No $::sram_clock_buffer drives the clock pin of [$sram getName]"
  }
  set input [[$buffer findITerm A] getNet]
  $clock_pin disconnect
  odb::dbInst_destroy $buffer
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
  $clock_pin connect $input
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# An SRAM that is clocked less than the smallest lead ahead of its earliest
# capture register is moved one level up its tree while the parent net has
# room under the fanout limit of 8. One clocked more than the largest lead
# ahead gets buffers on its own pin, as long as the lead stays above the
# smallest.
proc balance_sram_clocks { report_path } {
  set report [open $report_path w]
  puts $report [format "%-36s %9s %10s %10s %7s" SRAM Registers "Before ns" "After ns" Changes]

  foreach sram [[ord::get_db_block] getInsts] {
    if { ![[$sram getMaster] isBlock] } {
      continue
    }
    set name      [$sram getName]
    set registers [sram_capture_registers $sram]
    if { ![llength $registers] } {
      close $report
      utl::error FLW 940 "No capture registers found behind $name"
    }
    set before  [sram_clock_offset $sram $registers]
    set offset  $before
    set changes 0

    while { $offset > -$::sram_clock_lead_min && $changes < 8 } {
      set clock_pin [$sram findITerm A_CLK]
      set driver ""
      foreach iterm [[$clock_pin getNet] getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] \
        || [is_trunk_stage $driver] } {
        break
      }
      set parent [[$driver findITerm A] getNet]
      if { [llength [$parent getITerms]] > 8 } {
        break
      }
      set previous [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $parent
      remove_unloaded_buffers $previous
      estimate_parasitics -placement
      set offset [sram_clock_offset $sram $registers]
      incr changes
    }

    while { $offset < -$::sram_clock_lead_max && $changes < 8 } {
      insert_buffer -buffer_cell $::sram_clock_buffer -load_pins [get_pins "$name/A_CLK"] \
        -buffer_name "sram_clock_delay" -net_name "sram_clock_delay_net"
      estimate_parasitics -placement
      set trial [sram_clock_offset $sram $registers]
      if { $trial > -$::sram_clock_lead_min } {
        remove_sram_clock_buffer $sram
        estimate_parasitics -placement
        set offset [sram_clock_offset $sram $registers]
        break
      }
      set offset $trial
      incr changes
    }

    if { $offset > -$::sram_clock_lead_min } {
      utl::warn FLW 947 [format "%s clock only %.3f ns ahead of its earliest capture register" \
        $name [expr { -$offset }]]
    }

    puts $report [format "%-36s %9d %10.3f %10.3f %7d" $name [llength $registers] $before $offset $changes]
    utl::info FLW 941 [format "%s clock %+.3f ns against the earliest of its %d capture registers, %d changes" \
      $name $offset [llength $registers] $changes]
  }
  close $report
}

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------

# Largest lead of a gated branch over the ungated registers of its unit in
# ns. The tree builder hangs the clock gates on the macro tree, so the lane
# MACs were clocked 0.54 ns ahead of the select registers that launch into
# them (run signoff_clean1), which took that much from the lane's longest
# path.
set ::gate_clock_lead_max 0.05
set ::gate_clock_lag_max  0.05
set ::gate_clock_buffer   sg13g2_buf_4

proc is_register { inst } {
  return [expr { [$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL" }]
}

# Register clock pins below a gate, through the tree's buffers.
proc gated_clock_pins { gate } {
  set pins [list]
  set nets [list [[$gate findITerm GCLK] getNet]]
  while { [llength $nets] } {
    set next [list]
    foreach net $nets {
      if { $net eq "NULL" } {
        continue
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [is_register $inst] && [[$iterm getMTerm] getName] eq "CLK" } {
          lappend pins [$iterm getName]
        } elseif { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
          lappend next [[$inst findITerm X] getNet]
        }
      }
    }
    set nets $next
  }
  return $pins
}

proc mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [clock_arrival $pin] }]
  }
  return [expr { $total / [llength $pins] }]
}

# Registers that launch into the gated registers: the start points of
# their data inputs, the banks' read capture registers among them.
proc launching_clock_pins { gated } {
  set gated_cells [dict create]
  set data_pins [list]
  foreach pin $gated {
    set cell [string map {\\ {}} [string range $pin 0 [string last / $pin]-1]]
    dict set gated_cells $cell 1
    lappend data_pins [sta::find_pin "$cell/D"]
  }
  set pins [dict create]
  foreach start [get_fanin -to $data_pins -startpoints_only -flat] {
    if { [get_property $start direction] eq "input" && ![sta::is_clock $start] } {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $start]]
    if { [catch { get_pins "$cell/CLK" } clock_pin] || [dict exists $gated_cells $cell] } {
      continue
    }
    dict set pins [[sta::sta_to_db_pin $clock_pin] getName] 1
  }
  return [dict keys $pins]
}

# The driver's input net of a clock pin's net, while that net has room under
# the fanout limit of 8, else NULL.
# Trunk stages and region drivers (flow/clock_tree.tcl) and the region
# balance buffers ahead of them: a gate or SRAM climbs no higher than the
# net of its region's driver.
proc is_trunk_stage { inst } {
  return [regexp {^clock_(root|sw|nw|se)(_[0-9]+|_delay[0-9_]*)?$} [$inst getName]]
}

# A clock buffer left without loads after a pin moved up is removed, and so
# on up the tree while that leaves its driver without loads.
proc remove_unloaded_buffers { net } {
  set removed 0
  while { $net ne "NULL" } {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } elseif { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads > 0 || $driver eq "" || [llength [$net getBTerms]] > 0 \
      || ![string match sg13g2_buf_* [[$driver getMaster] getName]] || [is_trunk_stage $driver] } {
      break
    }
    set parent [[$driver findITerm A] getNet]
    utl::info FLW 948 "[$driver getName] removed, no loads left on [$net getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $parent
  }
  return $removed
}

proc parent_clock_net { iterm } {
  foreach pin [[$iterm getNet] getITerms] {
    if { [$pin isOutputSignal] } {
      set driver [$pin getInst]
      if { ![string match sg13g2_buf_* [[$driver getMaster] getName]] || [is_trunk_stage $driver] } {
        return NULL
      }
      set parent [[$driver findITerm A] getNet]
      if { [llength [$parent getITerms]] >= 8 } {
        return NULL
      }
      return $parent
    }
  }
  return NULL
}

# A gated branch that lags its launching registers moves up its tree one
# level at a time. One that leads them gets buffers on its clock pin.
#
# The launching registers of one gate can sit below other gates: in run
# release_2p1, 369 of the 379 registers that launch into the reformer's
# gated registers of the corner block belonged to its two clones. A single
# pass judged that gate while its clones still lagged by 0.26 ns, found it
# within the tolerance and left it, and the clones then moved up three
# levels each, so that the gate's branch ended 0.28 ns behind the ungated
# registers of its region (the latest pins of the block at slow). The pass
# is therefore repeated over every gate until a pass changes none, at most
# gate_clock_passes times. A later pass takes up only a branch that lies
# more than gate_clock_recheck from its launching registers, wider than one
# buffer step (0.13 to 0.15 ns at the tree's corner): a branch that the
# first pass left between two steps would otherwise swap a level for a
# buffer and back in every pass (lanes 1 to 3 in the first trial of the
# repeated passes).
set ::gate_clock_passes  4
set ::gate_clock_recheck 0.15

proc balance_gate_once { gate pass } {
  set name      [$gate getName]
  set gated     [gated_clock_pins $gate]
  set launching [launching_clock_pins $gated]
  if { ![llength $gated] || ![llength $launching] } {
    utl::error FLW 942 "No gated or launching registers found for $name"
  }

  set before  [expr { [mean_arrival $gated] - [mean_arrival $launching] }]
  set offset  $before
  set changes 0
  if { $pass > 1 && abs($offset) <= $::gate_clock_recheck } {
    return [list [llength $gated] [llength $launching] $before $offset $changes]
  }
  while { $offset > $::gate_clock_lag_max && $changes < 6 } {
    set clock_pin [$gate findITerm CLK]
    set parent [parent_clock_net $clock_pin]
    if { $parent eq "NULL" } {
      break
    }
    set previous [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $parent
    remove_unloaded_buffers $previous
    estimate_parasitics -placement
    set offset [expr { [mean_arrival $gated] - [mean_arrival $launching] }]
    incr changes
  }
  while { $offset < -$::gate_clock_lead_max && $changes < 6 } {
    insert_buffer -buffer_cell $::gate_clock_buffer -load_pins [get_pins "$name/CLK"] \
      -buffer_name "gate_clock_delay" -net_name "gate_clock_delay_net"
    estimate_parasitics -placement
    set offset [expr { [mean_arrival $gated] - [mean_arrival $launching] }]
    incr changes
  }
  return [list [llength $gated] [llength $launching] $before $offset $changes]
}

proc balance_gated_clocks { report_path } {
  set report [open $report_path w]
  puts $report [format "%4s %-44s %6s %9s %10s %10s %7s" Pass Gate Gated Launching "Before ns" "After ns" Changes]

  set gates [list]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match sg13g2_*lgcp_* [[$inst getMaster] getName]] } {
      lappend gates $inst
    }
  }
  set pass 0
  set changed 1
  while { $changed && $pass < $::gate_clock_passes } {
    incr pass
    set changed 0
    foreach gate $gates {
      lassign [balance_gate_once $gate $pass] gated launching before offset changes
      puts $report [format "%4d %-44s %6d %9d %10.3f %10.3f %7d" $pass [$gate getName] $gated $launching \
        $before $offset $changes]
      utl::info FLW 943 [format "pass %d: %s branch %+.3f ns against %d launching registers, %d changes" \
        $pass [$gate getName] $offset $launching $changes]
      if { $changes > 0 } {
        set changed 1
      }
    }
  }
  close $report
  if { $changed } {
    utl::warn FLW 985 "Gate balance still changing after $pass passes"
  } else {
    utl::info FLW 986 "Gate balance settled after $pass passes"
  }
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Ungated registers of each region net's tree, by a walk down from the
# region driver.
proc region_clock_pins { driver_name } {
  set pins [list]
  set nets [list [[[ord::get_db_block] findInst $driver_name] findITerm X]]
  set nets [list [[lindex $nets 0] getNet]]
  while { [llength $nets] } {
    set next [list]
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [is_register $inst] && [[$iterm getMTerm] getName] eq "CLK" } {
          lappend pins [$iterm getName]
        } elseif { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
          lappend next [[$inst findITerm X] getNet]
        }
      }
    }
    set nets $next
  }
  return $pins
}

# Regions whose registers are clocked ahead of the latest region get
# buffers ahead of their driver, one at a time.
set ::region_clock_tolerance 0.05
set ::region_clock_buffer    sg13g2_buf_8

proc balance_regions { report_path regions } {
  set report [open $report_path w]
  puts $report [format "%-10s %9s %10s %10s %7s" Region Registers "Before ns" "After ns" Changes]
  set pins [dict create]
  set means [dict create]
  foreach region $regions {
    dict set pins $region [region_clock_pins $region]
    dict set means $region [mean_arrival [dict get $pins $region]]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  foreach region $regions {
    set before [dict get $means $region]
    set mean $before
    set changes 0
    while { $mean < $latest - $::region_clock_tolerance && $changes < 6 } {
      insert_buffer -buffer_cell $::region_clock_buffer -load_pins [get_pins "$region/A"] \
        -buffer_name "${region}_delay" -net_name "${region}_delay_net"
      estimate_parasitics -placement
      set mean [mean_arrival [dict get $pins $region]]
      incr changes
    }
    puts $report [format "%-10s %9d %10.3f %10.3f %7d" $region [llength [dict get $pins $region]] \
      $before $mean $changes]
    utl::info FLW 944 [format "%s registers at %.3f ns mean, %.3f before, %d changes" $region $mean \
      $before $changes]
  }
  close $report
}

# ----------------------------------------------------------------------------
# Leaf level
# ----------------------------------------------------------------------------

# The tree builder hangs some registers on a branch buffer beside the leaf
# buffers that it drives, so they are clocked one level early. Each such
# group gets a leaf buffer of its own.
set ::leaf_clock_buffer sg13g2_buf_4

proc balance_leaf_levels { report_path } {
  set report [open $report_path w]
  puts $report [format "%-48s %9s" "Branch buffer" Registers]
  set inserted 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver ""
    set buffers 0
    set registers [list]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        set driver $inst
      } elseif { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
        incr buffers
      } elseif { [is_register $inst] && [[$iterm getMTerm] getName] eq "CLK" } {
        lappend registers [get_pins [$iterm getName]]
      }
    }
    if { $driver eq "" || $buffers == 0 || ![llength $registers] \
      || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
      continue
    }
    insert_buffer -buffer_cell $::leaf_clock_buffer -load_pins $registers \
      -buffer_name "clock_leaf" -net_name "clock_leaf_net"
    puts $report [format "%-48s %9d" [$driver getName] [llength $registers]]
    incr inserted
  }
  close $report
  utl::info FLW 945 "$inserted leaf buffers for registers on branch buffers"
}
