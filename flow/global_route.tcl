# ============================================================================
# global_route.tcl : layer capacity and signal layers for routing
# ============================================================================

# Metal2 carries the cell pin access and Metal3 the short hops between
# rows, so most of their tracks are kept back from the global router. This
# leaves the detailed router room and halves its run time on this kit.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# The trunk nets of clk (the root, trunk and region stages and the region
# balance buffers, not the regional trees below them) take a rule of double
# width and double spacing on Metal4 and Metal5: half the resistance on the
# longest clock wires, and less coupling to signals. A 0.40 um wire keeps the
# 0.24 um minimum of the wide-wire spacing table; with 0.42 um it blocks one
# neighbouring track on each side. The 20 um stub from the clk pin to the
# root keeps the default rule: in run release_2p1b the ECO's reroute of it
# under the rule left a wire that reached neither the pin nor the root
# (ODB-0395 cannot order clk, RCX-0114), whose SPEF the reader refused.
create_ndr -name clock_trunk -width {Metal4 0.40 Metal5 0.40} -spacing {Metal4 0.42 Metal5 0.42}
set trunk_nets [list]
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^clock_(root|sw|nw|se)(_[0-9]+|_delay[0-9_]*)?$} [$inst getName]] } {
    set net [[$inst findITerm X] getNet]
    if { $net ne "NULL" } {
      lappend trunk_nets [$net getName]
    }
  }
}
if { [llength $trunk_nets] < 8 } {
  utl::error FLW 980 "Only [llength $trunk_nets] clk trunk nets found: $trunk_nets"
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
utl::info FLW 981 "clock_trunk rule on [llength $trunk_nets] nets: $trunk_nets"

# ----------------------------------------------------------------------------
# Diodes at the SRAMs
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] macro_diodes.tcl]
place_macro_diodes grt
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect
