# ============================================================================
# flow.sdc : functional constraints read at every flow stage
# ============================================================================

source [file join [file dirname [info script]] func.sdc]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# Freed in the flow, while func.sdc holds it low, so that the scan enable
# net and the chain paths through the scan inputs get hold repair.
unset_case_analysis [get_ports scan_en]

# The scan enable is timed on clk, and the clk and pclk edges at functional
# periods come within 20 ps of each other. Its paths into the pclk chain are
# therefore bounded here and only timed in shift, where both clocks run at
# 40 ns. Hold stays checked on these paths.
set_max_delay $clk_period -from [get_ports scan_en] -to [all_registers -clock pclk]
