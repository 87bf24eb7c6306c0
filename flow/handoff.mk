# ------------------------------------------------------------------
# handoff.mk  views handed to chip integration
# ------------------------------------------------------------------

HANDOFF          = $(B)/handoff
HANDOFF_WORK     = $(B)/handoff_work
HANDOFF_CORNERS  = SS TT FF

HANDOFF_LIBS_SS  = $(CELL_LIBS)
HANDOFF_LIBS_TT  = $(subst _SS_,_TT_,$(CELL_LIBS))
HANDOFF_LIBS_FF  = $(FAST_CELL_LIBS)

HANDOFF_VIEWS    = $(addprefix $(HANDOFF)/$(TOP),.gds .lef .v _func.sdc _shift.sdc \
                     $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef)) \
                   $(HANDOFF)/derive_stack.py

HANDOFF_CHECK    = python3 checks/handoff_check.py --top $(TOP) --def $(B)/final.def \
                     --lef $(CELL_LEFS) $(MACRO_LEFS) --sdc $(FUNC_SDC) \
                     --kit-lib $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(firstword $(HANDOFF_LIBS_$(corner))))

.PHONY: handoff handoff-check-damaged

handoff: $(HANDOFF_VIEWS)
	@mkdir -p $(REPORT_DIR)
	@status=0; $(HANDOFF_CHECK) --views $(HANDOFF) > $(REPORT_DIR)/handoff_check.rpt || status=$$?; \
	cat $(REPORT_DIR)/handoff_check.rpt; exit $$status
	@ls -l $(HANDOFF)

# Passes only when the check fails on damaged copies of the views and names
# every fault planted in them
handoff-check-damaged: $(HANDOFF_VIEWS)
	$(HANDOFF_CHECK) --views $(HANDOFF) --damaged --work $(HANDOFF_WORK)/damaged

# ------------------------------------------------------------------
# Copies of the final layout, netlist and constraints
# ------------------------------------------------------------------

$(HANDOFF)/$(TOP).gds: $(B)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# The netlist is written beside the final database by the same stage
$(HANDOFF)/$(TOP).v: $(B)/final.odb
	@mkdir -p $(@D)
	cp $(B)/final.v $@

$(HANDOFF)/$(TOP)_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/derive_stack.py: scripts/derive_stack.py
	@mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------

$(HANDOFF)/$(TOP).lef: $(B)/final.odb flow/handoff_abstract.tcl
	@mkdir -p $(HANDOFF_WORK) $(LOG_DIR) $(@D)
	$(call run_stage,handoff_lef,env HANDOFF_LEF=$(HANDOFF_WORK)/$(TOP).lef $(PNR_RUN) flow/handoff_abstract.tcl)
	mv $(HANDOFF_WORK)/$(TOP).lef $@

# ------------------------------------------------------------------
# Parasitics and timing model of each corner
# ------------------------------------------------------------------

# write_timing_model counts the driving cell of the clock port into every
# arc, so the model is written from a copy of the constraints without it.
$(HANDOFF_WORK)/func_model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@if grep -n set_driving_cell $@; then echo "$@ still sets a driving cell"; exit 1; fi

# One session a corner, so that no other corner's libraries are loaded
$(HANDOFF)/$(TOP)_%.lib $(HANDOFF)/$(TOP)_%.spef: $(B)/final.odb $(HANDOFF_WORK)/func_model.sdc flow/handoff_timing.tcl
	@mkdir -p $(HANDOFF_WORK)/$* $(LOG_DIR) $(@D)
	@rm -f $(HANDOFF_WORK)/$*/$(TOP).lib $(HANDOFF_WORK)/$*/$(TOP).spef
	$(call run_stage,handoff_$*,env HANDOFF_CORNER=$* HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" \
	    HANDOFF_SDC=$(HANDOFF_WORK)/func_model.sdc HANDOFF_OUT=$(HANDOFF_WORK)/$* $(PNR_RUN) flow/handoff_timing.tcl)
	mv $(HANDOFF_WORK)/$*/$(TOP).spef $(HANDOFF)/$(TOP)_$*.spef
	mv $(HANDOFF_WORK)/$*/$(TOP).lib $(HANDOFF)/$(TOP)_$*.lib
