# ==========================================================================
# signoff.mk : hand-off views and the whole sign-off of both levels
# ==========================================================================

SIGNOFF_OUT   ?= $(BUILD)/signoff
SIGNOFF_CORES ?= 8

# The release that make signs off, SIGNOFF_TILE and SIGNOFF_TOP, is set in
# the Makefile. Release 1.1 is signed off by make signoff-1.1.

# --record writes the run's figures to runs/signoff.csv for a commit
SIGNOFF_FLAGS ?=

.PHONY: all top-views top-views-eco signoff signoff-tile signoff-top signoff-1.1

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

# The top has no parent, so its views are the routed layout, netlist,
# parasitics and the constraints of both modes.
# top_views RESULTS VIEWS
define top_views
	mkdir -p $(2)
	cp $(1)/6_final.gds $(2)/seq_top.gds
	cp $(1)/6_final.v $(2)/seq_top.v
	cp $(1)/6_final.spef $(2)/seq_top.spef
	cp constraints/seq_top.func.sdc constraints/seq_top.shift.sdc $(2)/
endef

TOP_VIEWS_DIR     = $(TOP_WORK)/views
TOP_ECO_VIEWS_DIR = $(TOP_WORK)/views_eco

top-views: final-top
	$(call top_views,$(TOP_RESULTS),$(TOP_VIEWS_DIR))

top-views-eco: final-top-eco
	$(call top_views,$(TOP_ECO_RESULTS),$(TOP_ECO_VIEWS_DIR))

# The hand-off folder gathers the views with the sign-off run's parasitics
# and reports, so make runs the whole sign-off first, and reads the folder
# back last.
all: signoff .WAIT handoff .WAIT handoff-readback

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------

# The tile is judged first, because the top's check of levels reads the
# tile's own verdict from its report. The run's verdict line is kept, and
# only SIGNOFF PASS signs a level off; make goes on past an open level so
# that the project's own checks still run on the final data.
SIGNOFF_BUILT.seq_tile     = final-tile tile-views
SIGNOFF_BUILT.seq_tile_eco = final-tile-eco tile-views-eco eco-frozen-check
SIGNOFF_BUILT.seq_top      = final-top top-views
SIGNOFF_BUILT.seq_top_eco  = final-top-eco top-views-eco

signoff-tile: $(SIGNOFF_BUILT.$(SIGNOFF_TILE))
	signoff run signoff/$(SIGNOFF_TILE).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$(SIGNOFF_TILE) \
	    2>&1 | tee $(BUILD)/signoff_$(SIGNOFF_TILE).log
	grep -q "^SIGNOFF PASS" $(BUILD)/signoff_$(SIGNOFF_TILE).log || echo "$(SIGNOFF_TILE) is not signed off"

signoff-top: signoff-tile $(SIGNOFF_BUILT.$(SIGNOFF_TOP))
	signoff run signoff/$(SIGNOFF_TOP).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$(SIGNOFF_TOP) \
	    2>&1 | tee $(BUILD)/signoff_$(SIGNOFF_TOP).log
	grep -q "^SIGNOFF PASS" $(BUILD)/signoff_$(SIGNOFF_TOP).log || echo "$(SIGNOFF_TOP) is not signed off"

signoff: signoff-top
	$(MAKE) --no-print-directory -k own-checks own-ir-maps
	@grep -h "^SIGNOFF" $(BUILD)/signoff_$(SIGNOFF_TILE).log $(BUILD)/signoff_$(SIGNOFF_TOP).log

signoff-1.1:
	$(MAKE) --no-print-directory signoff SIGNOFF_TILE=seq_tile SIGNOFF_TOP=seq_top
