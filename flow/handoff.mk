# ------------------------------------------------------------------
# handoff.mk  views handed to chip integration
# ------------------------------------------------------------------

HANDOFF          = $(L)/handoff
HANDOFF_WORK     = $(L)/handoff_work
HANDOFF_CORNERS  = SS TT FF

HANDOFF_LIBS_SS  = $(CELL_LIBS)
HANDOFF_LIBS_TT  = $(subst _SS_,_TT_,$(CELL_LIBS))
HANDOFF_LIBS_FF  = $(FAST_CELL_LIBS)

HANDOFF_VIEWS    = $(addprefix $(HANDOFF)/$(TOP),.gds .lef .v _func.sdc _shift.sdc \
                     $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef)) \
                   $(HANDOFF)/derive_stack.py

HANDOFF_SHIFT    = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(corner)/$(TOP)_shift.lib)

HANDOFF_CHECK    = python3 checks/handoff_check.py --top $(TOP) --def $(L)/final.def \
                     --lef $(CELL_LEFS) $(MACRO_LEFS) --sdc $(FUNC_SDC) \
                     --kit-lib $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(firstword $(HANDOFF_LIBS_$(corner)))) \
                     --shift-lib $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_WORK)/$(corner)/$(TOP)_shift.lib)

.PHONY: handoff handoff-check-damaged handoff-sdc-damaged

handoff: $(HANDOFF_VIEWS) $(HANDOFF_SHIFT)
	@mkdir -p $(REPORT_DIR)
	@status=0; $(HANDOFF_CHECK) --views $(HANDOFF) > $(REPORT_DIR)/handoff_check.rpt || status=$$?; \
	cat $(REPORT_DIR)/handoff_check.rpt; exit $$status
	@ls -l $(HANDOFF)

# Passes only when the check fails on damaged copies of the views and names
# every fault planted in them
handoff-check-damaged: $(HANDOFF_VIEWS) $(HANDOFF_SHIFT)
	$(HANDOFF_CHECK) --views $(HANDOFF) --damaged --work $(HANDOFF_WORK)/damaged

# ------------------------------------------------------------------
# Copies of the final layout and netlist
# ------------------------------------------------------------------

$(HANDOFF)/$(TOP).gds: $(L)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# The netlist is written beside the final database by the same stage
$(HANDOFF)/$(TOP).v: $(L)/final.odb
	@mkdir -p $(@D)
	cp $(L)/final.v $@

$(HANDOFF)/derive_stack.py: scripts/derive_stack.py
	@mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------

$(HANDOFF)/$(TOP).lef: $(L)/final.odb flow/handoff_abstract.tcl
	@mkdir -p $(HANDOFF_WORK) $(LOG_DIR) $(@D)
	$(call run_stage,handoff_lef,env HANDOFF_LEF=$(HANDOFF_WORK)/$(TOP).lef $(PNR_RUN) flow/handoff_abstract.tcl)
	mv $(HANDOFF_WORK)/$(TOP).lef $@

# ------------------------------------------------------------------
# Parasitics and timing model of each corner
# ------------------------------------------------------------------

# write_timing_model counts the driving cell of the clock port into every
# arc, so the model is written from a copy of the constraints without it.
# scan_en is left free as well, so that the model also carries its setup
# and hold. One model then serves both modes, and the check holds it to
# a model written from the shift constraints in the same way.
$(HANDOFF_WORK)/%_model.sdc: constraints/%.sdc flow/handoff.mk
	@mkdir -p $(@D)
	sed -e '/^[[:space:]]*set_driving_cell/d' -e '/^[[:space:]]*set_case_analysis.*scan_en/d' $< > $@
	@if grep -n -e set_driving_cell -e 'set_case_analysis.*scan_en' $@; then \
	    echo "$@ still sets a driving cell or holds scan_en"; exit 1; fi

# One session a corner, so that no other corner's libraries are loaded
$(HANDOFF)/$(TOP)_%.lib $(HANDOFF)/$(TOP)_%.spef $(HANDOFF_WORK)/%/$(TOP)_shift.lib: $(L)/final.odb \
        $(HANDOFF_WORK)/func_model.sdc $(HANDOFF_WORK)/shift_model.sdc flow/handoff_timing.tcl
	@mkdir -p $(HANDOFF_WORK)/$* $(LOG_DIR) $(HANDOFF)
	@rm -f $(HANDOFF_WORK)/$*/$(TOP).lib $(HANDOFF_WORK)/$*/$(TOP)_shift.lib $(HANDOFF_WORK)/$*/$(TOP).spef
	$(call run_stage,handoff_$*,env HANDOFF_CORNER=$* HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" \
	    HANDOFF_SDC_FUNC=$(HANDOFF_WORK)/func_model.sdc HANDOFF_SDC_SHIFT=$(HANDOFF_WORK)/shift_model.sdc \
	    HANDOFF_OUT=$(HANDOFF_WORK)/$* $(PNR_RUN) flow/handoff_timing.tcl)
	mv $(HANDOFF_WORK)/$*/$(TOP).spef $(HANDOFF)/$(TOP)_$*.spef
	mv $(HANDOFF_WORK)/$*/$(TOP).lib $(HANDOFF)/$(TOP)_$*.lib

# ------------------------------------------------------------------
# Stand-alone constraints of each mode
# ------------------------------------------------------------------

# The committed constraints call the sign-off helper for the mean register
# clock arrival. The hand-off copy is written from them as the timer holds
# them, with the helper's reference pin, and timed against them.
HANDOFF_SPEFS    = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef)

$(HANDOFF)/$(TOP)_%.sdc: constraints/%.sdc $(L)/final.odb $(HANDOFF_SPEFS) flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_WORK) $(LOG_DIR) $(REPORT_DIR) $(@D)
	@rm -f $(HANDOFF_WORK)/$(TOP)_$*.sdc
	$(call run_stage,handoff_sdc_$*,env HANDOFF_MODE=$* HANDOFF_CONSTRAINTS=$< HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	    $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(HANDOFF_LIBS_$(corner))" \
	        HANDOFF_SPEF_$(corner)=$(HANDOFF)/$(TOP)_$(corner).spef) \
	    HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_OUT=$(HANDOFF_WORK)/$(TOP)_$*.sdc \
	    HANDOFF_REPORT=$(REPORT_DIR)/handoff_sdc_$*.rpt $(PNR_RUN) flow/handoff_sdc.tcl)
	@cat $(REPORT_DIR)/handoff_sdc_$*.rpt
	mv $(HANDOFF_WORK)/$(TOP)_$*.sdc $@

# Passes only when the generator's own comparison stops a copy of it that
# writes the north input delay 1 ps too long
HANDOFF_SDC_BAD = $(HANDOFF_WORK)/sdc_damaged

handoff-sdc-damaged: $(L)/final.odb $(HANDOFF_SPEFS) flow/handoff_sdc.tcl
	@rm -rf $(HANDOFF_SDC_BAD) && mkdir -p $(HANDOFF_SDC_BAD)
	sed 's/^set file \[open $$out w\]$$/regsub {set_input_delay 470 } $$text {set_input_delay 471 } text\n&/' \
	    flow/handoff_sdc.tcl > $(HANDOFF_SDC_BAD)/handoff_sdc.tcl
	@grep -q 'set_input_delay 471' $(HANDOFF_SDC_BAD)/handoff_sdc.tcl || { echo "damage not planted"; exit 1; }
	@if env HANDOFF_MODE=func HANDOFF_CONSTRAINTS=constraints/func.sdc HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	    $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(HANDOFF_LIBS_$(corner))" \
	        HANDOFF_SPEF_$(corner)=$(HANDOFF)/$(TOP)_$(corner).spef) \
	    HANDOFF_WORK=$(HANDOFF_SDC_BAD) HANDOFF_OUT=$(HANDOFF_SDC_BAD)/$(TOP)_func.sdc \
	    HANDOFF_REPORT=$(HANDOFF_SDC_BAD)/report.rpt $(PNR_RUN) $(HANDOFF_SDC_BAD)/handoff_sdc.tcl \
	    > $(HANDOFF_SDC_BAD)/run.log 2>&1; then \
	    echo "the constraint generator passed a copy that writes a wrong input delay"; exit 1; fi
	@grep -m 1 'changes a port slack' $(HANDOFF_SDC_BAD)/run.log || \
	    { tail -20 $(HANDOFF_SDC_BAD)/run.log; echo "the copy failed for another reason"; exit 1; }
	@echo "the constraint generator stopped the damaged copy, as it must"
