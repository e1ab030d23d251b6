# ==========================================================================
# route.mk : routing settings of seq_tile
# ==========================================================================

export PRE_GLOBAL_ROUTE_TCL  = $(TILE_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/global_route_post.tcl
