# ------------------------------------------------------------------
# eco.mk  release 1.2, metal-only fix on the spare cells of release 1.1
# ------------------------------------------------------------------

E12                = build/eco_1_2
RELEASE_1_2_SHA256 = 0c46dd4796574e079dea4203e8ba9dbc7bb86f68feac0933b031c7ed85a68a0b

$(eval $(call release_config,1.2,btb_1_2,$(E12)))
RELEASE_CHECKS_btb_1_2 = eco-1.2-equiv eco-1.2-masks eco-1.2-masks-damaged eco-1.2-spares-damaged eco-1.2-map-damaged release-1.2-damaged

# Stage DEFs behind the layout, for the hold classes
HOLD_ECO_STAGES_$(E12) = eco_1_1 $(E11)/final.def eco_1_2 $(E12)/final.def

$(eval $(call eco_source,$(E12),eco/1.1 eco/1.2))

# Start layout (release 1.1) and the netlist of the patched 1.2 RTL
ECO_1_2_START   = $(E11)
ECO_1_2_NETLIST = $(E12)/synth/synth.v
ECO_1_2_DIR     = $(E12)
ECO_1_2_TOP     = M4

release-1.2: release-1.1 $(E12)/design.json $(E12)/reports/15_derive.rpt eco-1.2
	echo "$(RELEASE_1_2_SHA256)  $(E12)/final.def" | sha256sum --check

M12             = $(ECO_1_2_DIR)
M12_SCRIPTS     = eco/1.2
M12_ENV         = env ECO_METAL_DIR=$(M12) REPORT_DIR=$(M12)/reports LOG_DIR=$(M12)/logs

define metal_stage
	@mkdir -p $(M12)/reports $(M12)/logs
	@echo "== $(1)"
	@start=$$(date +%s); \
	if $(2) > $(M12)/logs/$(1).log 2>&1; then \
	    echo "$(1) $$(( $$(date +%s) - start )) s" >> $(M12)/logs/times.txt; \
	else \
	    tail -40 $(M12)/logs/$(1).log; echo "$(1) failed, see $(M12)/logs/$(1).log"; exit 1; \
	fi
endef

.PHONY: release-1.2 eco-1.2 eco-1.2-derive eco-1.2-map eco-1.2-route eco-1.2-masks eco-1.2-masks-damaged eco-1.2-equiv \
        eco-1.2-spares-damaged eco-1.2-map-damaged

eco-1.2-derive: $(M12)/reports/15_derive.rpt
eco-1.2-map: $(M12)/16_map.odb
eco-1.2-route: $(M12)/final.odb

# ------------------------------------------------------------------
# Changed registers
# ------------------------------------------------------------------

# The derivation lists the endpoints whose next state differs between the
# start netlist and the new one; its gate patch is not used, since only
# spare cells may serve
$(M12)/derive.inputs: $(ECO_1_2_START)/final.v $(ECO_1_2_NETLIST) flow/eco_patch.py FORCE
	$(call stamp,$(CELL_LIBS) $(MACRO_LIBS))

$(M12)/reports/15_derive.rpt: $(M12)/derive.inputs
	$(call metal_stage,15_derive,python3 flow/eco_patch.py --old $(ECO_1_2_START)/final.v --new $(ECO_1_2_NETLIST) \
	    --def $(ECO_1_2_START)/final.def --lib $(CELL_LIBS) $(MACRO_LIBS) --out $(M12)/15_derive_cells.tcl --report $@)
	@sed -n '/^changed endpoints/,/^cells added/p' $@ | sed '$$d'

# ------------------------------------------------------------------
# Spare cells rewired
# ------------------------------------------------------------------

$(M12)/map.inputs: $(ECO_1_2_START)/final.odb $(ECO_1_2_START)/11_patch_chains.txt $(M12_SCRIPTS)/map.tcl \
                   $(M12_SCRIPTS)/settings.tcl flow/eco_metal_map.tcl flow/load.tcl $(SETTINGS)/place.tcl \
                   $(SETTINGS)/scan.tcl FORCE
	$(call stamp)

$(M12)/16_map.odb: $(M12)/map.inputs
	$(call metal_stage,16_map,$(M12_ENV) ECO_METAL_START=$(ECO_1_2_START)/final.odb ECO_METAL_MAP=$(M12_SCRIPTS)/map.tcl \
	    ECO_METAL_CHAINS_IN=$(ECO_1_2_START)/11_patch_chains.txt $(PNR_RUN) flow/eco_metal_map.tcl)
	@head -3 $(M12)/reports/16_map.rpt

# ------------------------------------------------------------------
# Changed nets routed below the held masks, then spliced
# ------------------------------------------------------------------

$(M12)/route.inputs: $(M12)/16_map.odb flow/eco_metal_route.tcl flow/def_splice.py flow/load.tcl \
                     $(SETTINGS)/place.tcl $(SETTINGS)/route.tcl FORCE
	$(call stamp,$(ECO_1_2_TOP))

$(M12)/17_route.def: $(M12)/route.inputs
	$(call metal_stage,17_route,$(M12_ENV) ECO_METAL_DEF=$(M12)/16_map.def ECO_METAL_NETS=$(M12)/16_map_nets.txt \
	    ECO_METAL_TOP_LAYER=$(ECO_1_2_TOP) $(PNR_RUN) flow/eco_metal_route.tcl)
	$(call metal_stage,17_splice,python3 flow/def_splice.py --def $(M12)/16_map.def --scratch $(M12)/17_scratch.def \
	    --nets $(M12)/16_map_nets.txt --lef $(TECH_LEF) --top-layer $(ECO_1_2_TOP) --out $@ \
	    --report $(M12)/reports/17_splice.rpt)
	@head -3 $(M12)/reports/17_splice.rpt

# ------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------

$(M12)/final.inputs: $(M12)/17_route.def flow/eco_metal_final.tcl flow/report.tcl flow/load.tcl \
                     $(SETTINGS)/cts.tcl $(SETTINGS)/place.tcl FORCE
	$(call stamp,$(RCX_RULES))

$(M12)/final.odb: $(M12)/final.inputs
	$(call metal_stage,18_final,$(M12_ENV) ECO_METAL_DEF=$(M12)/17_route.def $(PNR_RUN) flow/eco_metal_final.tcl)
	@head -4 $(M12)/reports/18_final_timing.rpt

$(M12)/scan_chains.json: $(M12)/final.odb flow/scan_trace.tcl $(SETTINGS)/scan.tcl
	$(call metal_stage,19_chains,env CHAIN_DATABASE=$(M12)/final.odb CHAIN_PLAN=$(M12)/16_map_chains.txt \
	    CHAIN_FILE=$@ $(PNR_RUN) flow/scan_trace.tcl)
	@grep '^scan chains' $(M12)/logs/19_chains.log

$(M12)/final.gds: $(M12)/final.odb flow/gds.py
	$(call metal_stage,19_gds,$(GDS_RUN) --def $(M12)/final.def --out $@)
	$(PYTHON_EXE) checks/gds_layers.py $@ --lyt $(LYT) | tee $(M12)/reports/19_gds_layers.rpt

$(M12)/routed.png: $(M12)/final.odb flow/picture.tcl
	env PICTURE_DEF=$(M12)/final.def PICTURE_PNG=$@ PICTURE_HIGHLIGHT='$(ECO_1_2_HIGHLIGHT)' $(ROUTED_PICTURE) \
	    > $(M12)/logs/routed_picture.log 2>&1

ECO_1_2_HIGHLIGHT = $(shell test -f $(M12)/reports/16_map.rpt && sed -n '/^spare cells$$/,/^$$/p' $(M12)/reports/16_map.rpt | awk 'NF == 4 {print $$1}')

# ------------------------------------------------------------------
# Rewired netlist against the changed RTL
# ------------------------------------------------------------------

ECO_1_2_SYNTH   = $(patsubst %/,%,$(dir $(ECO_1_2_NETLIST)))

eco-1.2-equiv: $(M12)/final.odb $(ECO_1_2_NETLIST)
	$(call metal_stage,19_equiv,env RTL_FILES="$(addprefix $(ECO_1_2_SYNTH)/synth_rtl/,$(notdir $(RTL_FILES)))" \
	    NETLIST=$(M12)/final.v STAGES=$(ECO_1_2_SYNTH)/synth_stages WORK=$(M12)/equiv EQUIV_WALL=$(EQUIV_WALL) $(EQUIV_RUN))
	@tail -1 $(M12)/logs/19_equiv.log

# ------------------------------------------------------------------
# Masks against the start layout
# ------------------------------------------------------------------

# The routed shapes of the DEFs and the merged shapes of the GDS files are
# compared; M5 to M7 and V4 to V6 are held
MASK_COMPARE    = $(PYTHON_EXE) checks/mask_compare.py --lef $(TECH_LEF) --held M5 M6 M7 V4 V5 V6

eco-1.2-masks: $(M12)/final.gds
	$(MASK_COMPARE) --before $(ECO_1_2_START)/final.def --after $(M12)/final.def \
	    --gds $(ECO_1_2_START)/final.gds $(M12)/final.gds --lyt $(LYT) > $(M12)/reports/19_masks.rpt; \
	    status=$$?; grep -v '^FIGURE' $(M12)/reports/19_masks.rpt; exit $$status

# Passes only when the comparison fails on a copy of the final DEF with
# one held M5 wire moved
eco-1.2-masks-damaged: $(M12)/final.odb
	@mkdir -p $(M12)/masks_damaged
	python3 checks/mask_compare.py --damage M5 --before $(M12)/final.def --out $(M12)/masks_damaged/final.def
	@if $(MASK_COMPARE) --before $(ECO_1_2_START)/final.def --after $(M12)/masks_damaged/final.def \
	        > $(M12)/masks_damaged/compare.log; then \
	    cat $(M12)/masks_damaged/compare.log; echo "the mask comparison passed a moved M5 wire"; exit 1; fi
	@grep -q '^FAIL M5' $(M12)/masks_damaged/compare.log || \
	    { cat $(M12)/masks_damaged/compare.log; echo "the mask comparison failed for another reason"; exit 1; }
	@grep '^FAIL' $(M12)/masks_damaged/compare.log
	@echo "the mask comparison failed on the damaged copy, as it must"

eco-1.2: $(M12)/final.gds $(M12)/scan_chains.json $(M12)/routed.png eco-1.2-masks
	@cat $(M12)/logs/times.txt

# ------------------------------------------------------------------
# Own checks with a joined spare flop
# ------------------------------------------------------------------

# Passes only when the chain trace, the scan shift check and the clock skew
# check each fail on a copy of the start layout in which spare_g00_flop_0
# has its clock moved off its tie: onto the clock tree, where it must be on
# a chain, or onto no net, where it has no clock arrival
SPARE_BAD       = $(M12)/spares_damaged

eco-1.2-spares-damaged: $(ECO_1_2_START)/final.def $(ECO_1_2_START)/final.v $(ECO_1_2_START)/scan_chains.json
	@rm -rf $(SPARE_BAD) && mkdir -p $(SPARE_BAD)
	python3 checks/spare_clock_damage.py $(ECO_1_2_START)/final.def --net clknet_leaf_0_clk --out $(SPARE_BAD)/clocked.def
	python3 checks/spare_clock_damage.py $(ECO_1_2_START)/final.v --net clknet_leaf_0_clk --out $(SPARE_BAD)/clocked.v
	python3 checks/spare_clock_damage.py $(ECO_1_2_START)/final.def --out $(SPARE_BAD)/unclocked.def
	@if env CHAIN_DATABASE=$(SPARE_BAD)/clocked.def CHAIN_PLAN=$(ECO_1_2_START)/11_patch_chains.txt \
	        CHAIN_FILE=$(SPARE_BAD)/chains.json $(PNR_RUN) flow/scan_trace.tcl > $(SPARE_BAD)/trace.log 2>&1; then \
	    echo "the chain trace passed a clocked spare flop off the chains"; exit 1; fi
	@grep '^FAIL 6188 of 6189 scan flops are on a chain' $(SPARE_BAD)/trace.log || \
	    { tail -5 $(SPARE_BAD)/trace.log; echo "the chain trace failed for another reason"; exit 1; }
	@if $(SIM) python3 checks/scan_shift.py --netlist $(SPARE_BAD)/clocked.v --chains $(ECO_1_2_START)/scan_chains.json \
	        --work $(SPARE_BAD)/scan_shift > $(SPARE_BAD)/scan_shift.log 2>&1; then \
	    echo "the scan shift check passed a clocked spare flop off the chains"; exit 1; fi
	@grep 'the chain file holds 6188 flops, the netlist 6189 scan flops' $(SPARE_BAD)/scan_shift.log || \
	    { tail -5 $(SPARE_BAD)/scan_shift.log; echo "the scan shift check failed for another reason"; exit 1; }
	@if $(PNR) python3 checks/clock_skew.py --ideal --database $(SPARE_BAD)/unclocked.def \
	        --work $(SPARE_BAD)/clock_skew > $(SPARE_BAD)/clock_skew.log 2>&1; then \
	    echo "the clock skew check passed a spare flop with an open clock"; exit 1; fi
	@grep -m1 'sinks without a clock arrival, first register spare_g00_flop_0/CLK' $(SPARE_BAD)/clock_skew.log || \
	    { tail -5 $(SPARE_BAD)/clock_skew.log; echo "the clock skew check failed for another reason"; exit 1; }
	@echo "the three checks failed on the damaged copies, as they must"

# Passes only when the mapping stops on a copy of the start database in
# which the gate at the D of the conditional enable, the model of the new
# register, is an OA221 instead of the AO221 that the mapping expects
MAP_BAD         = $(M12)/map_damaged

eco-1.2-map-damaged: $(ECO_1_2_START)/final.odb
	@rm -rf $(MAP_BAD) && mkdir -p $(MAP_BAD)/reports $(MAP_BAD)/logs
	env MAP_DAMAGE_IN=$(ECO_1_2_START)/final.odb MAP_DAMAGE_OUT=$(MAP_BAD)/start.odb \
	    $(PNR_RUN) $(M12_SCRIPTS)/map_damage.tcl > $(MAP_BAD)/damage.log 2>&1 || { tail -5 $(MAP_BAD)/damage.log; exit 1; }
	@grep '^swapped' $(MAP_BAD)/damage.log
	@if env ECO_METAL_DIR=$(MAP_BAD) REPORT_DIR=$(MAP_BAD)/reports LOG_DIR=$(MAP_BAD)/logs \
	        ECO_METAL_START=$(MAP_BAD)/start.odb ECO_METAL_MAP=$(M12_SCRIPTS)/map.tcl \
	        ECO_METAL_CHAINS_IN=$(ECO_1_2_START)/11_patch_chains.txt $(PNR_RUN) flow/eco_metal_map.tcl \
	        > $(MAP_BAD)/run.log 2>&1; then \
	    echo "the mapping passed a start whose model gate is not an AO221"; exit 1; fi
	@grep -m1 'not AO221' $(MAP_BAD)/run.log || \
	    { tail -5 $(MAP_BAD)/run.log; echo "the mapping failed for another reason"; exit 1; }
	@echo "the mapping stopped on the unexpected structure, as it must"
