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
RELEASE_CHECKS_btb_1_3 = release-1.3-damaged release-1.3-gds-damaged release-1.3-copy-damaged

# Release 1.2's sources, whose design description gives clk at 1.176 ns.
# Release 2.0's sources differ from them only in that clock, which the
# release rule checks (checks/release_copy.py).
$(eval $(call eco_source,$(R13),eco/1.1 eco/1.2))

# Files of release 2.0's layout that sign-off, the own checks and the
# hand-off read. A file is copied only where it differs, so that the views
# made from an unchanged copy stay up to date.
R13_FILES              = final.def final.gds final.odb final.v final_power.v final.spef scan_chains.json

# The copy, its sources and its design description against release 2.0
R13_COPY_CHECK         = python3 checks/release_copy.py --files $(R13_FILES) --clock clk 1.176

.PHONY: release-1.3 release-1.3-copy-damaged

release-1.3: release-2.0 $(R13)/design.json
	@mkdir -p $(R13)
	@for file in $(R13_FILES); do \
	    cmp -s $(G20)/$$file $(R13)/$$file || cp $(G20)/$$file $(R13)/$$file || exit 1; \
	done
	$(R13_COPY_CHECK) --source $(G20) --copy $(R13)
	echo "$(RELEASE_1_3_SHA256)  $(R13)/final.def" | sha256sum --check
	python3 checks/gds_digest.py $(R13)/final.gds --expect $(RELEASE_1_3_GDS_DIGEST)

# Passes only when the copy check fails on a scratch copy of release 1.3
# with one RTL line, one field of the design description and the final
# netlist changed, and names all three
R13_BAD                = $(R13)/copy_damaged

release-1.3-copy-damaged: $(R13)/design.json
	@rm -rf $(R13_BAD) && mkdir -p $(R13_BAD)
	cp -r $(R13)/src $(R13_BAD)/src
	@for file in $(R13_FILES); do cp $(R13)/$$file $(R13_BAD)/$$file; done
	sed -i '0,/^module /s//module  /' $(R13_BAD)/src/rtl/btb.sv
	python3 -c 'import json, sys; path = sys.argv[1]; design = json.load(open(path)); design["top"] += "_damaged"; \
	    json.dump(design, open(path, "w"), indent=2)' $(R13_BAD)/src/design.json
	echo '// damaged' >> $(R13_BAD)/final.v
	@if $(R13_COPY_CHECK) --source $(G20) --copy $(R13_BAD) > $(R13_BAD)/check.log; then \
	    cat $(R13_BAD)/check.log; echo "the copy check passed a damaged copy"; exit 1; fi
	@for fault in 'src/rtl/btb.sv: differs' 'design.json: field top differs' 'final.v: .* is not byte for byte'; do \
	    grep -q "$$fault" $(R13_BAD)/check.log || { cat $(R13_BAD)/check.log; echo "missed: $$fault"; exit 1; }; done
	@grep '^release_copy: FAIL' $(R13_BAD)/check.log
	@echo "the copy check failed on the damaged copy, as it must"
