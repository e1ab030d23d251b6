# ==========================================================================
# signoff.mk : hand-off views and the whole sign-off of both levels
# ==========================================================================

SIGNOFF_OUT   ?= $(BUILD)/signoff
SIGNOFF_CORES ?= 8
# --record writes the run's figures to runs/signoff.csv for a commit
SIGNOFF_FLAGS ?=

.PHONY: all top-views signoff signoff-tile signoff-top

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

# The top has no parent, so its views are the routed layout, netlist,
# parasitics and the constraints of both modes.
TOP_VIEWS_DIR = $(TOP_WORK)/views

top-views: final-top
	mkdir -p $(TOP_VIEWS_DIR)
	cp $(TOP_RESULTS)/6_final.gds $(TOP_VIEWS_DIR)/seq_top.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_VIEWS_DIR)/seq_top.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_VIEWS_DIR)/seq_top.spef
	cp constraints/seq_top.func.sdc constraints/seq_top.shift.sdc $(TOP_VIEWS_DIR)/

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
signoff-tile: final-tile tile-views
	signoff run signoff/seq_tile.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/seq_tile \
	    2>&1 | tee $(BUILD)/signoff_seq_tile.log
	grep -q "^SIGNOFF PASS" $(BUILD)/signoff_seq_tile.log || echo "seq_tile is not signed off"

signoff-top: signoff-tile final-top top-views
	signoff run signoff/seq_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/seq_top \
	    2>&1 | tee $(BUILD)/signoff_seq_top.log
	grep -q "^SIGNOFF PASS" $(BUILD)/signoff_seq_top.log || echo "seq_top is not signed off"

signoff: signoff-top
	$(MAKE) --no-print-directory -k own-checks own-ir-maps
	@grep -h "^SIGNOFF" $(BUILD)/signoff_seq_tile.log $(BUILD)/signoff_seq_top.log
