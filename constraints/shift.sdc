# ============================================================================
# shift.sdc : scan shift mode, clk and pclk at 25 MHz
# ============================================================================

set constraint_folder [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set clk_period  40.0
set pclk_period 40.0
source [file join $constraint_folder common.tcl]

# The 10 fF of the beamformer stream is a functional figure. Shift holds
# every port to at least 20 fF, in_ready included.
set_load 0.020 [get_ports in_*]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan mode is static and high for the whole test. The resets then bypass
# their synchronizers and every clock gate is held open, as on the tester.
# Scan enable stays free and is timed below.
set_case_analysis 1 [get_ports scan_mode]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival pclk]

# Every port in shift has 40% of the 40 ns period outside.
set shift_budget [expr {0.4 * $clk_period}]

# ----------------------------------------------------------------------------
# Beamformer stream
# ----------------------------------------------------------------------------

set stream_inputs  [get_ports -filter "direction == input"  in_*]
set stream_outputs [get_ports -filter "direction == output" in_*]

set_input_delay  {*}$core_clock -max $shift_budget $stream_inputs
set_input_delay  {*}$core_clock -min 0.0           $stream_inputs
set_output_delay {*}$core_clock -max $shift_budget $stream_outputs
set_output_delay {*}$core_clock -min 0.0           $stream_outputs

# ----------------------------------------------------------------------------
# Result stream
# ----------------------------------------------------------------------------

set result_inputs  [get_ports -filter "direction == input"  out_*]
set result_outputs [get_ports -filter "direction == output" out_*]

set_input_delay  {*}$core_clock -max $shift_budget $result_inputs
set_input_delay  {*}$core_clock -min 0.0           $result_inputs
set_output_delay {*}$core_clock -max $shift_budget $result_outputs
set_output_delay {*}$core_clock -min 0.0           $result_outputs

# ----------------------------------------------------------------------------
# APB
# ----------------------------------------------------------------------------

set apb_inputs  [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]

set_input_delay  {*}$apb_clock -max $shift_budget $apb_inputs
set_input_delay  {*}$apb_clock -min 0.0           $apb_inputs
set_output_delay {*}$apb_clock -max $shift_budget $apb_outputs
set_output_delay {*}$apb_clock -min 0.0           $apb_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# With the synchronizers bypassed the resets drive the register clears
# directly, so they are timed inputs here and get recovery and removal checks.
set_input_delay {*}$core_clock -max $shift_budget [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.0           [get_ports rst_n]
set_input_delay {*}$apb_clock  -max $shift_budget [get_ports presetn]
set_input_delay {*}$apb_clock  -min 0.0           [get_ports presetn]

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

set_input_delay  {*}$core_clock -max $shift_budget $core_scan_inputs
set_input_delay  {*}$core_clock -min 0.0           $core_scan_inputs
set_output_delay {*}$core_clock -max $shift_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0           $core_scan_outputs
set_input_delay  {*}$apb_clock  -max $shift_budget $apb_scan_input
set_input_delay  {*}$apb_clock  -min 0.0           $apb_scan_input
set_output_delay {*}$apb_clock  -max $shift_budget $apb_scan_output
set_output_delay {*}$apb_clock  -min 0.0           $apb_scan_output

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

source [file join $constraint_folder crossings.tcl]
