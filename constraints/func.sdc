# ============================================================================
# func.sdc : functional mode, clk 125 MHz (speed grade of release 2.0) and
#            pclk 50 MHz
# ============================================================================

set constraint_folder [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set clk_period  8.000
set pclk_period 20.0
source [file join $constraint_folder common.tcl]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable is held low because shift is timed in its own mode. The flow
# frees it again in flow.sdc so that shift paths get hold repair.
set_case_analysis 0 [get_ports scan_en]

# Scan mode is a static strap, low in operation. It selects the reset
# synchronizers over their bypass and leaves the clock gates on their enables.
set_case_analysis 0 [get_ports scan_mode]

# Budgets count from the mean clock arrival at the registers once the tree
# is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival pclk]

# ----------------------------------------------------------------------------
# Beamformer stream
# ----------------------------------------------------------------------------

set stream_inputs  [get_ports -filter "direction == input"  in_*]
set stream_outputs [get_ports -filter "direction == output" in_*]

set_input_delay  {*}$core_clock -max 3.5 $stream_inputs
set_input_delay  {*}$core_clock -min 0.0 $stream_inputs
set_output_delay {*}$core_clock -max 3.5 $stream_outputs
set_output_delay {*}$core_clock -min 0.0 $stream_outputs

# ----------------------------------------------------------------------------
# Result stream
# ----------------------------------------------------------------------------

set result_inputs  [get_ports -filter "direction == input"  out_*]
set result_outputs [get_ports -filter "direction == output" out_*]

set_input_delay  {*}$core_clock -max 3.9 $result_inputs
set_input_delay  {*}$core_clock -min 0.0 $result_inputs
set_output_delay {*}$core_clock -max 3.9 $result_outputs
set_output_delay {*}$core_clock -min 0.0 $result_outputs

# ----------------------------------------------------------------------------
# APB
# ----------------------------------------------------------------------------

set apb_inputs  [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]

set_input_delay  {*}$apb_clock -max 10.0 $apb_inputs
set_input_delay  {*}$apb_clock -min 0.0  $apb_inputs
set_output_delay {*}$apb_clock -max 10.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0  $apb_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asynchronous and reach only the first stage of their
# synchronizer, which samples them as data. The zero input delay gives each
# path a clock, so that no endpoint is left unconstrained. The bound of one
# period of the reset's own clock replaces the clock relation, so that
# assertion and release are taken within one edge, and hold is not checked
# because the reset has no phase relation to either clock.
set_input_delay {*}$core_clock 0.0 [get_ports rst_n]
set_input_delay {*}$apb_clock  0.0 [get_ports presetn]
set_max_delay $clk_period  -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set core_scan_inputs  [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set apb_scan_input  [get_ports {scan_in[15]}]
set apb_scan_output [get_ports {scan_out[15]}]

set core_scan_budget [expr {0.4 * $clk_period}]
set apb_scan_budget  [expr {0.4 * $pclk_period}]

set_input_delay  {*}$core_clock -max $core_scan_budget $core_scan_inputs
set_input_delay  {*}$core_clock -min 0.0               $core_scan_inputs
set_output_delay {*}$core_clock -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0               $core_scan_outputs
set_input_delay  {*}$apb_clock  -max $apb_scan_budget  $apb_scan_input
set_input_delay  {*}$apb_clock  -min 0.0               $apb_scan_input
set_output_delay {*}$apb_clock  -max $apb_scan_budget  $apb_scan_output
set_output_delay {*}$apb_clock  -min 0.0               $apb_scan_output

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

source [file join $constraint_folder crossings.tcl]
