# ------------------------------------------------------------------
# eco.mk  release 1.3, the 850 MHz grade on the masks of release 2.0
# ------------------------------------------------------------------

# Release 1.3 builds no layout of its own. It takes release 2.0's final
# layout unchanged and is signed off at the 850 MHz grade's clock, so that
# one mask set serves both speed grades.
R13                    = build/btb_1_3
RELEASE_1_3_SHA256     = $(RELEASE_2_0_SHA256)
RELEASE_1_3_GDS_DIGEST = $(RELEASE_2_0_GDS_DIGEST)

$(eval $(call release_config,1.3,btb_1_3,$(R13)))
GRADE_1.3              = 1g_at_850
GRADE_btb_1_3          = 1g_at_850
HOLD_BASE_$(R13)       = $(G20)
RELEASE_CHECKS_btb_1_3 = release-1.3-damaged release-1.3-gds-damaged

# Release 1.2's sources, whose design description gives clk at 1.176 ns.
# Release 2.0's sources differ from them only in that clock, which the
# release rule checks.
$(eval $(call eco_source,$(R13),eco/1.1 eco/1.2))

# Files of release 2.0's layout that sign-off, the own checks and the
# hand-off read. A file is copied only where it differs, so that the views
# made from an unchanged copy stay up to date.
R13_FILES              = final.def final.gds final.odb final.v final_power.v final.spef scan_chains.json

.PHONY: release-1.3

release-1.3: release-2.0 $(R13)/design.json
	diff -r -x design.json $(G20)/src $(R13)/src
	@python3 -c 'import json, sys; old, new = (json.load(open(path)) for path in sys.argv[1:]); \
	    clocks = new.pop("clocks"); old.pop("clocks"); \
	    sys.exit(None if old == new and clocks == [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}] \
	        else "the design descriptions differ in more than clk, or clk is not at 1.176 ns")' \
	    $(G20)/src/design.json $(R13)/src/design.json
	@echo "$(R13)/src: release 2.0's sources with clk at 1.176 ns"
	@mkdir -p $(R13)
	@for file in $(R13_FILES); do \
	    cmp -s $(G20)/$$file $(R13)/$$file || cp $(G20)/$$file $(R13)/$$file || exit 1; \
	done
	@for file in $(R13_FILES); do cmp $(G20)/$$file $(R13)/$$file || exit 1; done
	@echo "$(R13): $(R13_FILES) byte for byte those of $(G20)"
	echo "$(RELEASE_1_3_SHA256)  $(R13)/final.def" | sha256sum --check
	python3 checks/gds_digest.py $(R13)/final.gds --expect $(RELEASE_1_3_GDS_DIGEST)
