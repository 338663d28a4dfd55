# ============================================================================
# pdn.tcl : power grid on Metal1, Metal5 and TopMetal1
# ============================================================================

# ----------------------------------------------------------------------------
# Global connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The TopMetal1 straps are the block's supply pins. TopMetal2 is left to the
# chip, so there is no ring.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

# Metal5 runs only over the SRAMs. Core straps on it would lie parallel to
# the rails and reach nothing that TopMetal1 does not, and pdngen stops on
# them (PDN-0179, channels it cannot repair).
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60 -spacing 35.60

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# Metal5 straps cross each macro over its whole height. VDD! runs only in the
# 38.8 um band at the pin edge and VDDARRAY! only beyond 45.5 um, so a pitch
# under 36 um puts a VDD strap over both.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -orient {R0 MX} -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 25.20 -offset 4.00 -spacing 10.60

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
