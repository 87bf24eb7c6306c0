# ------------------------------------------------------------------
# eco.mk  release 1.4, release 1.3 with the strengthened bench
# ------------------------------------------------------------------

# Release 1.4 changes no RTL and no layout. It is release 1.3, the 850 MHz
# grade on release 2.0's masks, with its configuration
# (signoff/btb_1_3.toml), signed off again with the testbench of this
# checkout and the proofs of the surviving mutants on its patched copy.
RELEASE_DIR_1.4    = $(R13)
RELEASE_1_4_SHA256 = $(RELEASE_1_3_SHA256)
RELEASE_1_4_GDS_DIGEST = $(RELEASE_1_3_GDS_DIGEST)
GRADE_1.4          = $(GRADE_1.3)

.PHONY: release-1.4

release-1.4: release-1.3
	$(MAKE) --no-print-directory $(MUTANT_PROOFS) RTL_DIR=$(R13)/src/rtl
