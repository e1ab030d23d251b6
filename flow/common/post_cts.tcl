# ==========================================================================
# post_cts.tcl : scan order and constraints on the built tree, then repair
# ==========================================================================

set ::clock_tree_built 1
source $::env(FLOW_COMMON)/scan_reorder.tcl

# Port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again
# before timing repair.
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Repair from the tree onward keeps margins. Without them the routed tile
# missed setup by 2.3 ps on three endpoints, and 242 pins exceeded the slew
# limit at the slow corner, since wires read longer once routed than their
# global-route estimate. Set here and in the global-route hook, so that
# placement, which met timing with 57 ps to spare, stays as it was.
set ::env(SETUP_SLACK_MARGIN) 15
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
source $::env(FLOW_COMMON)/fanout.tcl
repair_design_helper

# Scan hops are repaired to a hold margin of their own (SCAN_HOLD_MARGIN):
# their checks at the scan inputs are left out of the first repair.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set_disable_timing -from CLK -to SI $scan_flops
repair_timing_helper
unset_disable_timing -from CLK -to SI $scan_flops
repair_timing -hold -hold_margin $::env(SCAN_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect
