# ------------------------------------------------------------------
# eco.mk  release 3.1, macro power recovery in both grades
# ------------------------------------------------------------------

# As release 3.0, the layout is closed by a full flow at 1 GHz (btbc31_1g)
# and the same files are signed off again at 850 MHz (btbc31)
G31                    = build/btbc31_1g
C31                    = build/btbc31
RELEASE_3_1_SHA256     = 7376be618d001d7c68bb08b267a41f3d9b7b4674c059d1cb015e9fe12ca3b341
RELEASE_3_1_GDS_DIGEST = 635c8809cf71e59bde383ddf04d6d2653b1d505323b7860831532f70d95f8a5d

$(eval $(call release_config,3.1,btbc_3_1_1g,$(G31)))
GRADE_3.1              = c31g
GRADE_btbc_3_1_1g      = c31g
HOLD_BASE_$(G31)       = $(G31)
RELEASE_CHECKS_btbc_3_1_1g = grade-3.1-checks release-3.1-damaged release-3.1-gds-damaged mutant-proofs-3.1 \
                         floorplan-die-3.1-damaged access-table-3.1 access-table-damaged bench-bound-checks-3.1

# Release 3.0's sources with the new macro enables
$(eval $(call eco_source,$(G31),eco/1.1 eco/1.2 eco/2.0 eco/3.0 eco/3.1))

# The 850 MHz grade on the same files
SIGNOFF_CONFIGS       += btbc_3_1
LAYOUT_btbc_3_1        = $(C31)
DESIGN_btbc_3_1        = $(C31)/design.json
SOURCE_btbc_3_1        = $(C31)/src
GRADE_btbc_3_1         = c31g_at_850
HOLD_BASE_$(C31)       = $(G31)
RELEASE_CHECKS_btbc_3_1 = release-3.1-copy-damaged

$(eval $(call eco_source,$(C31),eco/1.1 eco/1.2 eco/3.0 eco/3.1))

# ------------------------------------------------------------------
# Layout and copy
# ------------------------------------------------------------------

G31_MAKE               = $(MAKE) --no-print-directory GRADE=c31g BUILD_DIR=$(G31) RTL_DIR=$(G31)/src/rtl THREADS=8

.PHONY: release-3.1 grade-3.1 grade-3.1-checks release-3.1-copy-damaged mutant-proofs-3.1 handoff-3.1 feed-pattern-3.1

grade-3.1: $(G31)/design.json $(TECH_LEF)
	$(G31_MAKE) rebuild

# The 1 GHz configuration holds the outline and pins to release 3.0's
# final DEF, so release 3.0 is built too
release-3.1: grade-3.1 release-3.0 $(C31)/design.json
	@mkdir -p $(C31)
	@for file in $(C30_FILES); do \
	    cmp -s $(G31)/$$file $(C31)/$$file || cp $(G31)/$$file $(C31)/$$file || exit 1; \
	done
	$(C30_COPY_CHECK) --source $(G31) --copy $(C31)
	@test -n "$(RELEASE_3_1_SHA256)" || { echo "release 3.1 has no released sha256"; exit 1; }
	echo "$(RELEASE_3_1_SHA256)  $(G31)/final.def" | sha256sum --check
	python3 checks/gds_digest.py $(G31)/final.gds --expect $(RELEASE_3_1_GDS_DIGEST)

# Checks of the release's netlist and floorplan
grade-3.1-checks: $(G31)/design.json
	$(G31_MAKE) equiv floorplan-check reset-x power-sources feed-pattern

# The grid of release 3.1 through the grid stage, its sign-off feed points
# on the chip's pattern and on its M7 straps (in CI)
feed-pattern-3.1: $(G31)/design.json
	$(G31_MAKE) feed-pattern

# Passes only when the copy check fails on a scratch copy of the 850 MHz
# grade with one RTL line and the final netlist changed, and names both
C31_BAD                = $(C31)/copy_damaged

release-3.1-copy-damaged: $(C31)/design.json
	@rm -rf $(C31_BAD) && mkdir -p $(C31_BAD)
	cp -r $(C31)/src $(C31_BAD)/src
	@for file in $(C30_FILES); do cp $(C31)/$$file $(C31_BAD)/$$file; done
	sed -i '0,/^module /s//module  /' $(C31_BAD)/src/rtl/btb_update.sv
	echo '// damaged' >> $(C31_BAD)/final.v
	@if $(C30_COPY_CHECK) --source $(G31) --copy $(C31_BAD) > $(C31_BAD)/check.log; then \
	    cat $(C31_BAD)/check.log; echo "the copy check passed a damaged copy"; exit 1; fi
	@for fault in 'src/rtl/btb_update.sv: differs' 'final.v: .* is not byte for byte'; do \
	    grep -q "$$fault" $(C31_BAD)/check.log || { cat $(C31_BAD)/check.log; echo "missed: $$fault"; exit 1; }; done
	@grep '^release_copy: FAIL' $(C31_BAD)/check.log
	@echo "the copy check failed on the damaged copy, as it must"

# ------------------------------------------------------------------
# Proofs, accesses and hand-off
# ------------------------------------------------------------------

# Proofs of release 3.1 alone: its ports against release 3.0's and its
# power measures (in CI), and the survivors of its draws
RELEASE_3_1_PROOFS     = proof-ports proof-ports-damaged proof-measures proof-measures-damaged

.PHONY: release-3.1-proofs

release-3.1-proofs: $(G31)/design.json
	$(MAKE) --no-print-directory -j 4 $(RELEASE_3_1_PROOFS)

mutant-proofs-3.1: $(G31)/design.json
	$(MAKE) --no-print-directory -j 4 $(MUTANT_PROOFS) $(MUTANT_PROOFS_DAMAGED) $(SPLIT_PROOFS) $(SPLIT_PROOFS_DAMAGED) \
	    $(RELEASE_3_1_PROOFS) proof-ports-mutants RTL_DIR=$(G31)/src/rtl

# Macro accesses by cause on the workload and the random run
access-table-3.1: $(G31)/design.json
	$(MAKE) --no-print-directory access-table RTL_DIR=$(G31)/src/rtl

# Views of both grades, each with its own clock
handoff-3.1: release-3.1
	$(MAKE) --no-print-directory handoff-views LAYOUT_DIR=$(G31) GRADE=c31g
	$(MAKE) --no-print-directory handoff-views LAYOUT_DIR=$(C31) GRADE=c31g_at_850

# ------------------------------------------------------------------
# Port hold buffers against the port registers' clock
# ------------------------------------------------------------------

# The port budgets count from the mean register clock arrival, with a
# minimum input delay of 0, so a port register clocked after the mean
# needs more data delay to meet hold. This lists the early clock arrival
# of each port group's registers against the mean, with the group's port
# hold buffers, in releases 3.0 and 3.1 (Run record: macro power recovery,
# section 5)
PORT_ARRIVALS_3.1      = build/port_arrivals_3.1
PORT_ARRIVALS_LAYOUTS  = --layout 3.0 $(PORT_ARRIVALS_3.1)/ends_3.0.txt $(G30)/clock_skew $(G30)/reports/final_hold_classes.rpt \
                         --layout 3.1 $(PORT_ARRIVALS_3.1)/ends_3.1.txt $(G31)/clock_skew $(G31)/reports/final_hold_classes.rpt
PORT_ARRIVALS_BAD      = $(PORT_ARRIVALS_3.1)/damaged

.PHONY: port-arrivals-3.1 port-arrivals-3.1-damaged

port-arrivals-3.1: release-3.1
	@rm -rf $(PORT_ARRIVALS_3.1) && mkdir -p $(PORT_ARRIVALS_3.1)
	$(G30_MAKE) LAYOUT_DIR=$(G30) clock-skew hold-classes
	$(G31_MAKE) LAYOUT_DIR=$(G31) clock-skew hold-classes
	@for release in 3.0 3.1; do \
	    layout=$$(test $$release = 3.0 && echo $(G30) || echo $(G31)); \
	    env PORT_DATABASE=$$layout/final.odb PORT_REPORT=$(PORT_ARRIVALS_3.1)/ends_$$release.txt PORT_CLOCK=clk \
	        $(PNR_RUN) flow/port_registers.tcl > $(PORT_ARRIVALS_3.1)/ends_$$release.log 2>&1 || \
	        { tail -20 $(PORT_ARRIVALS_3.1)/ends_$$release.log; echo "port ends of $$layout failed"; exit 1; }; \
	done
	python3 scripts/port_arrivals.py $(PORT_ARRIVALS_LAYOUTS) > $(PORT_ARRIVALS_3.1)/report.txt || \
	    { cat $(PORT_ARRIVALS_3.1)/report.txt; exit 1; }
	@cat $(PORT_ARRIVALS_3.1)/report.txt

# Passes only when the comparison fails on a copy of release 3.1's
# arrivals without the first update_target register, and on a copy of its
# hold class report with one buffer line cut short
port-arrivals-3.1-damaged: port-arrivals-3.1
	@rm -rf $(PORT_ARRIVALS_BAD) && mkdir -p $(PORT_ARRIVALS_BAD)/clock_skew
	register=$$(awk '$$1 ~ /^update_target/ { print $$2; exit }' $(PORT_ARRIVALS_3.1)/ends_3.1.txt | sed 's/\\//g'); \
	    test -n "$$register" && for file in $(G31)/clock_skew/arrivals_*.txt; do \
	        awk -v r="$$register/" 'index($$NF, r) != 1' $$file > $(PORT_ARRIVALS_BAD)/clock_skew/$${file##*/}; done
	sed '0,/ slack \(.*\) ps$$/s// slack \1/' $(G31)/reports/final_hold_classes.rpt > $(PORT_ARRIVALS_BAD)/hold.rpt
	@for case in arrivals hold; do \
	    if test $$case = arrivals; then bad="$(subst $(G31)/clock_skew,$(PORT_ARRIVALS_BAD)/clock_skew,$(PORT_ARRIVALS_LAYOUTS))"; \
	        fault='has no ff arrival'; \
	    else bad="$(subst $(G31)/reports/final_hold_classes.rpt,$(PORT_ARRIVALS_BAD)/hold.rpt,$(PORT_ARRIVALS_LAYOUTS))"; \
	        fault='not a hold buffer line'; fi; \
	    if python3 scripts/port_arrivals.py $$bad > $(PORT_ARRIVALS_BAD)/$$case.log; then \
	        cat $(PORT_ARRIVALS_BAD)/$$case.log; echo "port arrivals passed the damaged $$case"; exit 1; fi; \
	    grep -q "$$fault" $(PORT_ARRIVALS_BAD)/$$case.log || \
	        { cat $(PORT_ARRIVALS_BAD)/$$case.log; echo "port arrivals failed for another reason"; exit 1; }; \
	    cat $(PORT_ARRIVALS_BAD)/$$case.log; \
	done
	@echo "port arrivals failed on both damaged inputs, as they must"

# ------------------------------------------------------------------
# Bench with the bound checks
# ------------------------------------------------------------------

.PHONY: bench-bound-checks-3.1

bench-bound-checks-3.1: $(G31)/design.json
	$(call bench_bound_checks,$(G31))

# ------------------------------------------------------------------
# Seen to fail
# ------------------------------------------------------------------

# Passes only when the floorplan refuses release 3.0's die for a netlist
# whose start would fall under the target, here the synthesized area of
# release 3.1 with a start of 49%
FLOORPLAN_BAD_3.1      = $(G31)/floorplan_damaged

.PHONY: floorplan-die-3.1-damaged

floorplan-die-3.1-damaged: grade-3.1
	@rm -rf $(FLOORPLAN_BAD_3.1) && mkdir -p $(FLOORPLAN_BAD_3.1)
	echo 'set utilization 0.49' > $(FLOORPLAN_BAD_3.1)/start.tcl
	@if python3 flow/floorplan_band.py --netlist $(G31)/synth.v --top $(TOP) --stat $(G31)/reports/synth_stat.rpt \
	        --settings flow/settings_c1g/floorplan.tcl flow/settings_c31g/floorplan.tcl $(FLOORPLAN_BAD_3.1)/start.tcl \
	        --lef $(MACRO_LEFS) --out $(FLOORPLAN_BAD_3.1)/plan.tcl > $(FLOORPLAN_BAD_3.1)/run.log 2>&1; then \
	    cat $(FLOORPLAN_BAD_3.1)/run.log; echo "the floorplan took a die under the start"; exit 1; fi
	@grep 'under the 49.0 % target' $(FLOORPLAN_BAD_3.1)/run.log || \
	    { cat $(FLOORPLAN_BAD_3.1)/run.log; echo "the floorplan failed for another reason"; exit 1; }
	@echo "the floorplan refused the die under the start, as it must"

# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------

# Floorplan of release 3.1 without wires, every macro named, and the
# congestion map of its own global route (make release-3.1-pictures)
RELEASE_3_1_PICTURE    = runs/btbc31_floorplan.png

.PHONY: release-3.1-pictures

release-3.1-pictures: $(RELEASE_3_1_PICTURE)
	cp $(G31)/placed.png runs/btbc31_placed.png
	cp $(G31)/routed.png runs/btbc31_layout.png
	$(G31_MAKE) congestion-map CONGESTION_MAP_OUT=runs/btbc31_congestion

$(RELEASE_3_1_PICTURE): $(G31)/final.odb flow/floorplan_picture.py
	$(PYTHON_EXE) flow/floorplan_picture.py --def $(G31)/final.def \
	    --lef $(call VT_LEFS,LVT SLVT) $(MACRO_LEFS) --out $@
