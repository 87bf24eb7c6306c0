# ------------------------------------------------------------------
# Makefile  btb flow from RTL to placed layout
# ------------------------------------------------------------------

TOP            ?= btb
THREADS        ?= 8
BUILD_DIR      ?= build/btb
PLATFORM_DIR   ?= build/platform/asap7_m7
RTL_DIR        ?= rtl
RTL_FILES      ?= $(sort $(wildcard $(RTL_DIR)/*.sv))
FUNC_SDC       ?= constraints/func.sdc

include tools/tools.mk
include flow/settings/synth.mk

# A faster grade replaces some settings with those of its own folder
# (make GRADE=1g reads flow/settings_1g)
GRADE          ?=
ifneq ($(GRADE),)
include flow/settings_$(GRADE)/grade.mk
endif

# Outline, macro and pin placement, and their settings; a grade with
# another floorplan names its own
FLOORPLAN_SCRIPT   ?= flow/floorplan.py
FLOORPLAN_SETTINGS ?= $(SETTINGS)/floorplan.tcl
MACRO_SINKS        ?= 10

B               = $(BUILD_DIR)

# The frozen design's layout, release 1.0, which every ECO starts from
FROZEN          = build/btb
RELEASE_DIR_1.0 = $(FROZEN)

# ECO releases in order, each with its patches and stages in eco/RELEASE/.
# The last one is the layout that make final builds and hands off.
ECO_RELEASES    = 1.1 1.2
NEWEST_RELEASE  = $(lastword 1.0 $(ECO_RELEASES))

# Layout judged by the own checks and the hand-off
LAYOUT_DIR     ?= $(RELEASE_DIR_$(NEWEST_RELEASE))
L               = $(LAYOUT_DIR)

REPORT_DIR      = $(B)/reports
LOG_DIR         = $(B)/logs
SETTINGS        = flow/settings

# ------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------

VT_TAG_LVT      = L
VT_TAG_SLVT     = SL
LIB_DIR         = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF        = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
TRACKS_TCL      = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
SET_RC_TCL      = $(PLATFORM_DIR)/setRC.tcl
RCX_RULES       = $(PLATFORM_DIR)/rcx_patterns.rules
MACROS          = fakeram_256x64 fakeram_256x128
MACRO_LEFS      = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS      = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
VT_LEFS         = $(foreach vt,$(1),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(VT_TAG_$(vt))_1x_220121a.lef)
CELL_LEFS       = $(call VT_LEFS,$(LAYOUT_VT))
VT_LIBS         = $(foreach vt,$(1), \
                    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
SYNTH_CELL_LIBS = $(call VT_LIBS,$(SYNTH_VT))
CELL_LIBS       = $(call VT_LIBS,$(LAYOUT_VT))

FAST_CELL_LIBS  = $(subst _SS_,_FF_,$(CELL_LIBS))

export TOP THREADS RAS_DEPTH TECH_LEF TRACKS_TCL SET_RC_TCL RCX_RULES CELL_LEFS CELL_LIBS FAST_CELL_LIBS MACRO_LEFS MACRO_LIBS
export DONT_USE FUNC_SDC PNR_CASE_PORTS CLOCK_PERIOD_PS GRADE_SETTINGS SETUP_CELLS
export BUILD_DIR := $(B)
export REPORT_DIR LOG_DIR LAYOUT_DIR

# Settings of the grade that every layout stage depends on
GRADE_FILES     = $(if $(GRADE_SETTINGS),$(sort $(wildcard $(addsuffix /*,$(GRADE_SETTINGS)))))
GRADE_STAMP     = $(CLOCK_PERIOD_PS) $(LAYOUT_VT) $(SETUP_CELLS)

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------

# A stage reruns when the content of its inputs or its settings changes,
# whatever the file dates say: the stamp is rewritten only on a change.
define stamp
	@mkdir -p $(@D) $(REPORT_DIR) $(LOG_DIR)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one stage into its log and keeps its time
define run_stage
	@echo "== $(1)"
	@start=$$(date +%s); \
	if $(2) > $(LOG_DIR)/$(1).log 2>&1; then \
	    echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LOG_DIR)/times.txt; \
	else \
	    tail -40 $(LOG_DIR)/$(1).log; echo "$(1) failed, see $(LOG_DIR)/$(1).log"; exit 1; \
	fi
endef

.PHONY: all synth floorplan pdn scan global stitch place cts groute route eco chains gds pictures final rebuild checks ci ci-flow equiv early synth-counts \
        floorplan-check floorplan-check-bad platform clean FORCE signoff stack-test model-test checks-test \
        signoff-validate signoff-function signoff-function-newest signoff-function-grades bench-bound-checks bench-bound-checks-newest bench-bound-checks-damaged access-table access-table-damaged power-sources power-sources-bad feed-pattern feed-pattern-damaged pdn-straps-damaged own-checks \
        reset-x reset-x-damaged scan-shift-test \
        scan-shift scan-shift-damaged clock-skew clock-skew-damaged gds-layers hold-classes hold-classes-damaged timing-classes leakage \
        clock-tree-damaged signoff-run dry-run-test dry-run-test-damaged mutant-proofs split-proofs congestion-pictures

all: place

# A stage that fails leaves no output behind for the next run to trust
.DELETE_ON_ERROR:

# ------------------------------------------------------------------
# ECO releases
# ------------------------------------------------------------------

SIGNOFF_CONFIGS = btb
CONFIG_1.0      = btb
LAYOUT_btb      = $(FROZEN)
DESIGN_btb      = design.json
SOURCE_btb      = .

include flow/eco.mk
include $(foreach release,$(ECO_RELEASES),eco/$(release)/eco.mk)

# Faster grades, each a release built by the full flow from the newest
# ECO release's sources with settings of its own
GRADE_RELEASES  = 2.0 3.0 3.1
include $(foreach release,$(GRADE_RELEASES),eco/$(release)/eco.mk)

# Releases that build no layout: the 850 MHz grade signed off on the
# masks of release 2.0, so that one mask set serves both grades
MASK_RELEASES   = 1.3
include $(foreach release,$(MASK_RELEASES),eco/$(release)/eco.mk)

# Releases that change only the bench and the proofs: releases 2.0 and 1.3
# signed off again on their layouts, with their configurations
BENCH_RELEASES  = 2.1 1.4
include $(foreach release,$(BENCH_RELEASES),eco/$(release)/eco.mk)

# Proofs that the surviving mutants of the sign-off draws change no output
include formal/checkpoint.mk formal/bank.mk formal/split.mk formal/ports.mk
MUTANT_PROOFS   = proof-checkpoint proof-bank proof-bank-engine
MUTANT_PROOFS_DAMAGED = proof-checkpoint-damaged proof-bank-damaged proof-bank-engine-damaged

# Proofs of the derivative's split tag memory and gated macro clocks, on
# its patched copy, which they make first
SPLIT_PROOFS    = proof-split proof-gated-read
SPLIT_PROOFS_DAMAGED = proof-split-damaged proof-gated-read-damaged

# All of them side by side, each in a folder of its own
mutant-proofs:
	$(MAKE) --no-print-directory -j 4 $(MUTANT_PROOFS) $(MUTANT_PROOFS_DAMAGED)

split-proofs:
	$(MAKE) --no-print-directory -j 4 $(SPLIT_PROOFS) $(SPLIT_PROOFS_DAMAGED)

# Every release that make signoff builds and signs off
RELEASES        = 1.0 $(ECO_RELEASES) $(GRADE_RELEASES) $(MASK_RELEASES) $(BENCH_RELEASES)

# ------------------------------------------------------------------
# Platform
# ------------------------------------------------------------------

platform: $(TECH_LEF)

$(TECH_LEF): scripts/derive_stack.py
	python3 scripts/derive_stack.py --out $(PLATFORM_DIR)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

synth: $(B)/synth.v

$(B)/synth.inputs: $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) $(SETTINGS)/synth.mk $(TECH_LEF) $(GRADE_FILES) FORCE
	$(call stamp,$(TOP) $(RAS_DEPTH) $(SYNTH_VT) $(DONT_USE) $(SYNTH_CELL_LIBS) $(GRADE_STAMP))

# The RTL as read is kept beside the netlist, so the proof compares the same text
$(B)/synth.v: $(B)/synth.inputs
	@rm -rf $(B)/synth_rtl && mkdir -p $(B)/synth_rtl && cp $(RTL_FILES) $(B)/synth_rtl/
	$(call run_stage,synth,env RTL_FILES="$(abspath $(addprefix $(B)/synth_rtl/,$(notdir $(RTL_FILES))))" \
	    SYNTH_SDC=$(FUNC_SDC) \
	    SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
	    SYNTH_STAGES=$(B)/synth_stages SYNTH_REPORT=$(REPORT_DIR)/synth.rpt \
	    SYNTH_STAT=$(REPORT_DIR)/synth_stat.rpt SYNTH_NETLIST=$@ $(SYNTH_RUN))
	@head -5 $(REPORT_DIR)/synth.rpt

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

floorplan: $(B)/1_floorplan.odb

$(B)/floorplan.inputs: $(B)/synth.v $(FLOORPLAN_SETTINGS) $(FLOORPLAN_SCRIPT) flow/read_settings.py $(MACRO_LEFS) \
                       $(TECH_LEF) $(CELL_LEFS) flow/floorplan.tcl flow/load.tcl $(GRADE_FILES) FORCE
	$(call stamp,$(MACRO_LEFS) $(GRADE_STAMP))

$(B)/1_floorplan.odb: $(B)/floorplan.inputs
	python3 $(FLOORPLAN_SCRIPT) --netlist $(B)/synth.v --top $(TOP) --stat $(REPORT_DIR)/synth_stat.rpt \
	    --settings $(FLOORPLAN_SETTINGS) --lef $(MACRO_LEFS) --out $(B)/floorplan_plan.tcl \
	    | tee $(REPORT_DIR)/floorplan_plan.rpt
	$(call run_stage,1_floorplan,env NETLIST=$(B)/synth.v FLOORPLAN_PLAN=$(B)/floorplan_plan.tcl \
	    $(PNR_RUN) flow/floorplan.tcl)

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

pdn: $(B)/2_pdn.odb

$(B)/pdn.inputs: $(B)/1_floorplan.odb flow/pdn.tcl $(SETTINGS)/pdn.tcl flow/load.tcl $(GRADE_FILES) FORCE
	$(call stamp,$(GRADE_STAMP))

$(B)/2_pdn.odb: $(B)/pdn.inputs
	$(call run_stage,2_pdn,$(PNR_RUN) flow/pdn.tcl)
	python3 checks/strap_share.py $(B)/2_pdn.def --lef $(TECH_LEF) | tee $(REPORT_DIR)/2_pdn_share.rpt

# ------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------

scan: $(B)/3_scan.odb

$(B)/scan.inputs: $(B)/2_pdn.odb flow/scan_swap.tcl $(SETTINGS)/scan.tcl flow/load.tcl $(GRADE_FILES) FORCE
	$(call stamp,$(GRADE_STAMP))

$(B)/3_scan.odb: $(B)/scan.inputs
	$(call run_stage,3_scan,$(PNR_RUN) flow/scan_swap.tcl)

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

global: $(B)/4_global.odb

$(B)/global.inputs: $(B)/3_scan.odb $(FUNC_SDC) flow/global_place.tcl $(SETTINGS)/place.tcl flow/load.tcl \
                    $(GRADE_FILES) FORCE
	$(call stamp,$(DONT_USE) $(GRADE_STAMP))

$(B)/4_global.odb: $(B)/global.inputs
	$(call run_stage,4_global,$(PNR_RUN) flow/global_place.tcl)

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

stitch: $(B)/4_stitch.odb

$(B)/stitch.inputs: $(B)/4_global.odb flow/scan_stitch.tcl $(SETTINGS)/scan.tcl flow/load.tcl $(GRADE_FILES) FORCE
	$(call stamp,$(GRADE_STAMP))

$(B)/4_stitch.odb: $(B)/stitch.inputs
	$(call run_stage,4_stitch,$(PNR_RUN) flow/scan_stitch.tcl)
	@cat $(REPORT_DIR)/4_stitch.rpt

# ------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------

place: $(B)/5_place.odb

$(B)/place.inputs: $(B)/4_stitch.odb $(FUNC_SDC) flow/place.tcl $(SETTINGS)/place.tcl flow/load.tcl $(GRADE_FILES) FORCE
	$(call stamp,$(DONT_USE) $(PNR_CASE_PORTS) $(GRADE_STAMP))

$(B)/5_place.odb: $(B)/place.inputs
	$(call run_stage,5_place,$(PNR_RUN) flow/place.tcl)
	@cat $(REPORT_DIR)/5_place_area.rpt; head -4 $(REPORT_DIR)/5_place_timing.rpt

# ------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------

cts: $(B)/6_cts.odb

$(B)/cts.inputs: $(B)/5_place.odb $(FUNC_SDC) flow/cts.tcl flow/report.tcl $(SETTINGS)/cts.tcl $(SETTINGS)/place.tcl \
                 $(SETTINGS)/floorplan.tcl flow/load.tcl $(GRADE_FILES) FORCE
	$(call stamp,$(DONT_USE) $(FAST_CELL_LIBS) $(GRADE_STAMP))

$(B)/6_cts.odb: $(B)/cts.inputs
	$(call run_stage,6_cts,$(PNR_RUN) flow/cts.tcl)
	@head -4 $(REPORT_DIR)/6_cts_timing.rpt; head -1 $(REPORT_DIR)/6_cts_macro_hold.rpt

# ------------------------------------------------------------------
# Clock skew after the tree and spare groups
# ------------------------------------------------------------------

# A grade may hold the tree's spread, macros included, to the limit before
# routing (TREE_SKEW_CHECK), and place spare groups for later metal-only
# fixes ahead of routing (PRE_ROUTE_SPARES)
TREE_SKEW_REPORT = $(if $(TREE_SKEW_CHECK),$(REPORT_DIR)/6_cts_skew.rpt)
GROUTE_START     = $(if $(PRE_ROUTE_SPARES),$(B)/6_spares.odb,$(B)/6_cts.odb)

$(REPORT_DIR)/6_cts_skew.rpt: $(B)/6_cts.odb checks/clock_skew.py checks/clock_skew.tcl
	@rm -f $@
	$(PNR) python3 checks/clock_skew.py --database $(B)/6_cts.odb --macros $(MACRO_SINKS) --work $(B)/clock_skew_tree > $@.new || \
	    { cat $@.new; echo "clock skew after the tree is over the limit: the flow stops"; exit 1; }
	@mv $@.new $@
	@grep -E '^(FIGURE|clock skew)' $@

$(B)/spares.inputs: $(B)/6_cts.odb flow/eco_spares.tcl flow/load.tcl $(SETTINGS)/place.tcl $(SETTINGS)/scan.tcl \
                    $(GRADE_FILES) FORCE
	$(call stamp,$(DONT_USE) $(GRADE_STAMP))

$(B)/6_spares.odb: $(B)/spares.inputs
	$(call run_stage,6_spares,env ECO_SPARES_IN=$(B)/6_cts.odb ECO_SPARES_OUT=$@ \
	    ECO_SPARES_REPORT=$(REPORT_DIR)/6_spares.rpt $(PNR_RUN) flow/eco_spares.tcl)
	@head -5 $(REPORT_DIR)/6_spares.rpt

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

groute: $(B)/7_groute.odb

$(B)/groute.inputs: $(GROUTE_START) $(TREE_SKEW_REPORT) $(FUNC_SDC) flow/global_route.tcl flow/report.tcl \
                    $(SETTINGS)/route.tcl $(SETTINGS)/cts.tcl $(SETTINGS)/place.tcl $(SETTINGS)/floorplan.tcl flow/load.tcl \
                    $(GRADE_FILES) FORCE
	$(call stamp,$(DONT_USE) $(GRADE_STAMP))

$(B)/7_groute.odb: $(B)/groute.inputs
	$(call run_stage,7_groute,env GROUTE_START=$(GROUTE_START) $(PNR_RUN) flow/global_route.tcl)
	@$(PNR_CONGESTION) $(LOG_DIR)/7_groute.log > $(REPORT_DIR)/7_groute_usage.rpt
	@grep -E '^Total|wirelength' $(REPORT_DIR)/7_groute_usage.rpt | tail -2
	@head -4 $(REPORT_DIR)/7_groute_timing.rpt

route: $(B)/8_route.odb

$(B)/route.inputs: $(B)/7_groute.odb $(FUNC_SDC) flow/detail_route.tcl flow/report.tcl $(SETTINGS)/route.tcl \
                   $(SETTINGS)/cts.tcl $(SETTINGS)/place.tcl flow/load.tcl $(GRADE_FILES) FORCE
	$(call stamp,$(RCX_RULES) $(GRADE_STAMP))

$(B)/8_route.odb: $(B)/route.inputs
	$(call run_stage,8_route,$(PNR_RUN) flow/detail_route.tcl)
	@head -4 $(REPORT_DIR)/8_route_timing.rpt; cat $(REPORT_DIR)/8_route_summary.rpt

# ------------------------------------------------------------------
# Repair on the routed database
# ------------------------------------------------------------------

eco: $(B)/final.odb

$(B)/eco.inputs: $(B)/8_route.odb $(FUNC_SDC) flow/eco.tcl flow/report.tcl $(SETTINGS)/route.tcl \
                 $(SETTINGS)/cts.tcl $(SETTINGS)/place.tcl flow/load.tcl $(GRADE_FILES) FORCE
	$(call stamp,$(DONT_USE) $(RCX_RULES) $(GRADE_STAMP))

$(B)/final.odb: $(B)/eco.inputs
	$(call run_stage,9_eco,$(PNR_RUN) flow/eco.tcl)
	@head -4 $(REPORT_DIR)/9_eco_timing.rpt; cat $(REPORT_DIR)/9_eco_summary.rpt

# ------------------------------------------------------------------
# Scan chains of the final netlist
# ------------------------------------------------------------------

chains: $(B)/scan_chains.json

$(B)/scan_chains.json: $(B)/final.odb flow/scan_trace.tcl $(SETTINGS)/scan.tcl
	$(call run_stage,9_chains,env CHAIN_DATABASE=$(B)/final.odb CHAIN_PLAN=$(B)/4_stitch_chains.txt CHAIN_FILE=$@ \
	    $(PNR_RUN) flow/scan_trace.tcl)
	@grep '^scan chains' $(LOG_DIR)/9_chains.log

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

PYTHON_EXE     ?= python3
LYT             = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS        = $(foreach vt,$(LAYOUT_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(VT_TAG_$(vt))_220121a.gds)
BLACK_BOXES     = ^fakeram_

gds: $(B)/final.gds

GDS_RUN         = $(PYTHON_EXE) flow/gds.py --top $(TOP) --lyt $(LYT) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
                    --gds $(CELL_GDS) --black-box '$(BLACK_BOXES)'

$(B)/final.gds: $(B)/final.odb flow/gds.py
	$(call run_stage,10_gds,$(GDS_RUN) --def $(B)/final.def --out $@)
	@tail -1 $(LOG_DIR)/10_gds.log
	$(PYTHON_EXE) checks/gds_layers.py $@ --lyt $(LYT) | tee $(REPORT_DIR)/10_gds_layers.rpt

# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------

# The picture tool drew no standard cell at 0.3 um a pixel, so the placed
# view is drawn at 0.25
PICTURE_TOOL    = openroad -exit -no_init -no_splash

pictures: $(B)/placed.png $(B)/routed.png

$(B)/placed.png: $(B)/5_place.odb flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(B)/5_place.def PICTURE_PNG=$@ PICTURE_WIRES=0 \
	    PICTURE_RESOLUTION=0.25 $(PICTURE_TOOL) flow/picture.tcl > $(LOG_DIR)/placed_picture.log 2>&1

ROUTED_PICTURE  = env QT_QPA_PLATFORM=offscreen PICTURE_WIRES=1 PICTURE_RESOLUTION=0.4 $(PICTURE_TOOL) flow/picture.tcl

$(B)/routed.png: $(B)/final.odb flow/picture.tcl
	env PICTURE_DEF=$(B)/final.def PICTURE_PNG=$@ $(ROUTED_PICTURE) > $(LOG_DIR)/routed_picture.log 2>&1

# Congestion of the layout's placed netlist after the clock tree, over all
# layers and on M4, where the macro pins escape into their channels
CONGESTION_MAPS = $(L)/congestion_all.png $(L)/congestion_m4.png

congestion-pictures: $(CONGESTION_MAPS)

$(CONGESTION_MAPS) &: $(L)/7_groute.odb flow/congestion_picture.tcl
	@mkdir -p $(L)/logs
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(L)/7_groute.def PICTURE_RESOLUTION=0.4 \
	    PICTURE_MAPS="{} $(L)/congestion_all.png M4 $(L)/congestion_m4.png" \
	    $(PICTURE_TOOL) flow/congestion_picture.tcl > $(L)/logs/congestion_picture.log 2>&1

# Use per gcell and layer from the guides of the flow's own global route,
# over all layers and on the layer of highest use. The layout is only
# read, so the target has no prerequisite that could rebuild it.
# CONGESTION_MAP_OUT=runs/NAME also copies the pictures to runs/NAME_all.png
# and runs/NAME_LAYER.png.
CONGESTION_MAP      = $(B)/congestion_map
CONGESTION_MAP_RUN  = $(PYTHON_EXE) scripts/congestion_map.py --tightest '$(PNR_TIGHTEST)'
CONGESTION_MAP_GOOD = --grid $(CONGESTION_MAP)/grid.txt --guides $(CONGESTION_MAP)/groute.guide \
                      --usage $(REPORT_DIR)/7_groute_usage.rpt

.PHONY: congestion-map congestion-map-damaged

congestion-map:
	@test -f $(B)/7_groute.odb || { echo "$(B)/7_groute.odb is missing"; exit 1; }
	@rm -rf $(CONGESTION_MAP) && mkdir -p $(CONGESTION_MAP)
	@env CONGESTION_DATABASE=$(B)/7_groute.odb CONGESTION_OUT=$(CONGESTION_MAP) \
	    $(PNR_RUN) flow/congestion_map.tcl > $(CONGESTION_MAP)/export.log 2>&1 || \
	    { tail -20 $(CONGESTION_MAP)/export.log; echo "export of $(B)/7_groute.odb failed"; exit 1; }
	$(CONGESTION_MAP_RUN) $(CONGESTION_MAP_GOOD) --name $(notdir $(B)) --out $(CONGESTION_MAP)
	$(if $(CONGESTION_MAP_OUT),for picture in $(CONGESTION_MAP)/congestion_*.png; do \
	    cp $$picture $(CONGESTION_MAP_OUT)_$${picture##*/congestion_}; done)

# Passes only when the map refuses a guide file cut short, one with an
# unparsable line, a grid without the M6 tracks, a usage table without
# the tightest area line and a missing guide file, and names each
CONGESTION_BAD      = $(B)/congestion_map_damaged

define congestion_damaged
	@if $(CONGESTION_MAP_RUN) $(2) --name damaged --out $(CONGESTION_BAD)/$(1) > $(CONGESTION_BAD)/$(1).log 2>&1; then \
	    cat $(CONGESTION_BAD)/$(1).log; echo "the congestion map passed the damaged input $(1)"; exit 1; fi
	@grep -q '$(3)' $(CONGESTION_BAD)/$(1).log || { cat $(CONGESTION_BAD)/$(1).log; echo "missed: $(3)"; exit 1; }
	@cat $(CONGESTION_BAD)/$(1).log
endef

congestion-map-damaged: congestion-map
	@rm -rf $(CONGESTION_BAD) && mkdir -p $(CONGESTION_BAD)
	sed '2000,$$d' $(CONGESTION_MAP)/groute.guide > $(CONGESTION_BAD)/cut.guide
	sed '0,/^\([0-9]*\) /s//\1x /' $(CONGESTION_MAP)/groute.guide > $(CONGESTION_BAD)/unparsable.guide
	sed '/^tracks *M6 /d' $(CONGESTION_MAP)/grid.txt > $(CONGESTION_BAD)/grid.txt
	sed '/Tightest area/d' $(REPORT_DIR)/7_groute_usage.rpt > $(CONGESTION_BAD)/usage.rpt
	$(call congestion_damaged,cut,$(subst $(CONGESTION_MAP)/groute.guide,$(CONGESTION_BAD)/cut.guide,$(CONGESTION_MAP_GOOD)),cut.guide: .*net)
	$(call congestion_damaged,unparsable,$(subst $(CONGESTION_MAP)/groute.guide,$(CONGESTION_BAD)/unparsable.guide,$(CONGESTION_MAP_GOOD)),unparsable.guide:[0-9]*: not an integer)
	$(call congestion_damaged,tracks,$(subst $(CONGESTION_MAP)/grid.txt,$(CONGESTION_BAD)/grid.txt,$(CONGESTION_MAP_GOOD)),grid.txt: no Y tracks for M6)
	$(call congestion_damaged,tightest,$(subst $(REPORT_DIR)/7_groute_usage.rpt,$(CONGESTION_BAD)/usage.rpt,$(CONGESTION_MAP_GOOD)),usage.rpt: no tightest area line)
	$(call congestion_damaged,missing,$(subst $(CONGESTION_MAP)/groute.guide,$(CONGESTION_BAD)/missing.guide,$(CONGESTION_MAP_GOOD)),missing.guide: missing)
	@echo "the congestion map refused every damaged input, as it must"

# The README's floorplan of the newest grade's layout, without wires.
# Spare cells named in the file given by SPARE_USED_LIST count as used;
# without it, a spare counts as used once its output drives a load.
README_PICTURE  = runs/$(TOP)_floorplan.png
README_LAYOUT   = $(RELEASE_DIR_2.0)

readme-picture: $(README_PICTURE)

$(README_PICTURE): $(README_LAYOUT)/final.odb flow/floorplan_picture.py
	$(PYTHON_EXE) flow/floorplan_picture.py --def $(README_LAYOUT)/final.def \
	    --lef $(call VT_LEFS,LVT SLVT) $(MACRO_LEFS) --out $@

# ------------------------------------------------------------------
# Whole flow
# ------------------------------------------------------------------

# The full flow, which on the frozen files gives release 1.0 (make
# release-1.0); the later releases are ECOs on it (make final)
rebuild: gds chains pictures
	@cat $(LOG_DIR)/times.txt

# ------------------------------------------------------------------
# Placement checks
# ------------------------------------------------------------------

# The timer's own warnings show SDC lines that matched nothing
checks: $(B)/5_checks.rpt

$(B)/5_checks.rpt: $(B)/5_place.odb flow/place_checks.tcl
	$(call run_stage,5_checks,$(PNR_RUN) flow/place_checks.tcl)
	@if grep -E '$(PNR_UNMATCHED)' $(LOG_DIR)/4_global.log $(LOG_DIR)/5_place.log $(LOG_DIR)/5_checks.log; then \
	    echo "constraints name objects that do not exist"; exit 1; fi
	cp $(REPORT_DIR)/5_checks.rpt $@
	@cat $@

# ------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------

equiv: $(B)/equiv/passed

$(B)/equiv/passed: $(B)/5_place.odb $(RTL_FILES) $(EQUIV_RUN)
	@rm -f $@
	@for file in $(RTL_FILES); do cmp -s $$file $(B)/synth_rtl/$$(basename $$file) || \
	    { echo "$$file changed since synthesis: run make again"; exit 1; }; done
	$(call run_stage,equiv,env RTL_FILES="$(addprefix $(B)/synth_rtl/,$(notdir $(RTL_FILES)))" \
	    NETLIST=$(B)/5_place.v STAGES=$(B)/synth_stages \
	    WORK=$(B)/equiv EQUIV_WALL=$(EQUIV_WALL) $(EQUIV_RUN))
	@tail -3 $(LOG_DIR)/equiv.log
	@touch $@

# ------------------------------------------------------------------
# Floorplan and scan check
# ------------------------------------------------------------------

CHECK_LEFS = $(CELL_LEFS) $(MACRO_LEFS)

floorplan-check: $(B)/5_place.odb
	python3 checks/floorplan_check.py --def $(B)/5_place.def --floorplan-def $(B)/1_floorplan.def \
	    --settings $(SETTINGS) --floorplan $(FLOORPLAN_SETTINGS) --lef $(CHECK_LEFS) | tee $(REPORT_DIR)/floorplan_check.rpt

# Passes only when the check fails on a damaged copy and names every fault
# planted in it: a turned macro, a lost keep-out, a fetch pin on the south
# edge, a flop without its scan twin, a scan input cut from its chain and a
# routing layer above M7.
BAD = $(B)/floorplan_bad
floorplan-check-bad: $(B)/5_place.odb
	@rm -rf $(BAD) && mkdir -p $(BAD) && cp -r $(SETTINGS) $(BAD)/settings
	sed -i 's/^set max_routing_layer .*/set max_routing_layer  M8/' $(BAD)/settings/place.tcl
	sed -E -e '0,/ FN \+ HALO/s// E + HALO/' \
	    -e '0,/ N \+ HALO [0-9 ]+;/s// N ;/' \
	    -e '/- fetch_valid \+ NET/,/;/s/FIXED \( ([0-9]+) [0-9]+ \)/FIXED ( \1 42 )/' \
	    -e '0,/ SDFHx1_ASAP7_75t_L /s// DFFHQNx1_ASAP7_75t_L /' \
	    -e '0,/ SI \)/s// SE )/' \
	    $(B)/5_place.def > $(BAD)/bad.def
	@if python3 checks/floorplan_check.py --def $(BAD)/bad.def --floorplan-def $(B)/1_floorplan.def \
	        --settings $(BAD)/settings --lef $(CHECK_LEFS) > $(BAD)/check.log; then \
	    cat $(BAD)/check.log; echo "floorplan check passed a damaged layout"; exit 1; fi
	@for fault in 'stands E' 'has no keep-out' 'fetch_valid is not on the north edge' \
	        'flops have no scan twin' 'breaks after' 'above M7'; do \
	    grep -q "$$fault" $(BAD)/check.log || { cat $(BAD)/check.log; echo "missed: $$fault"; exit 1; }; done
	@grep '^FAIL' $(BAD)/check.log
	@echo "floorplan check failed on the damaged layout, as it must"

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

# The flow through placement with its checks, then the proof of the placed
# netlist against the RTL; the placed DEF is left for the early sign-off.
CI_FLOW_STEPS = checks floorplan-check floorplan-check-bad equiv feed-pattern feed-pattern-damaged pdn-straps-damaged

ci-flow:
	@start=$$(date +%s); passed=0; failed=0; \
	for step in $(CI_FLOW_STEPS); do \
	    if $(MAKE) --no-print-directory THREADS=8 $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci-flow: $$step failed"; fi; \
	done; \
	echo "ci-flow took $$(( $$(date +%s) - start )) s; placed DEF $(B)/5_place.def"; \
	echo "flow: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

early: $(B)/5_place.odb
	signoff run signoff/btb.toml --early $(B)/5_place.def --out build/signoff/early -j $(THREADS)

# ------------------------------------------------------------------
# Own checks and their seen-to-fail cases
# ------------------------------------------------------------------

SIM             = env SIM_RUN="$(SIM_RUN)"
PNR             = env PNR_RUN="$(PNR_RUN)"

stack-test: platform
	python3 scripts/test_derive_stack.py --copy $(PLATFORM_DIR)

model-test:
	python3 -m model.selftest
	python3 -m model.cases --check

checks-test:
	python3 checks/test_checks.py

# make -n of every .PHONY target starts no tool: stubs of the tools on PATH
# record each call (scripts/dry_run_test.sh)
dry-run-test:
	scripts/dry_run_test.sh --work $(B)/dry_run

# Passes only when the test fails on a makefile that adds to the Makefile a
# target whose recipe line names make and calls the sign-off command, and
# one whose prerequisite has no rule, names both, and passes make signoff
# there. The line that writes it splits make's variable, so that make -n
# does not run it.
DRY_RUN_BAD     = $(B)/dry_run_damaged

dry-run-test-damaged:
	@rm -rf $(DRY_RUN_BAD) && mkdir -p $(DRY_RUN_BAD)
	printf '%s\n' 'include Makefile' '.PHONY: dry-run-tool dry-run-rule' \
	    'dry-run-tool:' '	signoff run signoff/btb.toml; $$''(MAKE) --version' \
	    'dry-run-rule: dry-run-no-such-file' > $(DRY_RUN_BAD)/Makefile
	@if scripts/dry_run_test.sh --makefile $(DRY_RUN_BAD)/Makefile --work $(DRY_RUN_BAD)/work \
	        dry-run-tool dry-run-rule signoff > $(DRY_RUN_BAD)/test.log 2>&1; then \
	    cat $(DRY_RUN_BAD)/test.log; echo "the dry-run test passed a damaged Makefile"; exit 1; fi
	@for line in '^FAIL dry-run-tool: .*tool calls, first: signoff run' \
	        "^FAIL dry-run-rule: .*No rule to make target 'dry-run-no-such-file'" '^PASS signoff:' '^1 passed, 2 failed'; do \
	    grep -q "$$line" $(DRY_RUN_BAD)/test.log || { cat $(DRY_RUN_BAD)/test.log; echo "missed: $$line"; exit 1; }; done
	@grep '^FAIL' $(DRY_RUN_BAD)/test.log
	@echo "the dry-run test failed on the damaged Makefile, as it must"

signoff-validate:
	@for config in $(SIGNOFF_CONFIGS); do echo "signoff/$$config.toml"; signoff validate signoff/$$config.toml || exit 1; done

# Bench, coverage and mutants of the frozen RTL and of the newest release's
# patched copy, whose design.json make writes first
NEWEST_CONFIG   = $(CONFIG_$(NEWEST_RELEASE))
FUNCTION_ONLY   = lock,design,bench,coverage,mutants

signoff-function:
	signoff run signoff/btb.toml --only $(FUNCTION_ONLY) --out build/signoff/function -j $(THREADS)

signoff-function-newest: $(DESIGN_$(NEWEST_CONFIG))
	signoff run signoff/$(NEWEST_CONFIG).toml --only $(FUNCTION_ONLY) --out build/signoff/function-$(NEWEST_CONFIG) -j $(THREADS)

# The same for the patched copy of each faster grade, whose bench runs at
# the grade's period
GRADE_CONFIGS   = $(foreach release,$(GRADE_RELEASES),$(CONFIG_$(release)))

signoff-function-grades: $(foreach config,$(GRADE_CONFIGS),$(DESIGN_$(config)))
	@for config in $(GRADE_CONFIGS); do \
	    signoff run signoff/$$config.toml --only $(FUNCTION_ONLY) --out build/signoff/function-$$config -j $(THREADS) || exit 1; \
	done

# The committed feed points must still match the floorplan. A later
# release on the same floorplan is compared apart from the generator's
# line that names the floorplan it read.
POWER_SOURCES  ?= signoff/btb.power.toml

# Grid settings in the order the grid stage reads them: the common ones,
# with the chip's feed pattern, then each grade folder's
PDN_SETTINGS    = $(SETTINGS)/pdn.tcl $(wildcard $(addsuffix /pdn.tcl,$(GRADE_SETTINGS)))

power-sources: $(B)/1_floorplan.odb
	python3 scripts/power_sources.py $(B)/1_floorplan.def --settings $(PDN_SETTINGS) --name $(notdir $(POWER_SOURCES)) \
	    --out $(B)/power_sources.toml
	diff -I '^# Generated by scripts/power_sources.py from ' $(B)/power_sources.toml $(POWER_SOURCES)

# Passes only when the generator refuses a floorplan without rows, whose
# core it cannot know, and grid settings that place VSS points of their own
power-sources-bad: $(B)/1_floorplan.odb
	@mkdir -p $(B)/power_sources_bad
	grep -v '^ROW ' $(B)/1_floorplan.def > $(B)/power_sources_bad/no_rows.def
	@if python3 scripts/power_sources.py $(B)/power_sources_bad/no_rows.def --settings $(PDN_SETTINGS) \
	        --out $(B)/power_sources_bad/out.toml; then \
	    echo "feed-point generator accepted a floorplan without rows"; exit 1; fi
	@{ cat $(PDN_SETTINGS); echo 'set vss_feed 6.0'; } > $(B)/power_sources_bad/own_vss.tcl
	@if python3 scripts/power_sources.py $(B)/1_floorplan.def --settings $(B)/power_sources_bad/own_vss.tcl \
	        --out $(B)/power_sources_bad/own_vss.toml 2> $(B)/power_sources_bad/own_vss.log; then \
	    echo "feed-point generator took settings with VSS points of their own"; exit 1; fi
	@grep 'VSS feed points of their own' $(B)/power_sources_bad/own_vss.log
	@echo "feed-point generator refused the floorplan without rows and the own VSS points, as it must"

# Passes only when the grid stage stops on a floorplan whose settings ask
# for a VDD row strap 19.6 um above each VDD row, where it would overlap the
# VSS strap of the VSS row 0.4 um away, so the grid generator leaves it out,
# and on settings that place VSS feed points of their own
PDN_BAD         = $(B)/pdn_damaged

pdn-straps-damaged: $(B)/1_floorplan.odb
	@rm -rf $(PDN_BAD) && mkdir -p $(PDN_BAD)/settings $(PDN_BAD)/reports $(PDN_BAD)/logs
	cp $(B)/1_floorplan.odb $(PDN_BAD)/1_floorplan.odb
	{ cat $(wildcard $(addsuffix /pdn.tcl,$(GRADE_SETTINGS))) /dev/null; \
	  echo 'set vdd_row_straps {1.2 19.6}'; } > $(PDN_BAD)/settings/pdn.tcl
	@if env BUILD_DIR=$(PDN_BAD) REPORT_DIR=$(PDN_BAD)/reports LOG_DIR=$(PDN_BAD)/logs \
	        GRADE_SETTINGS="$(GRADE_SETTINGS) $(PDN_BAD)/settings" $(PNR_RUN) flow/pdn.tcl > $(PDN_BAD)/pdn.log 2>&1; then \
	    tail -5 $(PDN_BAD)/pdn.log; echo "the grid stage passed a row strap left out"; exit 1; fi
	@grep 'row straps left out by the grid generator: VDD 39.60' $(PDN_BAD)/pdn.log || \
	    { tail -5 $(PDN_BAD)/pdn.log; echo "missed: the VDD strap at 39.6 um"; exit 1; }
	{ cat $(wildcard $(addsuffix /pdn.tcl,$(GRADE_SETTINGS))) /dev/null; \
	  echo 'set vss_feed 6.0'; } > $(PDN_BAD)/settings/pdn.tcl
	@if env BUILD_DIR=$(PDN_BAD) REPORT_DIR=$(PDN_BAD)/reports LOG_DIR=$(PDN_BAD)/logs \
	        GRADE_SETTINGS="$(GRADE_SETTINGS) $(PDN_BAD)/settings" $(PNR_RUN) flow/pdn.tcl > $(PDN_BAD)/own_vss.log 2>&1; then \
	    tail -5 $(PDN_BAD)/own_vss.log; echo "the grid stage took VSS points of the settings' own"; exit 1; fi
	@grep 'the settings place VSS feed points of their own' $(PDN_BAD)/own_vss.log || \
	    { tail -5 $(PDN_BAD)/own_vss.log; echo "missed: the VSS points of the settings' own"; exit 1; }
	@echo "the grid stage stopped on the row strap left out and on the own VSS points, as it must"

# The sign-off feed points lie on the chip's feed pattern, inside the core
# and on an M7 strap of their net in the grid (Integration Notes, section 6)
FEED_PATTERN    = python3 checks/feed_pattern.py --pattern $(SETTINGS)/pdn.tcl --lef $(MACRO_LEFS)

feed-pattern: $(B)/2_pdn.odb
	@mkdir -p $(REPORT_DIR)
	@$(FEED_PATTERN) --sources $(POWER_SOURCES) --def $(B)/2_pdn.def > $(REPORT_DIR)/feed_pattern.rpt; \
	    status=$$?; cat $(REPORT_DIR)/feed_pattern.rpt; exit $$status

# Passes only when the check refuses release 3.0's feed points, whose VSS
# points lie (-4, +4) um from its VDD points, the frozen design's points
# moved 4 um onto the other net's straps, and its points with one missing
FEED_BAD        = $(B)/feed_pattern_damaged

feed-pattern-damaged: $(B)/2_pdn.odb
	@rm -rf $(FEED_BAD) && mkdir -p $(FEED_BAD)
	@if $(FEED_PATTERN) --sources signoff/btbc.power.toml > $(FEED_BAD)/release_3_0.log; then \
	    cat $(FEED_BAD)/release_3_0.log; echo "the feed-pattern check passed release 3.0's points"; exit 1; fi
	@grep -q 'VSS point (6.00, 34.00) lies (36.00, 4.00) um from the VDD lattice' $(FEED_BAD)/release_3_0.log || \
	    { cat $(FEED_BAD)/release_3_0.log; echo "missed: release 3.0's VSS offset"; exit 1; }
	awk -F, 'BEGIN { OFS = "," } /"M7"/ { $$2 = sprintf(" %7.2f", $$2 + 4) } { print }' \
	    $(POWER_SOURCES) > $(FEED_BAD)/moved.toml
	@if $(FEED_PATTERN) --sources $(FEED_BAD)/moved.toml --def $(B)/2_pdn.def > $(FEED_BAD)/moved.log; then \
	    cat $(FEED_BAD)/moved.log; echo "the feed-pattern check passed points off their straps"; exit 1; fi
	@grep -q 'lies on no M7 strap of VDD' $(FEED_BAD)/moved.log || \
	    { cat $(FEED_BAD)/moved.log; echo "missed: a point off its strap"; exit 1; }
	awk '/"M7"/ && !done { done = 1; next } { print }' $(POWER_SOURCES) > $(FEED_BAD)/short.toml
	@if $(FEED_PATTERN) --sources $(FEED_BAD)/short.toml --def $(B)/2_pdn.def > $(FEED_BAD)/short.log; then \
	    cat $(FEED_BAD)/short.log; echo "the feed-pattern check passed a list with a point missing"; exit 1; fi
	@grep -q 'inside the core and is not a source' $(FEED_BAD)/short.log || \
	    { cat $(FEED_BAD)/short.log; echo "missed: a missing point"; exit 1; }
	@grep -h 'FAIL' $(FEED_BAD)/*.log
	@echo "the feed-pattern check refused the three damaged inputs, as it must"

own-checks: $(B)/5_place.odb
	python3 checks/slvt_share.py $(B)/synth.v
	python3 checks/slvt_share.py $(B)/5_place.def
	python3 checks/strap_share.py $(B)/5_place.def

reset-x: $(B)/synth.v
	$(SIM) python3 checks/xprop/reset_x.py --rtl $(RTL_FILES) --ras-depth 24 32 40 --netlist $(B)/synth.v --work $(B)/reset_x

reset-x-damaged:
	$(SIM) python3 checks/xprop/reset_x.py --damaged --rtl $(RTL_FILES) --ras-depth 40 --work $(B)/reset_x_damaged

# Every bench run in the simulator with the bound checks (checkpoints,
# clock gates, one-hot hits), and each check seen to stop a run of damaged RTL
bench-bound-checks:
	BENCH_OUT=$(B)/tb_bound_checks $(SIM) tb/run_bench.sh --simulator

bench-bound-checks-damaged:
	DAMAGED_OUT=$(B)/tb_damaged $(SIM) tb/bound_checks_damaged.sh --simulator

# The same in the newest release's patched copy, which runs from its own root
NEWEST_SOURCE   = $(SOURCE_$(NEWEST_CONFIG))

bench-bound-checks-newest: $(DESIGN_$(NEWEST_CONFIG))
	cd $(NEWEST_SOURCE) && BENCH_OUT=$(abspath $(NEWEST_SOURCE)/../tb_bound_checks) PENDING=$(CURDIR)/signoff/pending \
	    $(SIM) tb/run_bench.sh --simulator

# Macro clock edges by macro and cause on the workload and a random run at
# 1 GHz, with the access count bound in. The derivative's patched copy is
# taken unless RTL_DIR names the rtl folder of another source tree.
ACCESS_RTL      = $(if $(filter file,$(origin RTL_DIR)),build/btbc_1g/src/rtl,$(RTL_DIR))
ACCESS_NAME    ?= $(notdir $(patsubst %/src/rtl,%,$(ACCESS_RTL)))
ACCESS_OUT      = build/access/$(ACCESS_NAME)
ACCESS_WORKLOAD = $(ACCESS_OUT)/logs/test-workload_period_ns-1.000.log
ACCESS_RANDOM   = $(ACCESS_OUT)/logs/test-random_seed-1_period_ns-1.000.log

access-table:
	$(SIM) scripts/access_run.sh $(ACCESS_RTL) $(ACCESS_OUT) '+test=workload +period_ns=1.000' '+test=random +seed=1 +period_ns=1.000'
	python3 scripts/access_table.py --rtl $(ACCESS_RTL) --out $(ACCESS_OUT)/access_table.rst \
	    --run workload=$(ACCESS_WORKLOAD) --run random=$(ACCESS_RANDOM)

# Passes only when the table refuses a workload log cut short in its table,
# one with an unparsable row, a random log that ends in BENCH FAIL and a
# missing log, and names each
ACCESS_BAD      = $(ACCESS_OUT)/damaged

access-table-damaged: access-table
	@rm -rf $(ACCESS_BAD) && mkdir -p $(ACCESS_BAD)
	sed '/^ACCESS macro bank1_slot2 /,$$d' $(ACCESS_WORKLOAD) > $(ACCESS_BAD)/cut.log
	sed 's/^\(ACCESS macro bank0_slot1 [0-9]*\) [0-9.]*/\1 x/' $(ACCESS_WORKLOAD) > $(ACCESS_BAD)/unparsable.log
	sed 's/^BENCH PASS$$/BENCH FAIL/' $(ACCESS_RANDOM) > $(ACCESS_BAD)/failed.log
	@if python3 scripts/access_table.py --out $(ACCESS_BAD)/access_table.rst --run cut=$(ACCESS_BAD)/cut.log \
	        --run unparsable=$(ACCESS_BAD)/unparsable.log --run failed=$(ACCESS_BAD)/failed.log \
	        --run missing=$(ACCESS_BAD)/missing.log > $(ACCESS_BAD)/table.log 2>&1; then \
	    cat $(ACCESS_BAD)/table.log; echo "the access table passed damaged logs"; exit 1; fi
	@for fault in 'cut.log: no ACCESS end line' 'unparsable.log:[0-9]*: unparsed ACCESS line' \
	        'failed.log: BENCH FAIL' 'missing.log: missing'; do \
	    grep -q "$$fault" $(ACCESS_BAD)/table.log || { cat $(ACCESS_BAD)/table.log; echo "missed: $$fault"; exit 1; }; done
	@grep FAIL $(ACCESS_BAD)/table.log
	@echo "the access table refused the damaged logs, as it must"

scan-shift-test:
	$(SIM) python3 checks/scan_shift.py --self-test --work $(B)/scan_shift_test

scan-shift: $(L)/scan_chains.json
	$(SIM) python3 checks/scan_shift.py --netlist $(L)/final.v --chains $(L)/scan_chains.json --work $(L)/scan_shift

scan-shift-damaged: $(L)/scan_chains.json
	$(SIM) python3 checks/scan_shift.py --damaged --netlist $(L)/final.v --chains $(L)/scan_chains.json --work $(L)/scan_shift_damaged

clock-skew: $(L)/final.odb
	$(PNR) python3 checks/clock_skew.py --database $(L)/final.odb --macros $(MACRO_SINKS) \
	    --spef ss=$(L)/final.spef tt=$(L)/final.spef ff=$(L)/final.spef --work $(L)/clock_skew

clock-skew-damaged: $(B)/5_place.odb
	$(PNR) python3 checks/clock_skew.py --damaged --ideal --database $(B)/5_place.def --work $(B)/clock_skew_damaged

gds-layers: $(L)/final.gds
	python3 checks/gds_layers.py $(L)/final.gds

# Passes only when the clock tree stage's report fails a copy of its
# database in which one macro group is clocked eight buffers late
clock-tree-damaged: $(FROZEN)/6_cts.odb flow/clock_tree_damaged.tcl flow/report.tcl
	@mkdir -p $(B)/clock_tree_damaged
	@if env CLOCK_DATABASE=$(FROZEN)/6_cts.odb CLOCK_REPORT=$(B)/clock_tree_damaged/clock_tree.rpt \
	        $(PNR_RUN) flow/clock_tree_damaged.tcl > $(B)/clock_tree_damaged/run.log 2>&1; then \
	    echo "the clock tree report passed a macro group clocked late"; exit 1; fi
	@grep -q '^FAIL .* macro clock .* after the mean register arrival, over the' $(B)/clock_tree_damaged/clock_tree.rpt || \
	    { tail -5 $(B)/clock_tree_damaged/run.log; echo "the clock tree report failed for another reason"; exit 1; }
	@grep -e '^FAIL' -e 'macros against mean' $(B)/clock_tree_damaged/clock_tree.rpt
	@echo "the clock tree report failed on the damaged copy, as it must"

# ------------------------------------------------------------------
# Worst slack by path class
# ------------------------------------------------------------------

timing-classes: $(L)/final.odb flow/timing_classes.tcl
	@mkdir -p $(L)/reports
	$(call run_stage,9_timing_classes,env CLASS_DATABASE=$(L)/final.odb CLASS_SPEF=$(L)/final.spef \
	    CLASS_REPORT=$(L)/reports/final_timing_classes.rpt $(PNR_RUN) flow/timing_classes.tcl)
	@cat $(L)/reports/final_timing_classes.rpt

# ------------------------------------------------------------------
# Leakage by corner
# ------------------------------------------------------------------

# One session a corner, with only that corner's cell libraries read
LEAKAGE_CORNERS = SS TT

leakage: $(foreach corner,$(LEAKAGE_CORNERS),$(L)/reports/leakage_$(corner).rpt)
	@for corner in $(LEAKAGE_CORNERS); do echo "$$corner"; grep -E '^(Sequential|Combinational|Clock|Macro|Total)' \
	    $(L)/reports/leakage_$$corner.rpt; done

$(L)/reports/leakage_%.rpt: $(L)/final.odb flow/leakage.tcl
	@mkdir -p $(@D)
	$(call run_stage,leakage_$*,env CELL_LIBS="$(subst _SS_,_$*_,$(CELL_LIBS))" LEAKAGE_DATABASE=$(L)/final.odb \
	    LEAKAGE_REPORT=$@ $(PNR_RUN) flow/leakage.tcl)

# ------------------------------------------------------------------
# Hold buffers by path class
# ------------------------------------------------------------------

HOLD_RUN        = $(PNR_RUN) flow/hold_classes.tcl

# Every layout holds the stages of the full flow it comes from (the frozen
# design's, or a grade's own), and an ECO's the DEF of each ECO it stands on
HOLD_BASE       = $(or $(HOLD_BASE_$(L)),$(FROZEN))
HOLD_STAGES     = cts $(HOLD_BASE)/6_cts.def groute $(HOLD_BASE)/7_groute.def eco $(HOLD_BASE)/final.def \
                  $(HOLD_ECO_STAGES_$(L))

hold-classes: $(L)/final.odb flow/hold_classes.tcl
	@mkdir -p $(L)/reports
	$(call run_stage,6_hold_classes,env HOLD_DATABASE=$(HOLD_BASE)/6_cts.odb HOLD_SPEF= \
	    HOLD_STAGES="cts $(HOLD_BASE)/6_cts.def" HOLD_REPORT=$(L)/reports/6_cts_hold_classes.rpt $(HOLD_RUN))
	$(call run_stage,9_hold_classes,env HOLD_DATABASE=$(L)/final.odb HOLD_SPEF=$(L)/final.spef \
	    HOLD_STAGES="$(HOLD_STAGES)" HOLD_REPORT=$(L)/reports/final_hold_classes.rpt $(HOLD_RUN))
	@sed -n '3,/^hold buffers/p' $(L)/reports/6_cts_hold_classes.rpt
	@sed -n '3,/^hold buffers/p' $(L)/reports/final_hold_classes.rpt

# Passes only when the classes fail on a copy in which a clock tree buffer
# bears a hold buffer's name, since it serves no hold path
hold-classes-damaged: $(L)/final.odb flow/hold_classes.tcl
	@mkdir -p $(L)/hold_classes_damaged
	sed -E 's/\<clkbuf_leaf_0_clk\>/hold_damaged/g' $(L)/final.def > $(L)/hold_classes_damaged/final.def
	@if env HOLD_DATABASE=$(L)/hold_classes_damaged/final.def HOLD_SPEF= \
	        HOLD_STAGES="cts $(HOLD_BASE)/6_cts.def eco $(L)/hold_classes_damaged/final.def" \
	        HOLD_REPORT=$(L)/hold_classes_damaged/classes.rpt $(HOLD_RUN) > $(L)/hold_classes_damaged/run.log 2>&1; then \
	    echo "hold classes accepted a clock buffer as a hold buffer"; exit 1; fi
	@grep -q '^FAIL hold_damaged: no hold path into' $(L)/hold_classes_damaged/classes.rpt || \
	    { tail -5 $(L)/hold_classes_damaged/run.log; echo "hold classes failed for another reason"; exit 1; }
	@grep '^FAIL' $(L)/hold_classes_damaged/classes.rpt | head -3
	@echo "hold classes failed on the damaged copy, as they must"

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

# Each step runs even when an earlier one failed, so one log shows all
CI_STEPS = stack-test dry-run-test dry-run-test-damaged model-test checks-test signoff-validate signoff-function signoff-function-newest signoff-function-grades \
           bench-bound-checks \
           bench-bound-checks-newest bench-bound-checks-3.0 bench-bound-checks-3.0-damaged \
           bench-bound-checks-damaged mutant-proofs split-proofs release-3.1-proofs access-table-3.1 feed-pattern-3.1 ci-flow early power-sources \
           power-sources-bad own-checks reset-x \
           reset-x-damaged scan-shift-test clock-skew-damaged

ci:
	@start=$$(date +%s); passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== ci: $$step"; \
	    if $(MAKE) --no-print-directory THREADS=8 $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci took $$(( $$(date +%s) - start )) s"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ------------------------------------------------------------------
# Sign-off of the routed layouts
# ------------------------------------------------------------------

# Each release's layout gets the whole sign-off run with its own
# configuration, then the checks it leaves to the project on that layout,
# one run at a time. Outside CI: about half an hour and much memory each.
LAYOUT_CHECKS   = gds-layers scan-shift scan-shift-damaged clock-skew hold-classes hold-classes-damaged
RELEASE_CHECKS_btb = release-1.0-damaged

# Checks of the design, the flow and the newest release's hand-off, once
SIGNOFF_CHECKS  = handoff handoff-check-damaged handoff-sdc-damaged handoff-guard-damaged reset-x own-checks floorplan-check clock-tree-damaged \
                  eco-patch-apply-damaged mutant-proofs split-proofs

# make runs a recipe line that names $(MAKE) even under -n, so that a dry
# run goes down into the sub-makes. Such a line here calls sub-makes and
# nothing else, and each tool runs on a line of its own target, which a
# dry run only prints (tests/dry_run.sh).
signoff: $(addprefix release-,$(RELEASES))
	@status=0; \
	$(foreach config,$(SIGNOFF_CONFIGS), \
	    $(MAKE) --no-print-directory signoff-run SIGNOFF_CONFIG=$(config) || status=1; \
	    for step in $(LAYOUT_CHECKS) $(RELEASE_CHECKS_$(config)); do \
	        $(MAKE) --no-print-directory LAYOUT_DIR=$(LAYOUT_$(config)) GRADE=$(GRADE_$(config)) $$step || status=1; \
	    done;) \
	for step in $(SIGNOFF_CHECKS); do $(MAKE) --no-print-directory $$step || status=1; done; \
	exit $$status

# The whole sign-off run of one configuration and the share checks on its
# layout, each run even when an earlier one failed
SIGNOFF_CONFIG  =
SIGNOFF_LAYOUT  = $(LAYOUT_$(SIGNOFF_CONFIG))

signoff-run:
	@test -n "$(SIGNOFF_LAYOUT)" || { echo "SIGNOFF_CONFIG='$(SIGNOFF_CONFIG)' is none of: $(SIGNOFF_CONFIGS)"; exit 1; }
	@echo "== sign-off of $(SIGNOFF_LAYOUT) with signoff/$(SIGNOFF_CONFIG).toml"
	@status=0; \
	signoff run signoff/$(SIGNOFF_CONFIG).toml --out build/signoff/$(SIGNOFF_CONFIG) -j $(THREADS) || status=1; \
	python3 checks/strap_share.py $(SIGNOFF_LAYOUT)/final.def || status=1; \
	python3 checks/slvt_share.py $(SIGNOFF_LAYOUT)/final.def || status=1; \
	exit $$status

# ------------------------------------------------------------------
# Cell counts over the return stack depth
# ------------------------------------------------------------------

RAS_DEPTHS = 24 32 40

synth-counts:
	@for depth in $(RAS_DEPTHS); do \
	    $(MAKE) --no-print-directory synth RAS_DEPTH=$$depth BUILD_DIR=$(B)/ras$$depth || exit 1; \
	done
	@{ printf '%-10s %8s %10s %10s\n' RAS_DEPTH cells registers area_um2; \
	  for depth in $(RAS_DEPTHS); do \
	    awk -v depth=$$depth '/^cells/ {c=$$2} /^registers/ {r=$$2} /^area/ {a=$$2} \
	        END {printf "%-10s %8s %10s %10s\n", depth, c, r, a}' $(B)/ras$$depth/reports/synth.rpt; \
	  done; } | tee $(REPORT_DIR)/synth_counts.rpt

# ------------------------------------------------------------------
# Release 1.0
# ------------------------------------------------------------------

# The full flow on the frozen files must give the released DEF byte for
# byte. Both releases were laid out with 8 threads, and the router's result
# depends on the count.
RELEASE_1_0_SHA256 = 4786e59bb7637d3c4d87005b80b5193f10ed84535a9f0f91528dc728bb63dcee

# Each release's layout runs in a sub-make of its own, so the platform is
# derived here first and never by two sub-makes of a parallel make at once
release-1.0: $(TECH_LEF)
	$(MAKE) --no-print-directory rebuild BUILD_DIR=$(FROZEN) THREADS=8
	echo "$(RELEASE_1_0_SHA256)  $(FROZEN)/final.def" | sha256sum --check

# Passes only when the released-DEF comparison of release % refuses a copy
# of its rebuilt DEF with one coordinate changed
release-%-damaged:
	@test -f $(RELEASE_DIR_$*)/final.def || { echo "no layout of release $* in $(RELEASE_DIR_$*)"; exit 1; }
	@mkdir -p $(RELEASE_DIR_$*)/release_damaged
	sed '0,/ PLACED ( \([0-9]*\) /s// PLACED ( 1\1 /' $(RELEASE_DIR_$*)/final.def > $(RELEASE_DIR_$*)/release_damaged/final.def
	@test -n "$(RELEASE_$(subst .,_,$*)_SHA256)" || { echo "release $* has no released sha256"; exit 1; }
	@if echo "$(RELEASE_$(subst .,_,$*)_SHA256)  $(RELEASE_DIR_$*)/release_damaged/final.def" | sha256sum --check; then \
	    echo "the released-DEF comparison passed a changed DEF"; exit 1; fi
	@echo "the released-DEF comparison of release $* refused the changed DEF, as it must"

# Passes only when the GDS comparison of release % refuses a copy of its
# GDS with one shape point moved by a database unit
release-%-gds-damaged:
	@test -f $(RELEASE_DIR_$*)/final.gds || { echo "no GDS of release $* in $(RELEASE_DIR_$*)"; exit 1; }
	@test -n "$(RELEASE_$(subst .,_,$*)_GDS_DIGEST)" || { echo "release $* has no released GDS digest"; exit 1; }
	@mkdir -p $(RELEASE_DIR_$*)/release_damaged
	python3 checks/gds_digest.py $(RELEASE_DIR_$*)/final.gds --damage $(RELEASE_DIR_$*)/release_damaged/final.gds
	@if python3 checks/gds_digest.py $(RELEASE_DIR_$*)/release_damaged/final.gds \
	        --expect $(RELEASE_$(subst .,_,$*)_GDS_DIGEST) > $(RELEASE_DIR_$*)/release_damaged/gds.log; then \
	    cat $(RELEASE_DIR_$*)/release_damaged/gds.log; echo "the GDS comparison passed a changed GDS"; exit 1; fi
	@grep '^gds_digest: FAIL .* is not the released stream' $(RELEASE_DIR_$*)/release_damaged/gds.log || \
	    { cat $(RELEASE_DIR_$*)/release_damaged/gds.log; echo "the GDS comparison failed for another reason"; exit 1; }
	@echo "the GDS comparison of release $* refused the changed GDS, as it must"

final: release-$(NEWEST_RELEASE) $(foreach release,$(GRADE_RELEASES) $(MASK_RELEASES) $(BENCH_RELEASES),release-$(release))

.PHONY: release-1.0

clean:
	rm -rf $(B) $(foreach release,$(ECO_RELEASES) $(GRADE_RELEASES),$(RELEASE_DIR_$(release)))

include flow/handoff.mk

# Hand-off views of the newest release of each grade, each built with its
# grade's settings: release 1.4 for 850 MHz and 2.1 for 1 GHz. make
# handoff-RELEASE builds those of one release from 1.3 on, or of release 1.2.
HANDOFF_RELEASES = $(MASK_RELEASES) $(filter-out 3.0 3.1,$(GRADE_RELEASES)) $(BENCH_RELEASES)

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_RELEASES) $(NEWEST_RELEASE))

# Releases 1.4 and 2.1 hand over the views of releases 1.3 and 2.0, built
# in the same folders
handoff: $(addprefix handoff-,$(BENCH_RELEASES))

$(addprefix handoff-,$(HANDOFF_RELEASES) $(NEWEST_RELEASE)): handoff-%:
	$(MAKE) --no-print-directory handoff-views LAYOUT_DIR=$(RELEASE_DIR_$*) GRADE=$(GRADE_$*)

# Release 1.2: metal-only fix on the spare cells of release 1.1
