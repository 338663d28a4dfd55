# ============================================================================
# views.tcl : hand-off views of the routed block, one corner
# ============================================================================

source [file join [file dirname [info script]] .. scripts flow_settings.tcl]

set settings [flow_settings $::env(FLOW_VARS)]
set corner   $::env(VIEW_CORNER)
set folder   $::env(VIEWS_DIR)
set design   aberration_corrector

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

# Only this corner's Liberty is loaded, because with several the fast model
# takes the slow clock-to-output.
set variable [string toupper $corner]_LIB_FILES
foreach library [flow_setting $settings $variable] {
  read_liberty $library
}
read_db $::env(DESIGN_ODB)

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set rules [flow_setting $settings RCX_RULES]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $folder/${design}_$corner.spef
read_spef $folder/${design}_$corner.spef

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -library_name ${design}_$corner $folder/${design}_$corner.lib

# ----------------------------------------------------------------------------
# Corner-free views
# ----------------------------------------------------------------------------

if { $corner eq "typ" } {
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
  write_verilog -remove_cells [list sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8] $folder/$design.v
  write_sdc -no_timestamp $folder/$design.sdc
}
