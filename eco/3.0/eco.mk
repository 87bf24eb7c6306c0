# ------------------------------------------------------------------
# eco.mk  release 3.0, the compact derivative in both grades
# ------------------------------------------------------------------

# The layout is closed by a full flow at 1 GHz (btbc_1g) and the same
# files are signed off again at 850 MHz (btbc), as releases 2.0 and 1.3
# share one mask set.
G30                    = build/btbc_1g
C30                    = build/btbc
RELEASE_3_0_SHA256     = c395a502ac579776e1e3e0f91e52cacfa25f2444d0e32d461ffcaf613ec54abd
RELEASE_3_0_GDS_DIGEST = ef47eb016c208a3ef502191dbf8ea8f7b78ad063709e480601863507512152ce

$(eval $(call release_config,3.0,btbc_1g,$(G30)))
GRADE_3.0              = c1g
GRADE_btbc_1g          = c1g
HOLD_BASE_$(G30)       = $(G30)
RELEASE_CHECKS_btbc_1g = grade-3.0-checks release-3.0-damaged release-3.0-gds-damaged mutant-proofs-3.0 \
                         floorplan-check-3.0-damaged power-sources-3.0-damaged bench-bound-checks-3.0-damaged

# Release 1.2's sources with the 1 GHz clock and the derivative's memories
$(eval $(call eco_source,$(G30),eco/1.1 eco/1.2 eco/2.0 eco/3.0))

# The 850 MHz grade on the same files
SIGNOFF_CONFIGS       += btbc
LAYOUT_btbc            = $(C30)
DESIGN_btbc            = $(C30)/design.json
SOURCE_btbc            = $(C30)/src
GRADE_btbc             = c1g_at_850
HOLD_BASE_$(C30)       = $(G30)
RELEASE_CHECKS_btbc    = release-3.0-copy-damaged

$(eval $(call eco_source,$(C30),eco/1.1 eco/1.2 eco/3.0))

# ------------------------------------------------------------------
# Layout and copy
# ------------------------------------------------------------------

G30_MAKE               = $(MAKE) --no-print-directory GRADE=c1g BUILD_DIR=$(G30) RTL_DIR=$(G30)/src/rtl THREADS=8

# Files of the layout that sign-off, the own checks and the hand-off read
C30_FILES              = final.def final.gds final.odb final.v final_power.v final.spef scan_chains.json
C30_COPY_CHECK         = python3 checks/release_copy.py --files $(C30_FILES) --clock clk 1.176

.PHONY: release-3.0 grade-3.0 grade-3.0-checks release-3.0-copy-damaged mutant-proofs-3.0 handoff-3.0

grade-3.0: $(G30)/design.json $(TECH_LEF)
	$(G30_MAKE) rebuild

# The 1 GHz configuration holds the pin order to release 2.0's final DEF,
# so release 2.0 is built too
release-3.0: grade-3.0 release-2.0 $(C30)/design.json
	@mkdir -p $(C30)
	@for file in $(C30_FILES); do \
	    cmp -s $(G30)/$$file $(C30)/$$file || cp $(G30)/$$file $(C30)/$$file || exit 1; \
	done
	$(C30_COPY_CHECK) --source $(G30) --copy $(C30)
	echo "$(RELEASE_3_0_SHA256)  $(G30)/final.def" | sha256sum --check
	python3 checks/gds_digest.py $(G30)/final.gds --expect $(RELEASE_3_0_GDS_DIGEST)

# Checks of the derivative's netlist and floorplan
grade-3.0-checks: $(G30)/design.json
	$(G30_MAKE) equiv floorplan-check reset-x power-sources

# Passes only when the copy check fails on a scratch copy of the 850 MHz
# grade with one RTL line and the final netlist changed, and names both
C30_BAD                = $(C30)/copy_damaged

release-3.0-copy-damaged: $(C30)/design.json
	@rm -rf $(C30_BAD) && mkdir -p $(C30_BAD)
	cp -r $(C30)/src $(C30_BAD)/src
	@for file in $(C30_FILES); do cp $(C30)/$$file $(C30_BAD)/$$file; done
	sed -i '0,/^module /s//module  /' $(C30_BAD)/src/rtl/sram_tag.sv
	echo '// damaged' >> $(C30_BAD)/final.v
	@if $(C30_COPY_CHECK) --source $(G30) --copy $(C30_BAD) > $(C30_BAD)/check.log; then \
	    cat $(C30_BAD)/check.log; echo "the copy check passed a damaged copy"; exit 1; fi
	@for fault in 'src/rtl/sram_tag.sv: differs' 'final.v: .* is not byte for byte'; do \
	    grep -q "$$fault" $(C30_BAD)/check.log || { cat $(C30_BAD)/check.log; echo "missed: $$fault"; exit 1; }; done
	@grep '^release_copy: FAIL' $(C30_BAD)/check.log
	@echo "the copy check failed on the damaged copy, as it must"

# ------------------------------------------------------------------
# Proofs and hand-off
# ------------------------------------------------------------------

mutant-proofs-3.0: $(G30)/design.json
	$(MAKE) --no-print-directory -j 4 $(MUTANT_PROOFS) $(MUTANT_PROOFS_DAMAGED) $(SPLIT_PROOFS) $(SPLIT_PROOFS_DAMAGED) \
	    RTL_DIR=$(G30)/src/rtl

# Views of both grades, each with its own clock
handoff-3.0: release-3.0
	$(MAKE) --no-print-directory handoff-views LAYOUT_DIR=$(G30) GRADE=c1g
	$(MAKE) --no-print-directory handoff-views LAYOUT_DIR=$(C30) GRADE=c1g_at_850

# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------

# Floorplan of the derivative, without wires, every macro named, beside
# the 1 GHz grade's (make readme-picture)
DERIVATIVE_PICTURE     = runs/btbc_floorplan.png

.PHONY: derivative-picture

derivative-picture: $(DERIVATIVE_PICTURE)

$(DERIVATIVE_PICTURE): $(G30)/final.odb flow/floorplan_picture.py
	$(PYTHON_EXE) flow/floorplan_picture.py --def $(G30)/final.def \
	    --lef $(call VT_LEFS,LVT SLVT) $(MACRO_LEFS) --out $@

# ------------------------------------------------------------------
# Bench with the bound checks
# ------------------------------------------------------------------

# Every run of the design description in the simulator with the bound
# checks compiled in, on the derivative's RTL at both grades' clocks
.PHONY: bench-bound-checks-3.0

bench-bound-checks-3.0: $(G30)/design.json
	$(call bench_bound_checks,$(G30))

# ------------------------------------------------------------------
# Seen to fail
# ------------------------------------------------------------------

# Passes only when the bench run above stops on a copy of the derivative's
# sources whose high tag macro is written with the low half of the row
BENCH_BAD_3.0          = $(G30)/bench_damaged

.PHONY: bench-bound-checks-3.0-damaged floorplan-check-3.0-damaged power-sources-3.0-damaged

bench-bound-checks-3.0-damaged: $(G30)/design.json
	@rm -rf $(BENCH_BAD_3.0) && mkdir -p $(BENCH_BAD_3.0)
	cp -r $(G30)/src $(BENCH_BAD_3.0)/src
	sed -i 's/\.wd_in   (write_data\[127:64\])/.wd_in   (write_data[63:0])/' $(BENCH_BAD_3.0)/src/rtl/sram_tag.sv
	@! cmp -s $(G30)/src/rtl/sram_tag.sv $(BENCH_BAD_3.0)/src/rtl/sram_tag.sv || { echo "damage not planted"; exit 1; }
	@if (cd $(BENCH_BAD_3.0)/src && BENCH_OUT=$(abspath $(BENCH_BAD_3.0))/tb PENDING=$(CURDIR)/signoff/pending \
	        SIM_RUN="$(SIM_RUN)" tb/run_bench.sh --simulator +test=directed +period_ns=1.000) > $(BENCH_BAD_3.0)/run.log 2>&1; then \
	    tail -5 $(BENCH_BAD_3.0)/run.log; echo "the bench passed a damaged tag memory"; exit 1; fi
	@grep -m 3 -E 'ERROR|fail' $(BENCH_BAD_3.0)/run.log
	@echo "the bench stopped the damaged tag memory, as it must"

# Passes only when the derivative's floorplan settings fail release 2.0's
# placed layout on its macro count (eight of the derivative's kind) and
# its 44.2% start
floorplan-check-3.0-damaged: release-2.0
	@mkdir -p $(G30)/floorplan_damaged
	@if python3 checks/floorplan_check.py --def $(G20)/5_place.def --floorplan-def $(G20)/1_floorplan.def \
	        --settings $(SETTINGS) --floorplan flow/settings_c1g/floorplan.tcl \
	        --lef $(call VT_LEFS,LVT SLVT) $(MACRO_LEFS) > $(G30)/floorplan_damaged/check.log; then \
	    cat $(G30)/floorplan_damaged/check.log; echo "the floorplan check passed release 2.0 as the derivative"; exit 1; fi
	@for fault in '8 macros, not 12' 'under the 48.0 % start'; do \
	    grep -q "$$fault" $(G30)/floorplan_damaged/check.log || { cat $(G30)/floorplan_damaged/check.log; echo "missed: $$fault"; exit 1; }; done
	@grep '^FAIL' $(G30)/floorplan_damaged/check.log | grep -v keep-out
	@echo "the floorplan check failed release 2.0's layout as the derivative, as it must"

# Passes only when the feed points written from the common grid settings
# alone (the points of the released outline) differ from the derivative's
# committed points, and settings without the feed pattern are refused
power-sources-3.0-damaged: grade-3.0
	@mkdir -p $(G30)/power_sources_damaged
	python3 scripts/power_sources.py $(G30)/1_floorplan.def --settings $(SETTINGS)/pdn.tcl --name btbc.power.toml \
	    --out $(G30)/power_sources_damaged/released.toml
	@if diff -q $(G30)/power_sources_damaged/released.toml signoff/btbc.power.toml; then \
	    echo "the feed-point comparison passed the released outline's points"; exit 1; fi
	grep -v '^set vss_feed_offset ' $(SETTINGS)/pdn.tcl > $(G30)/power_sources_damaged/no_pattern.tcl
	@if python3 scripts/power_sources.py $(G30)/1_floorplan.def --settings $(G30)/power_sources_damaged/no_pattern.tcl \
	        --out $(G30)/power_sources_damaged/one.toml 2> $(G30)/power_sources_damaged/one.log; then \
	    echo "the feed-point generator took settings without the feed pattern"; exit 1; fi
	@cat $(G30)/power_sources_damaged/one.log
	@echo "the feed-point comparison and the generator refused the damaged inputs, as they must"
