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
repair_timing_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental
global_connect

# --------------------------------------------------------------------------
# Parasitics for the stage reports
# --------------------------------------------------------------------------
# One SPEF file per corner: 5_1_grt_WC.spef and 5_1_grt_BC.spef
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
