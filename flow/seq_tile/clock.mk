# ==========================================================================
# clock.mk : clock tree settings of seq_tile
# ==========================================================================

# Timing repair waits for POST_CTS_TCL, which reads the constraints again on
# the built tree, so that the port budgets count from the mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_COMMON)/post_cts.tcl

# Hold inside the tile reads 4 to 6 ps worse in flat timing at the top, and
# the routed tile kept about 7 ps less hold slack than global routing had
# estimated. Repair therefore aims 20 ps above the hold limit.
export HOLD_SLACK_MARGIN      = 20
