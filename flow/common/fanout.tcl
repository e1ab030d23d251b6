# ==========================================================================
# fanout.tcl : fanout limit of the flow's design repair
# ==========================================================================

# Two register-file read-select nets of 78 and 54 loads ran from one buffer
# at the tile's south edge to loads 39 um north. Their routed wire broke the
# 320 ps slew limit by a few ps at every corner, where the global-route
# estimate had held them under the repair's target. With a fanout limit,
# repair_design splits such nets into buffered groups beside their loads.
# The limit belongs to the flow alone: sign-off reads the constraints
# without it.
if {[info exists ::env(FLOW_MAX_FANOUT)]} {
    set_max_fanout $::env(FLOW_MAX_FANOUT) [current_design]
}
