# ============================================================================
# common.tcl : clocks, derates, drivers and loads of every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Left out for the timing models, since write_timing_model counts a driver into every arc
if { ![info exists ::views_timing_model] } {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# loads in pF
set_load 0.010 [get_ports in_*]
set_load 0.040 [get_ports out_*]
set_load 0.020 [get_ports {psel penable pwrite paddr* pwdata* prdata* pready pslverr}]
set_load 0.020 [get_ports {clk rst_n pclk presetn scan_*}]
