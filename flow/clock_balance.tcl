# ============================================================================
# clock_balance.tcl : SRAM clock pins against their capture registers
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
