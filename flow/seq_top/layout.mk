# ==========================================================================
# layout.mk : floorplan, grid and placement settings of the top
# ==========================================================================

# --------------------------------------------------------------------------
# Floorplan, macros, pins and power grid
# --------------------------------------------------------------------------
TOP_OUTLINE := $(shell tclsh $(TOP_FLOW)/outline.tcl $(TILE_ABSTRACT)/seq_tile.lef $(TOP_SRAM_LEF))

export DIE_AREA              = $(TOP_OUTLINE)
export CORE_AREA             = $(TOP_OUTLINE)
export POST_FLOORPLAN_TCL    = $(FLOW_COMMON)/scan_replace.tcl
export MACRO_PLACEMENT_TCL   = $(TOP_FLOW)/macro_place.tcl
export IO_CONSTRAINTS        = $(TOP_FLOW)/io.tcl
export PDN_TCL               = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL          = $(TOP_FLOW)/supply_pins.tcl
export MACRO_ROWS_HALO_X     = 2
export MACRO_ROWS_HALO_Y     = 2
export LAYER_PARASITICS_FILE = $(FLOW_COMMON)/parasitics.tcl

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
# At 5% utilization of the spine, routability-driven placement kept
# inflating cells and reverting to its snapshot, and never converged
# (overflow near 0.5 after 3,000 iterations). Congestion is judged at
# global routing instead.
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/global_place_post.tcl
export POST_RESIZE_TCL        = $(TOP_FLOW)/long_wires.tcl
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export POST_DETAIL_PLACE_TCL  = $(FLOW_COMMON)/supplies.tcl
export SKIP_REPORT_METRICS    = 1

include $(TOP_FLOW)/clock.mk
include $(TOP_FLOW)/route.mk
