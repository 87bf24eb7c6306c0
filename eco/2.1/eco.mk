# ------------------------------------------------------------------
# eco.mk  release 2.1, release 2.0 with the strengthened bench
# ------------------------------------------------------------------

# Release 2.1 changes no RTL and no layout. It is release 2.0's layout,
# sources and configuration (signoff/btb_1g.toml), signed off again with
# the testbench of this checkout and the proofs of the surviving mutants
# on the grade's patched copy.
RELEASE_DIR_2.1    = $(G20)
RELEASE_2_1_SHA256 = $(RELEASE_2_0_SHA256)
RELEASE_2_1_GDS_DIGEST = $(RELEASE_2_0_GDS_DIGEST)
GRADE_2.1          = $(GRADE_2.0)

.PHONY: release-2.1

release-2.1: release-2.0
	$(MAKE) --no-print-directory $(MUTANT_PROOFS) RTL_DIR=$(G20)/src/rtl
