# ============================================================================
# crossings.tcl : bounds on paths between clk and pclk
# ============================================================================

# Configuration and status cross as held buses, each qualified by a toggle
# through a two-stage synchronizer. The bus and its toggle leave on the same
# edge, and the receiving side captures the bus two of its own edges after the
# first stage samples the toggle, at least 16.0 ns later on clk and 40 ns on
# pclk. One clk period therefore bounds every crossing path, which leaves a
# full clk period for setup, uncertainty and the skew between the synchronizer
# and the capture register.
set crossing_bound 8.000

set clk_registers  [all_registers -clock clk]
set pclk_registers [all_registers -clock pclk]

# Configuration bus and toggles into the core. Clock latency is left out and
# hold is not checked, because the two clocks have no phase relation.
set_max_delay $crossing_bound -ignore_clock_latency -from $pclk_registers -to $clk_registers
set_false_path -hold -from $pclk_registers -to $clk_registers

# Status bus and toggles into the APB domain, bounded for the same reason.
set_max_delay $crossing_bound -ignore_clock_latency -from $clk_registers -to $pclk_registers
set_false_path -hold -from $clk_registers -to $pclk_registers
