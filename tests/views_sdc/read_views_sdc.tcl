# ============================================================================
# read_views_sdc.tcl : one hand-off SDC in plain OpenSTA
# ============================================================================

source [file join [file dirname [info script]] .. .. scripts flow_settings.tcl]

set settings [flow_settings $::env(FLOW_VARS)]
set corner   $::env(SDC_CORNER)

# ----------------------------------------------------------------------------
# Netlist, Liberty and parasitics
# ----------------------------------------------------------------------------

foreach library [corner_libraries $settings $corner] {
  read_liberty $library
}
read_verilog $::env(SDC_NETLIST)
link_design aberration_corrector
read_spef $::env(SDC_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc $::env(SDC_FILE)

check_setup -verbose -unconstrained_endpoints > $::env(SDC_REPORT)
set report [open $::env(SDC_REPORT)]
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} [read $report] -> unconstrained
close $report

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

proc worst_slack { delay } {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1] {
    set slack [get_property $path_end slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

puts "SDC unconstrained $unconstrained"
puts [format "SDC slack setup %.4f hold %.4f" [worst_slack max] [worst_slack min]]
puts "SDC done"
