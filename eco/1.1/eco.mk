# ------------------------------------------------------------------
# eco.mk  release 1.1, functional ECO on release 1.0
# ------------------------------------------------------------------

E11                = build/eco_1_1
RELEASE_1_1_SHA256 = 3931acbb1f95397cfc3cbbd3fafc81afa986960a6ff9a979c9b1b1e2c34103b4

$(eval $(call release_config,1.1,btb_1_1,$(E11)))
RELEASE_CHECKS_btb_1_1 = eco-equiv eco-except eco-except-damaged eco-patch-damaged eco-route-margin-damaged release-1.1-damaged

# Stage DEFs behind the layout, for the hold classes
HOLD_ECO_STAGES_$(E11) = eco_1_1 $(E11)/final.def

$(eval $(call eco_source,$(E11),eco/1.1))

.PHONY: release-1.1 eco-patch eco-spares eco-route eco-equiv eco-except eco-except-damaged \
        eco-route-margin-damaged eco-patch-damaged

release-1.1: release-1.0 $(E11)/design.json $(E11)/final.gds $(E11)/scan_chains.json $(E11)/routed.png
	@cat $(E11)/logs/times.txt
	echo "$(RELEASE_1_1_SHA256)  $(E11)/final.def" | sha256sum --check

eco-patch: $(E11)/11_patch.odb
eco-spares: $(E11)/12_spares.odb
eco-route: $(E11)/final.odb

ECO_1_1_ENV        = env ECO_DIR=$(E11) REPORT_DIR=$(E11)/reports LOG_DIR=$(E11)/logs

# ------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------

# Patch from the released and the resynthesised netlist
$(E11)/derive.inputs: $(FROZEN)/final.def $(E11)/synth/synth.v flow/eco_patch.py FORCE
	$(call stamp,$(CELL_LIBS) $(MACRO_LIBS))

$(E11)/11_patch.tcl: $(E11)/derive.inputs
	$(call eco_stage,$(E11),11_derive,python3 flow/eco_patch.py --old $(FROZEN)/final.v --new $(E11)/synth/synth.v \
	    --def $(FROZEN)/final.def --lib $(CELL_LIBS) $(MACRO_LIBS) --out $@ --report $(E11)/reports/11_derive.rpt)
	@sed -n '1,/^cells added/p' $(E11)/reports/11_derive.rpt; grep '^cells swept' $(E11)/reports/11_derive.rpt

$(E11)/patch.inputs: $(E11)/11_patch.tcl flow/eco_patch.tcl flow/load.tcl $(SETTINGS)/place.tcl $(SETTINGS)/cts.tcl \
                     $(SETTINGS)/route.tcl $(SETTINGS)/scan.tcl FORCE
	$(call stamp,$(DONT_USE))

$(E11)/11_patch.odb: $(E11)/patch.inputs
	$(call eco_stage,$(E11),11_patch,$(ECO_1_1_ENV) ECO_START=$(FROZEN)/final.odb ECO_PATCH=$(E11)/11_patch.tcl \
	    ECO_CHAINS_IN=$(FROZEN)/4_stitch_chains.txt $(PNR_RUN) flow/eco_patch.tcl)
	@head -4 $(E11)/reports/11_patch.rpt

# ------------------------------------------------------------------
# Spare groups and routing
# ------------------------------------------------------------------

# Spare groups for later metal-only fixes
$(E11)/spares.inputs: $(E11)/11_patch.odb flow/eco_spares.tcl flow/load.tcl $(SETTINGS)/place.tcl $(SETTINGS)/scan.tcl FORCE
	$(call stamp,$(DONT_USE))

$(E11)/12_spares.odb: $(E11)/spares.inputs
	$(call eco_stage,$(E11),12_spares,$(ECO_1_1_ENV) ECO_SPARES_IN=$(E11)/11_patch.odb ECO_SPARES_OUT=$@ \
	    ECO_SPARES_REPORT=$(E11)/reports/12_spares.rpt $(PNR_RUN) flow/eco_spares.tcl)
	@head -5 $(E11)/reports/12_spares.rpt

ECO_1_1_ROUTE_IN   = $(E11)/12_spares.odb

$(E11)/route.inputs: $(ECO_1_1_ROUTE_IN) flow/eco_route.tcl flow/report.tcl flow/load.tcl $(SETTINGS)/place.tcl \
                     $(SETTINGS)/cts.tcl $(SETTINGS)/route.tcl FORCE
	$(call stamp,$(DONT_USE) $(RCX_RULES))

$(E11)/final.odb: $(E11)/route.inputs
	$(call eco_stage,$(E11),13_route,$(ECO_1_1_ENV) ECO_ROUTE_IN=$(ECO_1_1_ROUTE_IN) $(PNR_RUN) flow/eco_route.tcl)
	@head -4 $(E11)/reports/13_route_timing.rpt; head -4 $(E11)/reports/13_route_patch_timing.rpt

# ------------------------------------------------------------------
# Chains, GDS and picture
# ------------------------------------------------------------------

$(E11)/scan_chains.json: $(E11)/final.odb $(E11)/11_patch.odb flow/scan_trace.tcl $(SETTINGS)/scan.tcl
	$(call eco_stage,$(E11),14_chains,env CHAIN_DATABASE=$(E11)/final.odb CHAIN_PLAN=$(E11)/11_patch_chains.txt \
	    CHAIN_FILE=$@ $(PNR_RUN) flow/scan_trace.tcl)
	@grep '^scan chains' $(E11)/logs/14_chains.log

$(E11)/final.gds: $(E11)/final.odb flow/gds.py
	$(call eco_stage,$(E11),15_gds,$(GDS_RUN) --def $(E11)/final.def --out $@)
	@tail -1 $(E11)/logs/15_gds.log
	$(PYTHON_EXE) checks/gds_layers.py $@ --lyt $(LYT) | tee $(E11)/reports/15_gds_layers.rpt

$(E11)/routed.png: $(E11)/final.odb flow/picture.tcl
	env PICTURE_DEF=$(E11)/final.def PICTURE_PNG=$@ PICTURE_HIGHLIGHT='eco_* spare_*' $(ROUTED_PICTURE) \
	    > $(E11)/logs/routed_picture.log 2>&1

# ------------------------------------------------------------------
# Checks of the ECO
# ------------------------------------------------------------------

# The patched netlist proved against the patched RTL as synthesised
eco-equiv: $(E11)/final.odb $(E11)/synth/synth.v
	$(call eco_stage,$(E11),eco_equiv,env \
	    RTL_FILES="$(addprefix $(E11)/synth/synth_rtl/,$(notdir $(wildcard $(E11)/src/rtl/*.sv)))" \
	    NETLIST=$(E11)/final.v STAGES=$(E11)/synth/synth_stages WORK=$(E11)/equiv EQUIV_WALL=$(EQUIV_WALL) $(EQUIV_RUN))
	@tail -1 $(E11)/logs/eco_equiv.log

# The frozen exceptions held to the cells the patch added and removed
ECO_1_1_EXCEPT     = python3 checks/eco_except.py --config signoff/btb_1_1.toml --derive $(E11)/reports/11_derive.rpt \
                       --spares $(E11)/reports/12_spares.rpt

eco-except: $(E11)/12_spares.odb
	$(ECO_1_1_EXCEPT)

eco-except-damaged: $(E11)/12_spares.odb
	$(ECO_1_1_EXCEPT) --damaged

# Passes only when the route stage stops on patch paths that miss their
# margins, here a setup margin raised to 1000 ps in a copy of the settings
ECO_1_1_MARGIN_BAD = $(E11)/margin_damaged

eco-route-margin-damaged: $(E11)/final.odb
	@rm -rf $(ECO_1_1_MARGIN_BAD) && mkdir -p $(ECO_1_1_MARGIN_BAD)/reports && cp -r flow $(ECO_1_1_MARGIN_BAD)/flow
	cp $(E11)/11_released_wires.txt $(E11)/11_patch_endpoints.txt $(ECO_1_1_MARGIN_BAD)/
	sed -i 's/^set eco_setup_margin .*/set eco_setup_margin    1000.0/' $(ECO_1_1_MARGIN_BAD)/flow/settings/route.tcl
	@if env ECO_DIR=$(ECO_1_1_MARGIN_BAD) REPORT_DIR=$(ECO_1_1_MARGIN_BAD)/reports ECO_ROUTE_IN=$(ECO_1_1_ROUTE_IN) \
	        $(PNR_RUN) $(ECO_1_1_MARGIN_BAD)/flow/eco_route.tcl > $(ECO_1_1_MARGIN_BAD)/run.log 2>&1; then \
	    echo "the route stage passed patch paths that miss the margin"; exit 1; fi
	@grep 'patch paths miss the repair margins' $(ECO_1_1_MARGIN_BAD)/run.log || \
	    { tail -5 $(ECO_1_1_MARGIN_BAD)/run.log; echo "the route stage failed for another reason"; exit 1; }
	@echo "the route stage stopped on the raised margin, as it must"

# Passes only when the patch stage stops on a copy that shifts one released
# register after legalisation. Unlocking the released cells alone moved
# none of them, since the patch fits the gaps that fill leaves.
ECO_1_1_PATCH_BAD  = $(E11)/patch_damaged

eco-patch-damaged: $(E11)/11_patch.tcl
	@rm -rf $(ECO_1_1_PATCH_BAD) && mkdir -p $(ECO_1_1_PATCH_BAD)/reports && cp -r flow $(ECO_1_1_PATCH_BAD)/flow
	sed -i 's/^check_placement -verbose$$/&\nset shifted [$$block findInst {update.btb_enable$$_DFFE_PP_}]\n$$shifted setLocation {*}[lmap value [$$shifted getLocation] {expr {$$value + 54}}]/' \
	    $(ECO_1_1_PATCH_BAD)/flow/eco_patch.tcl
	@grep -q '^set shifted' $(ECO_1_1_PATCH_BAD)/flow/eco_patch.tcl || { echo "damage not planted"; exit 1; }
	@if env ECO_DIR=$(ECO_1_1_PATCH_BAD) REPORT_DIR=$(ECO_1_1_PATCH_BAD)/reports ECO_START=$(FROZEN)/final.odb \
	        ECO_PATCH=$(E11)/11_patch.tcl ECO_CHAINS_IN=$(FROZEN)/4_stitch_chains.txt \
	        $(PNR_RUN) $(ECO_1_1_PATCH_BAD)/flow/eco_patch.tcl > $(ECO_1_1_PATCH_BAD)/run.log 2>&1; then \
	    echo "the patch stage passed with released cells unlocked"; exit 1; fi
	@grep 'released cells moved' $(ECO_1_1_PATCH_BAD)/run.log || \
	    { tail -5 $(ECO_1_1_PATCH_BAD)/run.log; echo "the patch stage failed for another reason"; exit 1; }
	@echo "the patch stage stopped on moved released cells, as it must"
