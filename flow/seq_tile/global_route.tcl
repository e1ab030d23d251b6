# ==========================================================================
# global_route.tcl : layer capacities for global routing
# ==========================================================================

# Every cell pin is reached on M2, under the M2 rails and the grid's via
# stacks, and the detailed router met most of its conflicts there. Global
# routing keeps the lower layers' tracks in reserve for pin access and sends
# the long wires up to M4 and M5, which had room to spare. The vertical
# layers keep less in reserve, because the port band at the south edge,
# where the 64-bit fetch bus turns north, overflowed by one track on M3 and
# M5 with 0.45 and 0.15.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0.15

# Repair after global routing keeps the margins of repair after the tree
# (post_cts.tcl): the routed wires read longer than their estimate.
set ::env(SETUP_SLACK_MARGIN) 15
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
source $::env(FLOW_COMMON)/fanout.tcl

# Scan hops keep their own hold margin, as after the tree: the stock repair
# skips the checks at the scan inputs, and global_route_post.tcl repairs
# them to SCAN_HOLD_MARGIN.
set_disable_timing -from CLK -to SI [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
