# ==========================================================================
# handoff.mk : hand-off folder of both levels and its read-back
# ==========================================================================

HANDOFF_DIR      ?= $(BUILD)/handoff
HANDOFF_WORK     ?= $(BUILD)/handoff_readback
HANDOFF_SIGNOFF  ?= $(SIGNOFF_OUT)
HANDOFF_HOTSPOTS ?= runs/ir_hotspots.rst
HANDOFF_PYTHON   ?= $(or $(PYTHON_EXE),python3)
HANDOFF_KIT      := $(FLOW_HOME)/platforms/asap7
HANDOFF_SCRIPTS  := $(PROJECT_ROOT)/scripts/handoff
HANDOFF_CASES    := $(PROJECT_ROOT)/tests/cases/handoff
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads 1

.PHONY: handoff handoff-readback handoff-gds handoff-selftest

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

# Each file of the folder, its source and what writes the source. No file
# is a prerequisite: the hand-off takes the views and reports as they stand,
# and a missing one stops it with its name, so that make never starts a
# layout run from here.
HANDOFF_TILE_FILES = \
    --file seq_tile/seq_tile.lef        $(TILE_VIEWS_DIR)/seq_tile.lef                    "make tile-views" \
    --file seq_tile/seq_tile_SS.lib     $(TILE_VIEWS_DIR)/seq_tile_WC.lib                 "make tile-views" \
    --file seq_tile/seq_tile_TT.lib     $(TILE_VIEWS_DIR)/seq_tile_TC.lib                 "make tile-views" \
    --file seq_tile/seq_tile_FF.lib     $(TILE_VIEWS_DIR)/seq_tile_BC.lib                 "make tile-views" \
    --file seq_tile/seq_tile.v          $(TILE_VIEWS_DIR)/seq_tile.v                      "make tile-views" \
    --file seq_tile/seq_tile.gds        $(TILE_VIEWS_DIR)/seq_tile.gds                    "make tile-views" \
    --file seq_tile/seq_tile.func.sdc   $(TILE_VIEWS_DIR)/seq_tile.func.sdc               "make tile-views" \
    --file seq_tile/seq_tile.shift.sdc  $(TILE_VIEWS_DIR)/seq_tile.shift.sdc              "make tile-views" \
    --file seq_tile/seq_tile_SS.spef    $(HANDOFF_SIGNOFF)/seq_tile/parasitics/SS.spef    "make signoff-tile" \
    --file seq_tile/seq_tile_TT.spef    $(HANDOFF_SIGNOFF)/seq_tile/parasitics/TT.spef    "make signoff-tile" \
    --file seq_tile/seq_tile_FF.spef    $(HANDOFF_SIGNOFF)/seq_tile/parasitics/FF.spef    "make signoff-tile"

HANDOFF_TOP_FILES = \
    --file seq_top/seq_top.v            $(TOP_VIEWS_DIR)/seq_top.v                        "make top-views" \
    --file seq_top/seq_top.gds          $(TOP_VIEWS_DIR)/seq_top.gds                      "make top-views" \
    --file seq_top/seq_top.func.sdc     $(TOP_VIEWS_DIR)/seq_top.func.sdc                 "make top-views" \
    --file seq_top/seq_top.shift.sdc    $(TOP_VIEWS_DIR)/seq_top.shift.sdc                "make top-views" \
    --file seq_top/seq_top_SS.spef      $(HANDOFF_SIGNOFF)/seq_top/parasitics/SS.spef     "make signoff-top" \
    --file seq_top/seq_top_TT.spef      $(HANDOFF_SIGNOFF)/seq_top/parasitics/TT.spef     "make signoff-top" \
    --file seq_top/seq_top_FF.spef      $(HANDOFF_SIGNOFF)/seq_top/parasitics/FF.spef     "make signoff-top"

HANDOFF_IR_FILES = \
    --file ir/ir_maps.txt               runs/ir_maps.txt                                  "make own-ir-maps" \
    --file ir/ir_seq_tile_VDD.png       runs/ir_seq_tile_VDD.png                          "make own-ir-maps" \
    --file ir/ir_seq_tile_VSS.png       runs/ir_seq_tile_VSS.png                          "make own-ir-maps" \
    --file ir/ir_seq_top_VDD.png        runs/ir_seq_top_VDD.png                           "make own-ir-maps" \
    --file ir/ir_seq_top_VSS.png        runs/ir_seq_top_VSS.png                           "make own-ir-maps" \
    --file ir/ir_hotspots.rst           $(HANDOFF_HOTSPOTS)                               "the record of IR hot-spot fixes"

# Worst setup paths at SS and hold paths at FF, both modes, each level from
# its sign-off run and the whole chip flat from own-flat
HANDOFF_LEVEL_REPORTS = $(foreach level,seq_tile seq_top,$(foreach mode,func shift, \
    --file timing/$(level)_$(mode)_SS_setup.rpt $(HANDOFF_SIGNOFF)/$(level)/timing/$(mode)/SS/setup.rpt "make signoff" \
    --file timing/$(level)_$(mode)_FF_hold.rpt  $(HANDOFF_SIGNOFF)/$(level)/timing/$(mode)/FF/hold.rpt  "make signoff"))

HANDOFF_FLAT_REPORTS = $(foreach mode,func shift,$(foreach corner,SS FF, \
    --file timing/flat_$(mode)_$(corner).log $(OWN_WORK)/flat/timing_$(mode)_$(corner).log "make own-flat"))

HANDOFF_SKEW_REPORTS = $(foreach corner,SS FF, \
    --file skew/skew_func_$(corner).log $(OWN_WORK)/skew/skew_func_$(corner).log "make own-skew")

# The views must be those that sign-off judged
HANDOFF_JUDGED = \
    --report seq_tile $(HANDOFF_SIGNOFF)/seq_tile/report.json \
    --report seq_top  $(HANDOFF_SIGNOFF)/seq_top/report.json \
    --judged seq_tile/seq_tile.gds       seq_tile \
    --judged seq_tile/seq_tile.func.sdc  seq_tile \
    --judged seq_tile/seq_tile.shift.sdc seq_tile \
    --judged seq_tile/seq_tile.lef       seq_top \
    --judged seq_tile/seq_tile_SS.lib    seq_top \
    --judged seq_tile/seq_tile_TT.lib    seq_top \
    --judged seq_tile/seq_tile_FF.lib    seq_top \
    --judged seq_top/seq_top.gds         seq_top \
    --judged seq_top/seq_top.func.sdc    seq_top \
    --judged seq_top/seq_top.shift.sdc   seq_top \
    --same   seq_tile/seq_tile.v         $(HANDOFF_SIGNOFF)/seq_tile/layout/final.v \
    --same   seq_top/seq_top.v           $(HANDOFF_SIGNOFF)/seq_top/layout/final.v

# --------------------------------------------------------------------------
# Hand-off folder
# --------------------------------------------------------------------------

handoff:
	python3 $(HANDOFF_SCRIPTS)/gather.py --out $(HANDOFF_DIR) --root $(PROJECT_ROOT) \
	    $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES) $(HANDOFF_IR_FILES) \
	    $(HANDOFF_LEVEL_REPORTS) $(HANDOFF_FLAT_REPORTS) $(HANDOFF_SKEW_REPORTS) $(HANDOFF_JUDGED)

# --------------------------------------------------------------------------
# Read-back
# --------------------------------------------------------------------------

# The top's netlist on the tile's abstract and Liberty, one corner and mode
# a session, as an integrator reads them. The SRAM's view is typical only
# and serves every corner.
handoff_kit_libs = $(foreach vt,LVT RVT SLVT,$(wildcard $(HANDOFF_KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2[12]????.lib*))

HANDOFF_SESSIONS = $(foreach corner,SS TT FF,$(foreach mode,func shift,$(HANDOFF_WORK)/readback_$(corner)_$(mode).log))

$(HANDOFF_SESSIONS): corner = $(word 2,$(subst _, ,$(basename $(@F))))
$(HANDOFF_SESSIONS): mode   = $(word 3,$(subst _, ,$(basename $(@F))))

$(HANDOFF_SESSIONS): FORCE
	@test -f $(HANDOFF_DIR)/MANIFEST || { echo "FAIL handoff-readback: no hand-off folder $(HANDOFF_DIR) (make handoff)"; exit 1; }
	@mkdir -p $(@D)
	@rm -f $@
	@echo "read-back $(corner) $(mode)"
	@env READBACK_CORNER=$(corner) READBACK_MODE=$(mode) READBACK_TOP=seq_top READBACK_BLOCK=seq_tile \
	    READBACK_BLOCK_CLOCK=clk READBACK_BLOCK_COUNT=8 READBACK_TECH_LEF=$(HANDOFF_KIT)/lef/asap7_tech_1x_201209.lef \
	    READBACK_LEFS="$(foreach vt,R L SL,$(HANDOFF_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	                   $(HANDOFF_KIT)/lef/fakeram_256x64.lef $(HANDOFF_DIR)/seq_tile/seq_tile.lef" \
	    READBACK_LIBS="$(call handoff_kit_libs,$(corner)) $(HANDOFF_KIT)/lib/NLDM/fakeram_256x64.lib \
	                   $(HANDOFF_DIR)/seq_tile/seq_tile_$(corner).lib" \
	    READBACK_BLOCK_LEF=$(HANDOFF_DIR)/seq_tile/seq_tile.lef READBACK_BLOCK_LIB=$(HANDOFF_DIR)/seq_tile/seq_tile_$(corner).lib \
	    READBACK_NETLIST=$(HANDOFF_DIR)/seq_top/seq_top.v READBACK_SPEF=$(HANDOFF_DIR)/seq_top/seq_top_$(corner).spef \
	    READBACK_SDC=$(HANDOFF_DIR)/seq_top/seq_top.$(mode).sdc READBACK_RELEASE=$(if $(filter shift,$(mode)),scan_en) \
	    $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/readback.tcl > $@.partial 2>&1 \
	    && grep -q "^PASS handoff-readback" $@.partial \
	    || { grep -h "^FAIL\|^Error\|ERROR" $@.partial || tail -5 $@.partial; echo "FAIL handoff-readback $(corner) $(mode): see $@.partial"; exit 1; }
	@mv $@.partial $@
	@grep -h "^READBACK clock\|^READBACK timing\|^PASS" $@

handoff-gds:
	@test -f $(HANDOFF_DIR)/MANIFEST || { echo "FAIL handoff-gds: no hand-off folder $(HANDOFF_DIR) (make handoff)"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/gds_readback.py --tile $(HANDOFF_DIR)/seq_tile/seq_tile.gds --tile-cell seq_tile \
	    --top $(HANDOFF_DIR)/seq_top/seq_top.gds --top-cell seq_top --count 8 \
	    --layers $(HANDOFF_KIT)/KLayout/asap7.lyp 2>&1 | tee $(HANDOFF_WORK)/gds.log
	@grep -q "^PASS handoff-gds" $(HANDOFF_WORK)/gds.log

handoff-readback: $(HANDOFF_SESSIONS) handoff-gds

# --------------------------------------------------------------------------
# Each check on a bad input
# --------------------------------------------------------------------------

HANDOFF_SELFTEST := $(BUILD)/handoff_selftest
HANDOFF_EXPECT   := $(PROJECT_ROOT)/scripts/own/expect_fail.sh

# An empty hot-spot record, and a layout that is not the one its sign-off
# run judged, each stop the gathering. A top whose tile has an open pin
# stops the read-back, and so does a top layout that holds an older tile.
handoff-selftest:
	$(HANDOFF_EXPECT) handoff "empty" python3 $(HANDOFF_SCRIPTS)/gather.py --out $(HANDOFF_SELFTEST)/empty \
	    --root $(PROJECT_ROOT) --file ir/ir_hotspots.rst $(HANDOFF_CASES)/ir_hotspots_empty.rst "the record of IR hot-spot fixes"
	$(HANDOFF_EXPECT) handoff "not among the inputs" python3 $(HANDOFF_SCRIPTS)/gather.py --out $(HANDOFF_SELFTEST)/stale \
	    --root $(PROJECT_ROOT) --file seq_tile/seq_tile.gds $(HANDOFF_CASES)/tile_small.cif "make tile-views" \
	    --report seq_tile $(HANDOFF_CASES)/report_stale.json --judged seq_tile/seq_tile.gds seq_tile
	@test ! -e $(HANDOFF_SELFTEST)/empty -a ! -e $(HANDOFF_SELFTEST)/stale || \
	    { echo "SELFTEST FAIL handoff: a folder was written from a bad input"; exit 1; }
	$(HANDOFF_EXPECT) handoff-readback "unconnected" env READBACK_CORNER=SS READBACK_MODE=func READBACK_TOP=seq_top \
	    READBACK_BLOCK=seq_tile READBACK_BLOCK_CLOCK=clk READBACK_BLOCK_COUNT=2 READBACK_TECH_LEF=$(HANDOFF_KIT)/lef/asap7_tech_1x_201209.lef \
	    READBACK_LEFS=$(HANDOFF_CASES)/seq_tile_small.lef READBACK_LIBS=$(HANDOFF_CASES)/seq_tile_small.lib \
	    READBACK_BLOCK_LEF=$(HANDOFF_CASES)/seq_tile_small.lef READBACK_BLOCK_LIB=$(HANDOFF_CASES)/seq_tile_small.lib \
	    READBACK_NETLIST=$(HANDOFF_CASES)/seq_top_open_pin.v READBACK_SPEF=$(HANDOFF_CASES)/seq_top_small.spef \
	    READBACK_SDC=$(HANDOFF_CASES)/seq_top_small.sdc $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/readback.tcl
	$(HANDOFF_EXPECT) handoff-gds "differs" $(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/gds_readback.py \
	    --tile $(HANDOFF_CASES)/tile_small.cif --tile-cell seq_tile \
	    --top $(HANDOFF_CASES)/top_stale_tile.cif --top-cell seq_top --count 2
