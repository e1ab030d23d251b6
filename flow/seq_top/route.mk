# ==========================================================================
# route.mk : routing and finishing settings of the top
# ==========================================================================

# --------------------------------------------------------------------------
# Stream
# --------------------------------------------------------------------------
# The SRAM has no layout and stays a black box in the GDS
export ADDITIONAL_GDS = $(TILE_GDS)

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_balance.tcl

# Repair keeps 20% of the slew limit in reserve. Nets that run along the
# spine to the mux columns ended up to 17% over the limit at SS once
# routed, after the global-route estimate had passed them.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20
