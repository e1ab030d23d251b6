# ==========================================================================
# clock.mk : clock tree settings of the top
# ==========================================================================

# The tiles and SRAMs leave the clk net for the tree build. Afterwards the
# tiles get a trunk of their own, each SRAM a copy of its nearest register
# leaf buffer, and the groups are balanced onto the tiles' registers.
# Timing repair waits for POST_CTS_TCL, which reads the constraints again
# on the balanced tree, so that the port budgets count from the mean
# arrival.
export PRE_CTS_TCL            = $(TOP_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/post_cts.tcl
export FLOW_SDC_FILE          = $(SDC_FILE)

# Small clusters keep each register leaf within about 25 ps at the slow
# corner over the long, narrow spine.
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE       = 8
export CTS_CLUSTER_DIAMETER   = 20

# The balance runs on a global route of its own, set up as the platform's.
# The flow drops the routing variables in this stage, so they are passed
# under other names.
export BALANCE_SIGNAL_LAYERS    = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export BALANCE_CLOCK_LAYERS     = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export BALANCE_LAYER_ADJUSTMENT = 0.25

# The SRAM's own 50 ps of hold is in its view at both corners. Routed
# parasitics took up to 12 ps of hold slack from the global-route estimate,
# so repair aims 20 ps above the limit.
export HOLD_SLACK_MARGIN      = 20

# Repair after the tree and after global routing keeps the repeaters of the
# long wires (long_wires.tcl). With buffer removal on, it took two of the
# four off the scan input to tile 7, which left 330 ps of slew at its pin
# at TT after global routing.
export SKIP_BUFFER_REMOVAL    = 1
