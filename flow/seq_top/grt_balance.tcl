# ==========================================================================
# grt_balance.tcl : clock balance again on the global routes
# ==========================================================================

# --------------------------------------------------------------------------
# Balance and hold
# --------------------------------------------------------------------------
# Hold buffers and the routes of this stage move the register leaves by up
# to 60 ps from the balance made after the tree, so the balance is made
# again here and hold is repaired once more.
source [file join [file dirname [info script]] clock_balance.tcl]

# Repaired straight after the balance, the stage read 19.7 ps of hold, and
# its database, timed at FF on the global routes, -5.4 ps: the nets that
# the balance had changed were timed on placement estimates until routed.
# They are routed first, and each repair is followed by routing and a new
# reading; the database then read +16.8 ps at FF in sign-off's order.
proc route_changes {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
route_changes

# Detailed routing took up to 18.9 ps of hold from the SRAMs' write data
# pins, against 9.3 ps at the 5th percentile of all endpoints (top of
# c9bdc53, global route against sign-off at FF). Repair therefore adds
# 10 ps to the constraints' 8 ps of hold uncertainty at the SRAMs' clocks.
set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] \
                     -filter "name == clk"]
set_clock_uncertainty -hold 18 $sram_clocks
foreach round {1 2} {
  repair_timing_helper
  route_changes
}
unset_clock_uncertainty -hold $sram_clocks
global_connect

# --------------------------------------------------------------------------
# Parasitics for the stage reports
# --------------------------------------------------------------------------
# One SPEF file per corner: 5_1_grt_WC.spef and 5_1_grt_BC.spef
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
