# ==========================================================================
# rules.mk : make targets of the top level
# ==========================================================================

TOP_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
TOP_FLOW    := $(TOP_ROOT)/flow/seq_top
TOP_WORK    ?= $(TOP_ROOT)/build/seq_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/seq_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/seq_top/base
TOP_STAMPS  := $(TOP_WORK)/stamps

TILE_ABSTRACT ?= $(TOP_ROOT)/build/seq_tile/abstract

# The platform sets its own list, so the list goes on the command line.
# DFFHQx4 and DFFLQx4 have no scan twin. The top's paths are short, and
# without SLVT cells it stays clear of the 28% limit on them.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL

TILE_GDS ?= $(TOP_ROOT)/build/seq_tile/results/asap7/seq_tile/base/6_final.gds

# The platform also appends every Vt's decap cells to the fill list, which
# the flow places after routing, next to wires already there. Plain
# fillers only, as in the tile.
TOP_FILL := FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R \
            FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# The flow's stages depend on order, so its make runs one job at a time
TOP_ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
             WORK_HOME=$(TOP_WORK) \
             TILE_ABSTRACT=$(TILE_ABSTRACT) \
             TILE_GDS=$(TILE_GDS) \
             NUM_CORES=$(TOP_CORES) \
             DONT_USE_CELLS="$(TOP_DONT_USE)" \
             FILL_CELLS="$(TOP_FILL)"

# --------------------------------------------------------------------------
# Stage inputs
# --------------------------------------------------------------------------
TOP_RTL := $(sort $(wildcard $(TOP_ROOT)/rtl/common/*.sv)) \
           $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv))

TOP_TILE_VIEWS := $(TILE_ABSTRACT)/seq_tile.lef \
                  $(TILE_ABSTRACT)/seq_tile_WC.lib \
                  $(TILE_ABSTRACT)/seq_tile_BC.lib

TOP_SYNTH_INPUTS     := $(TOP_RTL) $(TOP_FLOW)/config.mk $(TOP_ROOT)/constraints/seq_top.func.sdc $(TOP_TILE_VIEWS)
TOP_FLOORPLAN_INPUTS := $(addprefix $(TOP_FLOW)/,layout.mk plan.tcl outline.tcl macro_place.tcl io.tcl pdn.tcl supply_pins.tcl) \
                        $(addprefix $(TOP_ROOT)/flow/common/,scan_replace.tcl parasitics.tcl)
TOP_PLACE_INPUTS     := $(TOP_FLOW)/layout.mk $(TOP_FLOW)/global_place_post.tcl $(TOP_FLOW)/port_place.tcl $(TOP_FLOW)/scan_stitch.tcl $(TOP_FLOW)/long_wires.tcl $(TOP_ROOT)/flow/common/supplies.tcl
TOP_CTS_INPUTS       := $(addprefix $(TOP_FLOW)/,clock.mk pre_cts.tcl post_cts.tcl tile_trunk.tcl leaf_split.tcl clock_balance.tcl clock_lib.tcl)
TOP_ROUTE_INPUTS     := $(addprefix $(TOP_FLOW)/,route.mk grt_balance.tcl clock_balance.tcl clock_lib.tcl)
TOP_TRIM_INPUTS      := $(addprefix $(TOP_FLOW)/,clock_trim.tcl clock_lib.tcl) $(TOP_ROOT)/flow/common/vt_hold.tcl $(TOP_ROOT)/flow/common/parasitics.tcl \
                        $(TOP_ROOT)/flow/common/vt_setup.tcl $(TOP_ROOT)/flow/common/eco_session.tcl \
                        $(TOP_ROOT)/flow/seq_tile/eco_apply.tcl

# A stage runs again when the content of its inputs changes, never on a
# date alone: each stamp holds a hash of the stage's inputs and the stamp
# before it, and is rewritten only when that hash changes.
define top_stamp
	@mkdir -p $(TOP_STAMPS)
	@{ for file in $(2); do echo "$$file"; cat "$$file"; done; cat $(3) /dev/null; echo '$(4)'; } | sha1sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

$(TOP_STAMPS)/synth: $(TOP_TILE_VIEWS) FORCE
	@for view in $(TOP_TILE_VIEWS); do test -f "$$view" || { echo "missing tile view $$view"; exit 1; }; done
	$(call top_stamp,$@,$(TOP_SYNTH_INPUTS),,$(TOP_DONT_USE))

$(TOP_STAMPS)/floorplan: $(TOP_STAMPS)/synth FORCE
	$(call top_stamp,$@,$(TOP_FLOORPLAN_INPUTS),$(TOP_STAMPS)/synth)

$(TOP_STAMPS)/place: $(TOP_STAMPS)/floorplan FORCE
	$(call top_stamp,$@,$(TOP_PLACE_INPUTS),$(TOP_STAMPS)/floorplan)

$(TOP_STAMPS)/cts: $(TOP_STAMPS)/place FORCE
	$(call top_stamp,$@,$(TOP_CTS_INPUTS),$(TOP_STAMPS)/place)

$(TOP_STAMPS)/route: $(TOP_STAMPS)/cts FORCE
	$(call top_stamp,$@,$(TOP_ROUTE_INPUTS),$(TOP_STAMPS)/cts,$(TOP_FILL))

# The stream takes the routed tile's layout
$(TOP_STAMPS)/stream: $(TOP_STAMPS)/trim FORCE
	@test -f $(TILE_GDS) || { echo "missing tile layout $(TILE_GDS)"; exit 1; }
	$(call top_stamp,$@,$(TILE_GDS) $(TOP_ROOT)/flow/common/gds_unique.py,$(TOP_STAMPS)/trim)

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(TOP_REPORTS)/synth_top.txt: $(TOP_RESULTS)/1_synth.odb $(TOP_FLOW)/report_synth.tcl
	$(TOP_ORFS) RUN_SCRIPT=$(TOP_FLOW)/report_synth.tcl RUN_LOG_NAME_STEM=1_4_report_synth run | tee $@.log
	grep -E '^(top_|macro)' $@.log > $@

.PHONY: synth-top
synth-top: $(TOP_REPORTS)/synth_top.txt

# --------------------------------------------------------------------------
# Floorplan, macro placement, taps and power grid
# --------------------------------------------------------------------------
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan $(TOP_RESULTS)/1_synth.odb
	$(TOP_ORFS) do-floorplan

.PHONY: floorplan-top
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb

# Bump feed points for the [power] table of signoff/seq_top.toml
$(TOP_WORK)/bump_sources.toml: $(TOP_RESULTS)/2_floorplan.odb $(TOP_FLOW)/bump_sources.tcl
	BUMP_DB=$< BUMP_TOML=$@ openroad -no_init -no_splash -exit $(TOP_FLOW)/bump_sources.tcl

# The committed copy that the sign-off configuration includes
$(TOP_ROOT)/signoff/seq_top.bumps.toml: $(TOP_WORK)/bump_sources.toml
	{ printf '%s\n' '# ==========================================================================' \
	    '# seq_top.bumps.toml : bump feed points of the top'"'"'s supply nets' \
	    '# ==========================================================================' '' \
	    '# Generated by flow/seq_top/bump_sources.tcl (make bump-sources-top) from the' \
	    '# placed top'"'"'s M9 straps; do not edit by hand.' '' '[power]'; cat $<; } > $@

.PHONY: bump-sources-top
bump-sources-top: $(TOP_ROOT)/signoff/seq_top.bumps.toml

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_ORFS) do-place

$(TOP_REPORTS)/seq_top_placed.txt: $(TOP_RESULTS)/3_place.odb $(TOP_FLOW)/report_place.tcl
	$(TOP_ORFS) RUN_SCRIPT=$(TOP_FLOW)/report_place.tcl RUN_LOG_NAME_STEM=3_7_report_place run

$(TOP_ROOT)/runs/seq_top_placed.png: $(TOP_RESULTS)/3_place.odb
	PICTURE_DB=$< PICTURE=$@ PICTURE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit $(TOP_ROOT)/flow/common/picture.tcl

.PHONY: place-top
place-top: $(TOP_REPORTS)/seq_top_placed.txt $(TOP_ROOT)/runs/seq_top_placed.png

# --------------------------------------------------------------------------
# Clock tree, routing, fill and stream
# --------------------------------------------------------------------------
$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) do-4_1_cts do-4_cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/route $(TOP_RESULTS)/4_cts.odb
	$(TOP_ORFS) do-5_1_grt

$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell

# Clock arrivals evened out on the routed top by threshold voltage, then
# slew, setup and hold mended by the same means, with the stage's own
# extraction: no cell moves and no wire changes.
TOP_TRIM_SETTINGS := TRIM_TARGET_PS=75 TRIM_HOST_TARGET_PS=20 TRIM_SLEW_TARGET_PS=300 TRIM_SETUP_TARGET_PS=15 TRIM_SETUP_FLOOR_PS=20 TRIM_HOLD_FLOOR_PS=5 TRIM_HOLD_TARGET_PS=5

$(TOP_STAMPS)/trim: $(TOP_STAMPS)/route FORCE
	$(call top_stamp,$@,$(TOP_TRIM_INPUTS),$(TOP_STAMPS)/route,$(TOP_TRIM_SETTINGS))

# The session decides the swaps with its own extraction, and the tile's
# eco_apply.tcl applies them in a session of its own, since the extraction
# drops the wires' patches from the database that it reads.
$(TOP_RESULTS)/5_4_trim.odb: $(TOP_STAMPS)/trim $(TOP_RESULTS)/5_3_fillcell.odb
	env $(TOP_TRIM_SETTINGS) ECO_DB=$(TOP_RESULTS)/5_3_fillcell.odb TRIM_SWAPS=$(TOP_REPORTS)/5_4_trim_swaps.txt \
	ECO_SPEF=$(TOP_RESULTS)/5_4_trim.spef ECO_SDC=$(TOP_ROOT)/constraints/seq_top.func.sdc \
	ECO_WC_LIBS="$(TOP_WC_LIBS)" ECO_BC_LIBS="$(TOP_BC_LIBS)" TRIM_REPORT=$(TOP_REPORTS)/5_4_trim.txt \
	FLOW_COMMON=$(TOP_ROOT)/flow/common PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	    $(TOP_SESSION) $(TOP_FLOW)/clock_trim.tcl > $(TOP_LOGS)/5_4_trim.log 2>&1
	grep "FLW-011[02345]\|FLW-0941" $(TOP_LOGS)/5_4_trim.log
	ECO_DB=$(TOP_RESULTS)/5_3_fillcell.odb ECO_OUT=$@.partial ECO_REPORT=$(TOP_REPORTS)/5_4_trim_swaps.txt \
	    $(TOP_SESSION) $(TOP_ROOT)/flow/seq_tile/eco_apply.tcl > $(TOP_LOGS)/5_4_trim_apply.log 2>&1
	grep "FLW-0912" $(TOP_LOGS)/5_4_trim_apply.log
	mv $@.partial $@

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_4_trim.odb
	cp $< $@
	$(TOP_ORFS) do-5_route.sdc

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# The flow's stream merges the kit's cells and the tile's layout by cell
# name, so that each cell that both hold would take its shapes twice: one
# copy of each is kept.
TOP_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/stream $(TOP_RESULTS)/6_final.odb
	$(TOP_ORFS) do-gds
	$(TOP_PYTHON) $(TOP_ROOT)/flow/common/gds_unique.py $(TOP_RESULTS)/6_1_merged.gds $@.partial seq_top \
	    2>&1 | tee $(TOP_LOGS)/6_2_unique.log
	mv $@.partial $@

# --------------------------------------------------------------------------
# Stage reports
# --------------------------------------------------------------------------
TOP_LIBS    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_WC_LIBS  = $(foreach vt,LVT RVT SLVT,$(wildcard $(TOP_LIBS)/asap7sc7p5t_*_$(vt)_SS_nldm_2[12]????.lib*)) \
               $(TOP_LIBS)/fakeram_256x64.lib $(TILE_ABSTRACT)/seq_tile_WC.lib
TOP_BC_LIBS  = $(foreach vt,LVT RVT SLVT,$(wildcard $(TOP_LIBS)/asap7sc7p5t_*_$(vt)_FF_nldm_2[12]????.lib*)) \
               $(TOP_LIBS)/fakeram_256x64.lib $(TILE_ABSTRACT)/seq_tile_BC.lib
TOP_LOGS    := $(TOP_WORK)/logs/asap7/seq_top/base
TOP_SESSION  = openroad -no_init -no_splash -exit -threads $(TOP_CORES)

# Slack and cells of one mode: the flow's view (scan_en free), func or shift
define top_mode_report
	@echo "report $(2) $(3)"
	@SCAN_EN_FREE=$(4) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	REPORT_STAGE=$(2) REPORT_DB=$(1) REPORT_FILE=$(TOP_REPORTS)/$(2)_$(3).rpt \
	REPORT_SDC=$(TOP_ROOT)/constraints/seq_top.$(5).sdc \
	REPORT_WC_LIBS="$(TOP_WC_LIBS)" REPORT_BC_LIBS="$(TOP_BC_LIBS)" \
	REPORT_PARASITICS=$(TOP_ROOT)/flow/common/parasitics.tcl \
	REPORT_GRT_SPEF=$(TOP_RESULTS)/5_1_grt.spef REPORT_SPEF=$(TOP_RESULTS)/6_final.spef \
	    $(TOP_SESSION) $(TOP_FLOW)/report_stage.tcl > $(TOP_LOGS)/$(2)_report_$(3).log 2>&1
endef

# All three modes, then the chip-wide skew over top registers, SRAMs and the
# tiles' registers
define top_stage_report
	$(call top_mode_report,$(1),$(2),flow,1,func)
	$(call top_mode_report,$(1),$(2),shift,0,shift)
	$(call top_mode_report,$(1),$(2),func,0,func)
	@echo "chip-wide skew $(2)"
	@SCAN_EN_FREE=0 PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SKEW_LIMIT_PS=100 \
	SKEW_STAGE=$(2) SKEW_DB=$(1) SKEW_REPORT=$(TOP_REPORTS)/$(2)_skew.rpt \
	SKEW_SDC=$(TOP_ROOT)/constraints/seq_top.func.sdc \
	SKEW_WC_LIBS="$(TOP_WC_LIBS)" SKEW_BC_LIBS="$(TOP_BC_LIBS)" \
	SKEW_PARASITICS=$(TOP_ROOT)/flow/common/parasitics.tcl \
	SKEW_GRT_SPEF=$(TOP_RESULTS)/5_1_grt.spef SKEW_SPEF=$(TOP_RESULTS)/6_final.spef \
	    $(TOP_SESSION) $(TOP_FLOW)/clock_skew.tcl 2>&1 | tee $(TOP_LOGS)/$(2)_skew.log
	python3 $(FLOW_HOME)/util/genElapsedTime.py -d $(TOP_LOGS) > $(TOP_REPORTS)/run_times.txt
	head -22 $(TOP_REPORTS)/$(2)_func.rpt
endef

$(TOP_REPORTS)/cts_func.rpt: $(TOP_RESULTS)/4_cts.odb $(TOP_FLOW)/report_stage.tcl $(TOP_FLOW)/clock_skew.tcl $(TOP_FLOW)/clock_lib.tcl
	$(call top_stage_report,$<,cts)

$(TOP_REPORTS)/grt_func.rpt: $(TOP_RESULTS)/5_1_grt.odb $(TOP_FLOW)/report_stage.tcl $(TOP_FLOW)/clock_skew.tcl $(TOP_FLOW)/clock_lib.tcl
	$(call top_stage_report,$<,grt)
	sed -n '/Final congestion report/,/^Total/p' $(TOP_LOGS)/5_1_grt.log | tee $(TOP_REPORTS)/grt_congestion.txt

$(TOP_REPORTS)/final_func.rpt: $(TOP_RESULTS)/6_final.odb $(TOP_FLOW)/report_stage.tcl $(TOP_FLOW)/clock_skew.tcl $(TOP_FLOW)/clock_lib.tcl
	$(call top_stage_report,$<,final)
	grep -h "violation\|Total wire length\|Total number of vias" $(TOP_LOGS)/5_2_route.log | tail -4

$(TOP_ROOT)/runs/seq_top_routed.png: $(TOP_RESULTS)/6_final.odb
	PICTURE_DB=$< PICTURE=$@ PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	    $(TOP_SESSION) $(TOP_ROOT)/flow/common/picture.tcl > $(TOP_LOGS)/picture_routed.log 2>&1

.PHONY: cts-top route-top final-top
cts-top: $(TOP_REPORTS)/cts_func.rpt

route-top: $(TOP_REPORTS)/grt_func.rpt $(TOP_RESULTS)/5_route.odb

final-top: $(TOP_REPORTS)/final_func.rpt $(TOP_RESULTS)/6_final.gds $(TOP_ROOT)/runs/seq_top_routed.png

# --------------------------------------------------------------------------
# Floorplan check
# --------------------------------------------------------------------------
.PHONY: check-floorplan check-floorplan-top
check-floorplan: check-floorplan-top

check-floorplan-top: $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER > $(TOP_WORK)/routing_layers.txt
	FLOW_MIN_ROUTING_LAYER=$$(sed -n 's/^MIN_ROUTING_LAYER: //p' $(TOP_WORK)/routing_layers.txt) \
	FLOW_MAX_ROUTING_LAYER=$$(sed -n 's/^MAX_ROUTING_LAYER: //p' $(TOP_WORK)/routing_layers.txt) \
	CHECK_DB=$< CHECK_TARGETS=$(TOP_FLOW)/floorplan_targets.tcl \
	    openroad -no_init -no_splash -exit $(TOP_ROOT)/scripts/check_floorplan.tcl 2>&1 | tee $(TOP_WORK)/check_floorplan.log
