# ------------------------------------------------------------------
# handoff.mk  views handed to chip integration
# ------------------------------------------------------------------

HANDOFF          = $(L)/handoff
HANDOFF_WORK     = $(L)/handoff_work
HANDOFF_REPORTS  = $(L)/reports
HANDOFF_CORNERS  = SS TT FF
HANDOFF_MODES    = func shift

HANDOFF_LIBS_SS  = $(CELL_LIBS)
HANDOFF_LIBS_TT  = $(subst _SS_,_TT_,$(CELL_LIBS))
HANDOFF_LIBS_FF  = $(FAST_CELL_LIBS)

HANDOFF_VIEWS    = $(addprefix $(HANDOFF)/$(TOP),.gds .lef .v \
                     $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef \
                         $(foreach mode,$(HANDOFF_MODES),_$(mode)_$(corner).sdc))) \
                   $(HANDOFF)/derive_stack.py

# Every max port delay of the stand-alone constraints is written this much
# longer and every min delay this much shorter, in ps. Another timer takes
# another reference register near the mean and credits the shared clock
# path otherwise, and read the unguarded files up to 1.5 ps kinder than
# sign-off. The guard is derived in the integration notes.
HANDOFF_GUARD    = 2

HANDOFF_SHIFT    = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(corner)/$(TOP)_shift.lib)

# Port slacks of the committed constraints, one corner a session, which
# the generator writes beside each stand-alone file
HANDOFF_FIGURES  = $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES), \
                     $(HANDOFF_WORK)/figures/$(TOP)_$(mode)_$(corner).tsv))

# The check times each stand-alone file in a session of its own with this
# command, given HANDOFF_CORNER, HANDOFF_SDC and HANDOFF_FIGURES
HANDOFF_TIMER    = env $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(strip $(HANDOFF_LIBS_$(corner)))" \
                     HANDOFF_SPEF_$(corner)=$(HANDOFF)/$(TOP)_$(corner).spef) $(PNR_RUN) flow/handoff_slack.tcl

HANDOFF_CHECK    = python3 checks/handoff_check.py --top $(TOP) --def $(L)/final.def \
                     --lef $(CELL_LEFS) $(MACRO_LEFS) --sdc $(FUNC_SDC) \
                     --kit-lib $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(firstword $(HANDOFF_LIBS_$(corner)))) \
                     --shift-lib $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_WORK)/$(corner)/$(TOP)_shift.lib) \
                     --figures $(HANDOFF_WORK)/figures --guard $(HANDOFF_GUARD) --timer '$(HANDOFF_TIMER)'

HANDOFF_CHECKED  = $(HANDOFF_VIEWS) $(HANDOFF_SHIFT) $(HANDOFF_FIGURES) flow/handoff_slack.tcl flow/handoff_ports.tcl

# The guard is measured again on every layout handed off, at each corner
# in func mode. The second timer passes no clock edge through a clock gate
# whose test enable is held at 1, so in shift mode it leaves most ports and
# the files' reference registers untimed. A shift file is covered when it
# takes the same reference register and guard as the func file.
HANDOFF_GUARD_WORK    = $(HANDOFF_WORK)/guard
HANDOFF_GUARD_REPORTS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_REPORTS)/handoff_guard_func_$(corner).rpt)

.PHONY: handoff-views handoff-check-damaged handoff-sdc-damaged handoff-guard handoff-guard-damaged

# The views of the layout in LAYOUT_DIR; make handoff builds those of the
# newest release of each grade
handoff-views: $(HANDOFF_CHECKED) $(HANDOFF_GUARD_REPORTS)
	@mkdir -p $(HANDOFF_REPORTS)
	@status=0; $(HANDOFF_CHECK) --views $(HANDOFF) --work $(HANDOFF_WORK)/check > $(HANDOFF_REPORTS)/handoff_check.rpt \
	    || status=$$?; cat $(HANDOFF_REPORTS)/handoff_check.rpt; exit $$status
	@grep -h -e '^func' -e '^handoff_guard' $(HANDOFF_GUARD_REPORTS)
	@ls -l $(HANDOFF)

handoff-guard: $(HANDOFF_GUARD_REPORTS)
	@grep -h -e '^func' -e '^handoff_guard' $(HANDOFF_GUARD_REPORTS)

# Passes only when the check fails on damaged copies of the views and names
# every fault planted in them
handoff-check-damaged: $(HANDOFF_CHECKED)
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
# Stand-alone constraints of each mode and corner
# ------------------------------------------------------------------

# The committed constraints call the sign-off SDC procedures for the mean register
# clock arrival. Each hand-off file is written from them as the timer holds
# them with one corner loaded, with the procedures' reference pin for that
# corner, and timed against them.
define handoff_sdc
	@mkdir -p $(HANDOFF_WORK)/figures $(LOG_DIR) $(HANDOFF_REPORTS) $(HANDOFF)
	@rm -f $(HANDOFF_WORK)/$(TOP)_$(1)_$(2).sdc
	$(call run_stage,handoff_sdc_$(1)_$(2),env HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_GUARD=$(HANDOFF_GUARD) \
	    HANDOFF_CONSTRAINTS=constraints/$(1).sdc HANDOFF_LIBS="$(HANDOFF_LIBS_$(2))" \
	    HANDOFF_SPEF=$(HANDOFF)/$(TOP)_$(2).spef HANDOFF_WORK=$(HANDOFF_WORK) \
	    HANDOFF_OUT=$(HANDOFF_WORK)/$(TOP)_$(1)_$(2).sdc HANDOFF_FIGURES=$(HANDOFF_WORK)/figures/$(TOP)_$(1)_$(2).tsv \
	    HANDOFF_REPORT=$(HANDOFF_REPORTS)/handoff_sdc_$(1)_$(2).rpt $(PNR_RUN) flow/handoff_sdc.tcl)
	@cat $(HANDOFF_REPORTS)/handoff_sdc_$(1)_$(2).rpt
	mv $(HANDOFF_WORK)/$(TOP)_$(1)_$(2).sdc $(HANDOFF)/$(TOP)_$(1)_$(2).sdc
endef

HANDOFF_SDC_INPUTS = $(L)/final.odb flow/handoff_sdc.tcl flow/handoff_ports.tcl flow/handoff.mk

$(HANDOFF)/$(TOP)_func_%.sdc $(HANDOFF_WORK)/figures/$(TOP)_func_%.tsv: constraints/func.sdc \
        $(HANDOFF)/$(TOP)_%.spef $(HANDOFF_SDC_INPUTS)
	$(call handoff_sdc,func,$*)

$(HANDOFF)/$(TOP)_shift_%.sdc $(HANDOFF_WORK)/figures/$(TOP)_shift_%.tsv: constraints/shift.sdc \
        $(HANDOFF)/$(TOP)_%.spef $(HANDOFF_SDC_INPUTS)
	$(call handoff_sdc,shift,$*)

# ------------------------------------------------------------------
# Guard of the port delays in a second timer
# ------------------------------------------------------------------

# The guard was first derived against sign-off's own figures. The files
# read exactly the guard below the committed constraints in the flow's
# timer, which wrote them, so the difference is measured in a second
# timer: OpenROAD's, on the final DEF and the hand-off parasitics, with
# the reference register that it takes itself for the committed
# constraints. It must stay within the guard at every port.
HANDOFF_GUARD_TIMER  = openroad -exit -no_init -no_splash -threads $(THREADS)
HANDOFF_GUARD_INPUTS = $(L)/final.odb flow/handoff_guard.tcl $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef)

define handoff_guard_slacks
	@mkdir -p $(@D) $(LOG_DIR)
	$(call run_stage,handoff_guard_$(basename $(@F)),env HANDOFF_CORNER=$(1) HANDOFF_LIBS="$(HANDOFF_LIBS_$(1))" \
	    HANDOFF_SPEF=$(HANDOFF)/$(TOP)_$(1).spef HANDOFF_TIMED=$(2) HANDOFF_SLACKS=$@ \
	    $(HANDOFF_GUARD_TIMER) flow/handoff_guard.tcl)
endef

handoff_corner = $(lastword $(subst _, ,$(1)))

$(HANDOFF_GUARD_WORK)/committed_func_%.tsv: constraints/func.sdc $(HANDOFF_GUARD_INPUTS)
	$(call handoff_guard_slacks,$*,constraints/func.sdc)

$(HANDOFF_GUARD_WORK)/$(TOP)_%.tsv: $(HANDOFF)/$(TOP)_%.sdc $(HANDOFF_GUARD_INPUTS)
	$(call handoff_guard_slacks,$(call handoff_corner,$*),$(HANDOFF)/$(TOP)_$*.sdc)

HANDOFF_GUARD_CHECK = python3 checks/handoff_guard.py

.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_GUARD_WORK)/committed_func_$(corner).tsv \
              $(HANDOFF_GUARD_WORK)/$(TOP)_func_$(corner).tsv)

$(HANDOFF_REPORTS)/handoff_guard_%.rpt: $(HANDOFF_GUARD_WORK)/committed_%.tsv $(HANDOFF_GUARD_WORK)/$(TOP)_%.tsv \
        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_shift_$(corner).sdc) checks/handoff_guard.py
	@mkdir -p $(@D)
	@status=0; $(HANDOFF_GUARD_CHECK) --committed $(HANDOFF_GUARD_WORK)/committed_$*.tsv \
	    --handoff $(HANDOFF_GUARD_WORK)/$(TOP)_$*.tsv --sdc $(HANDOFF)/$(TOP)_$*.sdc --guard $(HANDOFF_GUARD) \
	    --title "$(subst _, ,$*)" --covers $(HANDOFF)/$(TOP)_shift_$(call handoff_corner,$*).sdc > $@.new \
	    || status=$$?; cat $@.new; \
	    if [ $$status = 0 ]; then mv $@.new $@; else exit $$status; fi

# Passes only when the guard check stops a func file at SS written with a
# copy of the settings whose guard is 0, below the difference measured
# there. A fractional guard is not used, because the generator's own
# comparison then misses by 0.001 ps and stops first.
HANDOFF_GUARD_BAD = $(HANDOFF_WORK)/guard_damaged

handoff-guard-damaged: $(HANDOFF_REPORTS)/handoff_guard_func_SS.rpt $(HANDOFF_GUARD_WORK)/committed_func_SS.tsv \
        $(HANDOFF_SDC_INPUTS)
	@rm -rf $(HANDOFF_GUARD_BAD) && mkdir -p $(HANDOFF_GUARD_BAD)
	@awk '$$1 == "func" && $$2 == "SS" {print $$7}' $< | sort -g | tail -1 > $(HANDOFF_GUARD_BAD)/measured
	@measured=$$(cat $(HANDOFF_GUARD_BAD)/measured); \
	lowered=0; \
	echo "difference measured at func SS $$measured ps, guard of the damaged settings $$lowered ps"; \
	if awk -v measured=$$measured 'BEGIN {exit !(measured < 0.01)}'; then \
	    echo "the measured difference leaves no guard below it to damage"; exit 1; fi; \
	env HANDOFF_MODE=func HANDOFF_CORNER=SS HANDOFF_GUARD=$$lowered HANDOFF_CONSTRAINTS=constraints/func.sdc \
	    HANDOFF_LIBS="$(HANDOFF_LIBS_SS)" HANDOFF_SPEF=$(HANDOFF)/$(TOP)_SS.spef HANDOFF_WORK=$(HANDOFF_GUARD_BAD) \
	    HANDOFF_OUT=$(HANDOFF_GUARD_BAD)/$(TOP)_func_SS.sdc HANDOFF_FIGURES=$(HANDOFF_GUARD_BAD)/figures.tsv \
	    HANDOFF_REPORT=$(HANDOFF_GUARD_BAD)/sdc.rpt $(PNR_RUN) flow/handoff_sdc.tcl > $(HANDOFF_GUARD_BAD)/sdc.log 2>&1 \
	    || { tail -20 $(HANDOFF_GUARD_BAD)/sdc.log; echo "the damaged file was not written"; exit 1; }; \
	env HANDOFF_CORNER=SS HANDOFF_LIBS="$(HANDOFF_LIBS_SS)" HANDOFF_SPEF=$(HANDOFF)/$(TOP)_SS.spef \
	    HANDOFF_TIMED=$(HANDOFF_GUARD_BAD)/$(TOP)_func_SS.sdc HANDOFF_SLACKS=$(HANDOFF_GUARD_BAD)/$(TOP)_func_SS.tsv \
	    $(HANDOFF_GUARD_TIMER) flow/handoff_guard.tcl > $(HANDOFF_GUARD_BAD)/timer.log 2>&1 \
	    || { tail -20 $(HANDOFF_GUARD_BAD)/timer.log; echo "the damaged file was not timed"; exit 1; }; \
	if $(HANDOFF_GUARD_CHECK) --committed $(HANDOFF_GUARD_WORK)/committed_func_SS.tsv \
	    --handoff $(HANDOFF_GUARD_BAD)/$(TOP)_func_SS.tsv --sdc $(HANDOFF_GUARD_BAD)/$(TOP)_func_SS.sdc \
	    --guard $$lowered --title "func SS" > $(HANDOFF_GUARD_BAD)/check.rpt; then \
	    cat $(HANDOFF_GUARD_BAD)/check.rpt; echo "the guard check passed a guard below the measured difference"; exit 1; fi
	@grep '^FAIL .*more than the' $(HANDOFF_GUARD_BAD)/check.rpt || \
	    { cat $(HANDOFF_GUARD_BAD)/check.rpt; echo "the guard check failed for another reason"; exit 1; }
	@echo "the guard check stopped the file with the lowered guard, as it must"

# Passes only when the generator's own comparison stops a copy of it that
# writes the north input max delay 1 ps short of its guard
HANDOFF_SDC_BAD = $(HANDOFF_WORK)/sdc_damaged
HANDOFF_SDC_FAULT = regsub "set_input_delay [trim_number [expr {470 + $$guard}]] " $$text \
                    "set_input_delay [trim_number [expr {469 + $$guard}]] " text

handoff-sdc-damaged: $(HANDOFF)/$(TOP)_SS.spef $(HANDOFF_SDC_INPUTS)
	@rm -rf $(HANDOFF_SDC_BAD) && mkdir -p $(HANDOFF_SDC_BAD)
	cp flow/handoff_ports.tcl $(HANDOFF_SDC_BAD)/
	sed 's/^set file \[open $$out w\]$$/$(HANDOFF_SDC_FAULT)\n&/' flow/handoff_sdc.tcl > $(HANDOFF_SDC_BAD)/handoff_sdc.tcl
	@grep -q 'expr {469 + $$guard}' $(HANDOFF_SDC_BAD)/handoff_sdc.tcl || { echo "damage not planted"; exit 1; }
	@if env HANDOFF_MODE=func HANDOFF_CORNER=SS HANDOFF_GUARD=$(HANDOFF_GUARD) HANDOFF_CONSTRAINTS=constraints/func.sdc \
	    HANDOFF_LIBS="$(HANDOFF_LIBS_SS)" HANDOFF_SPEF=$(HANDOFF)/$(TOP)_SS.spef HANDOFF_WORK=$(HANDOFF_SDC_BAD) \
	    HANDOFF_OUT=$(HANDOFF_SDC_BAD)/$(TOP)_func_SS.sdc HANDOFF_FIGURES=$(HANDOFF_SDC_BAD)/figures.tsv \
	    HANDOFF_REPORT=$(HANDOFF_SDC_BAD)/report.rpt $(PNR_RUN) $(HANDOFF_SDC_BAD)/handoff_sdc.tcl \
	    > $(HANDOFF_SDC_BAD)/run.log 2>&1; then \
	    echo "the constraint generator passed a copy that writes a wrong input delay"; exit 1; fi
	@grep -m 1 'reads a port slack .* off that of' $(HANDOFF_SDC_BAD)/run.log || \
	    { tail -20 $(HANDOFF_SDC_BAD)/run.log; echo "the copy failed for another reason"; exit 1; }
	@echo "the constraint generator stopped the damaged copy, as it must"
