# ------------------------------------------------------------------
# Makefile  btb flow from RTL to placed layout
# ------------------------------------------------------------------

TOP            ?= btb
THREADS        ?= 4
BUILD_DIR      ?= build/btb
PLATFORM_DIR   ?= build/platform/asap7_m7
RTL_FILES      ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC       ?= constraints/func.sdc

include tools/tools.mk
include flow/settings/synth.mk

B               = $(BUILD_DIR)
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
MACROS          = fakeram_256x64 fakeram_256x128
MACRO_LEFS      = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS      = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
CELL_LEFS       = $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(VT_TAG_$(vt))_1x_220121a.lef)
CELL_LIBS       = $(foreach vt,$(SYNTH_VT), \
                    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

export TOP THREADS RAS_DEPTH TECH_LEF TRACKS_TCL SET_RC_TCL CELL_LEFS CELL_LIBS MACRO_LEFS MACRO_LIBS
export DONT_USE FUNC_SDC
export BUILD_DIR := $(B)
export REPORT_DIR LOG_DIR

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

.PHONY: all synth floorplan pdn scan global place ci-flow equiv early synth-counts \
        floorplan-check floorplan-check-bad platform clean FORCE

all: place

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

$(B)/synth.inputs: $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) $(SETTINGS)/synth.mk $(TECH_LEF) FORCE
	$(call stamp,$(TOP) $(RAS_DEPTH) $(SYNTH_VT) $(DONT_USE) $(CELL_LIBS))

$(B)/synth.v: $(B)/synth.inputs
	$(call run_stage,synth,env RTL_FILES="$(abspath $(RTL_FILES))" SYNTH_SDC=$(FUNC_SDC) \
	    SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(CELL_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
	    SYNTH_STAGES=$(B)/synth_stages SYNTH_REPORT=$(REPORT_DIR)/synth.rpt \
	    SYNTH_STAT=$(REPORT_DIR)/synth_stat.rpt SYNTH_NETLIST=$@ $(SYNTH_RUN))
	@head -5 $(REPORT_DIR)/synth.rpt

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

floorplan: $(B)/1_floorplan.odb

$(B)/floorplan.inputs: $(B)/synth.v $(SETTINGS)/floorplan.tcl flow/floorplan.py flow/read_settings.py \
                       flow/floorplan.tcl flow/load.tcl FORCE
	$(call stamp,$(MACRO_LEFS))

$(B)/1_floorplan.odb: $(B)/floorplan.inputs
	python3 flow/floorplan.py --netlist $(B)/synth.v --top $(TOP) --stat $(REPORT_DIR)/synth_stat.rpt \
	    --settings $(SETTINGS)/floorplan.tcl --lef $(MACRO_LEFS) --out $(B)/floorplan_plan.tcl \
	    | tee $(REPORT_DIR)/floorplan_plan.rpt
	$(call run_stage,1_floorplan,env NETLIST=$(B)/synth.v FLOORPLAN_PLAN=$(B)/floorplan_plan.tcl \
	    $(PNR_RUN) flow/floorplan.tcl)

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

pdn: $(B)/2_pdn.odb

$(B)/pdn.inputs: $(B)/1_floorplan.odb flow/pdn.tcl $(SETTINGS)/pdn.tcl flow/load.tcl FORCE
	$(call stamp)

$(B)/2_pdn.odb: $(B)/pdn.inputs
	$(call run_stage,2_pdn,$(PNR_RUN) flow/pdn.tcl)

# ------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------

scan: $(B)/3_scan.odb

$(B)/scan.inputs: $(B)/2_pdn.odb flow/scan_swap.tcl $(SETTINGS)/scan.tcl flow/load.tcl FORCE
	$(call stamp)

$(B)/3_scan.odb: $(B)/scan.inputs
	$(call run_stage,3_scan,$(PNR_RUN) flow/scan_swap.tcl)

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

global: $(B)/4_global.odb

$(B)/global.inputs: $(B)/3_scan.odb $(FUNC_SDC) flow/global_place.tcl $(SETTINGS)/place.tcl flow/load.tcl FORCE
	$(call stamp,$(DONT_USE))

$(B)/4_global.odb: $(B)/global.inputs
	$(call run_stage,4_global,$(PNR_RUN) flow/global_place.tcl)

place: $(B)/5_place.odb

$(B)/place.inputs: $(B)/4_global.odb $(FUNC_SDC) flow/place.tcl $(SETTINGS)/place.tcl flow/load.tcl FORCE
	$(call stamp,$(DONT_USE))

$(B)/5_place.odb: $(B)/place.inputs
	$(call run_stage,5_place,$(PNR_RUN) flow/place.tcl)
	@cat $(REPORT_DIR)/5_place_area.rpt; head -4 $(REPORT_DIR)/5_place_timing.rpt

clean:
	rm -rf $(B)
