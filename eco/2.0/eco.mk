# ------------------------------------------------------------------
# eco.mk  release 2.0, the 1 GHz grade by a full flow
# ------------------------------------------------------------------

G20                = build/btb_1g
GRADE_2.0          = 1g
RELEASE_2_0_SHA256 = 4cf6faba227d357f7b6646cc67e8e73c01d48286d52ac7706d14eb3a2a839780

# The GDS holds the time of its writing, so its sha256 is taken with the
# write dates set to zero (checks/gds_digest.py)
RELEASE_2_0_GDS_DIGEST = 23b54bf58ff4ba97f3de5315f1df41208bd019f89d2de5154930d776e517de32

$(eval $(call release_config,2.0,btb_1g,$(G20)))
GRADE_btb_1g       = 1g
HOLD_BASE_$(G20)   = $(G20)
RELEASE_CHECKS_btb_1g = grade-2.0-checks release-2.0-damaged release-2.0-gds-damaged

# Release 1.2's sources with the grade's own patches
$(eval $(call eco_source,$(G20),eco/1.1 eco/1.2 eco/2.0))

# The full flow of the grade, in the grade's build folder
G20_MAKE           = $(MAKE) --no-print-directory GRADE=1g BUILD_DIR=$(G20) RTL_DIR=$(G20)/src/rtl THREADS=8

.PHONY: release-2.0 grade-2.0 grade-2.0-checks

grade-2.0: $(G20)/design.json $(TECH_LEF)
	$(G20_MAKE) rebuild

release-2.0: grade-2.0
	echo "$(RELEASE_2_0_SHA256)  $(G20)/final.def" | sha256sum --check
	python3 checks/gds_digest.py $(G20)/final.gds --expect $(RELEASE_2_0_GDS_DIGEST)

# Checks of the grade's own netlist and floorplan that the 850 MHz
# releases run once on the frozen design
grade-2.0-checks: $(G20)/design.json
	$(G20_MAKE) equiv floorplan-check reset-x
