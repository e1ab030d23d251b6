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

# A scan hop joins neighbouring flops, mostly on one leaf, and its hold at
# global routing read within 1.9 ps of sign-off's on 95% of the hops
# (tile of f30b6b4). With the functional margin, 4,313 hold buffers went
# in, 3,924 of them on scan hops, for 13% of the routed tile's cells. The
# hops are repaired to a smaller margin of their own, which keeps the
# block's 4 to 6 ps in flat timing and the routing loss of about 7 ps; the
# few hops that lose more are mended on the routed tile (eco.tcl).
export SCAN_HOLD_MARGIN       = 12
