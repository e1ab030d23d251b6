# ==========================================================================
# layout.mk : floorplan, grid and placement settings of seq_tile
# ==========================================================================

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL      = $(TILE_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL     = $(TILE_FLOW)/floorplan.tcl
export TILE_UTILIZATION       = 0.60
export TILE_ASPECT_RATIO      = 1.25
export TILE_MARGIN            = 1.08
export TILE_KEEPOUT           = 10.0

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M6
export MIN_CLK_ROUTING_LAYER  = M4
export LAYER_PARASITICS_FILE  = $(FLOW_COMMON)/parasitics.tcl

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

export PDN_TCL                = $(TILE_FLOW)/pdn.tcl
export POST_PDN_TCL           = $(TILE_FLOW)/pdn_dense.tcl

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

export PLACE_DENSITY          = 0.68
export POST_GLOBAL_PLACE_TCL  = $(TILE_FLOW)/global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_COMMON)/supplies.tcl
export SCAN_CHAINS            = 4
export SCAN_NOT_LAST          = *stage1_q*
export SKIP_REPORT_METRICS    = 1

# Design repair splits nets of more loads than this (fanout.tcl), from the
# repair after global placement onward.
export FLOW_MAX_FANOUT        = 32
export PRE_RESIZE_TCL         = $(FLOW_COMMON)/fanout.tcl

include $(TILE_FLOW)/clock.mk
include $(TILE_FLOW)/route.mk
