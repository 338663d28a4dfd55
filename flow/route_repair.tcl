# ============================================================================
# route_repair.tcl : slew and capacitance repair on global-route parasitics
# ============================================================================

# Sourced at the end of the global route step (POST_GLOBAL_ROUTE_TCL), whose
# own repair is off (SKIP_INCREMENTAL_REPAIR), since its hold repair took
# about 15 s an endpoint here. Only the design rules are repaired here, and
# the antenna repair follows them.
#
# Signals stay below TopMetal1, so a net can cross an SRAM only on Metal5
# and mostly goes round the macro row. Placement sees the straight line:
# in run signoff_full2, nets 0.3 to 0.5 mm apart were routed 1.6 to 2.0 mm
# long, and 84 slew and 66 capacitance pins were over at sign-off. The
# global routes show the detour, so repair reads their parasitics here. The
# margins cover the sign-off's slow corner, whose extraction rules give
# about 11% more capacitance than the flow's.

set route_repair_margin 20

proc route_repair_counts { label } {
  estimate_parasitics -global_routing
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::env(REPORTS_DIR)/5_1_grt_repair_$label.rpt
  utl::info FLW 960 [format "%s: slew %d, capacitance %d, fanout %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

route_repair_counts before
repair_design -slew_margin $route_repair_margin -cap_margin $route_repair_margin -verbose

# New buffers are legalised and only the nets that changed are routed again.
# A buffer that repair puts ahead of an SRAM pin takes the pin onto a new
# net, which gets its own diode.
global_route -start_incremental
place_macro_diodes grt_repair
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_route_repair.rpt
global_connect

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The stock step's antenna repair is off (MAX_REPAIR_ANTENNAS_ITER_GRT),
# because repair_design stops on the nets that its diodes leave to the
# parasitics estimator (EST-0104).
repair_antennas -iterations $::env(ROUTE_REPAIR_ANTENNA_ITERATIONS)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

route_repair_counts after
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
