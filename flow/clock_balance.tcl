# ============================================================================
# clock_balance.tcl : SRAM and gated clock branches against registers
# ============================================================================

# Largest lead of an SRAM clock over its capture registers in ns. A small
# lead widens the read path, the tightest in the block, while the address
# and write data paths into the SRAM give up the same amount.
set ::sram_clock_lead_max 0.20
set ::sram_clock_buffer   sg13g2_buf_4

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

# SRAM clock arrival less the mean arrival of its capture registers, in ns.
proc sram_clock_offset { sram registers } {
  set total 0.0
  foreach name $registers {
    set total [expr { $total + [clock_arrival "$name/CLK"] }]
  }
  set mean [expr { $total / [llength $registers] }]
  return [expr { [clock_arrival "[$sram getName]/A_CLK"] - $mean }]
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# An SRAM that is clocked late is moved one level up its tree while the
# parent net has room under the fanout limit of 8. One clocked too early gets
# buffers on its own pin.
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

    while { $offset > 0.0 && $changes < 4 } {
      set clock_pin [$sram findITerm A_CLK]
      set driver ""
      foreach iterm [[$clock_pin getNet] getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
        break
      }
      set parent [[$driver findITerm A] getNet]
      if { [llength [$parent getITerms]] > 8 } {
        break
      }
      $clock_pin disconnect
      $clock_pin connect $parent
      estimate_parasitics -placement
      set offset [sram_clock_offset $sram $registers]
      incr changes
    }

    while { $offset < -$::sram_clock_lead_max && $changes < 4 } {
      insert_buffer -buffer_cell $::sram_clock_buffer -load_pins [get_pins "$name/A_CLK"] \
        -buffer_name "sram_clock_delay" -net_name "sram_clock_delay"
      estimate_parasitics -placement
      set offset [sram_clock_offset $sram $registers]
      incr changes
    }

    puts $report [format "%-36s %9d %10.3f %10.3f %7d" $name [llength $registers] $before $offset $changes]
    utl::info FLW 941 [format "%s clock %+.3f ns against its %d capture registers, %d changes" \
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
set ::gate_clock_lead_max 0.15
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

# A gate whose registers lead the ungated registers of the same unit (the
# gate's hierarchy) gets buffers on its clock pin, one at a time.
proc balance_gated_clocks { report_path } {
  set report [open $report_path w]
  puts $report [format "%-40s %6s %8s %10s %10s %7s" Gate Gated Ungated "Before ns" "After ns" Changes]

  set block [ord::get_db_block]
  foreach gate [$block getInsts] {
    if { ![string match sg13g2_*lgcp_* [[$gate getMaster] getName]] } {
      continue
    }
    set name  [$gate getName]
    set unit  [string range $name 0 [string last / [string range $name 0 [string last / $name]-1]]]
    set gated [gated_clock_pins $gate]
    set lookup [dict create]
    foreach pin $gated {
      dict set lookup $pin 1
    }
    set ungated [list]
    foreach inst [$block getInsts] {
      set pin "[$inst getName]/CLK"
      if { [string first $unit [$inst getName]] == 0 && [is_register $inst] \
        && ![dict exists $lookup $pin] && ![$inst isBlock] } {
        lappend ungated $pin
      }
    }
    if { ![llength $gated] || ![llength $ungated] } {
      close $report
      utl::error FLW 942 "No gated or ungated registers found for $name"
    }

    set before  [expr { [mean_arrival $gated] - [mean_arrival $ungated] }]
    set offset  $before
    set changes 0
    while { $offset < -$::gate_clock_lead_max && $changes < 6 } {
      insert_buffer -buffer_cell $::gate_clock_buffer -load_pins [get_pins "$name/CLK"] \
        -buffer_name "gate_clock_delay" -net_name "gate_clock_delay"
      estimate_parasitics -placement
      set offset [expr { [mean_arrival $gated] - [mean_arrival $ungated] }]
      incr changes
    }

    puts $report [format "%-40s %6d %8d %10.3f %10.3f %7d" $name [llength $gated] [llength $ungated] \
      $before $offset $changes]
    utl::info FLW 943 [format "%s branch %+.3f ns against %d ungated registers of %s, %d changes" \
      $name $offset [llength $ungated] $unit $changes]
  }
  close $report
}
