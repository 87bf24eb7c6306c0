# ------------------------------------------------------------------
# eco.mk  patched sources, synthesis and stages of every ECO
# ------------------------------------------------------------------

# Frozen sources that the patches of an ECO apply to
ECO_FROZEN_FILES := $(sort $(shell find rtl model tb tests -type f ! -name '*.pyc')) design.json

# Patches of the folders $(1), in the order given and by name within one
ECO_PATCHES     = $(foreach folder,$(1),$(sort $(wildcard $(folder)/*.patch)))

# ------------------------------------------------------------------
# Stage runner
# ------------------------------------------------------------------

# Runs stage $(2) of the ECO in folder $(1) into its log and keeps its time
define eco_stage
	@mkdir -p $(1)/reports $(1)/logs
	@echo "== $(2)"
	@start=$$(date +%s); \
	if $(3) > $(1)/logs/$(2).log 2>&1; then \
	    echo "$(2) $$(( $$(date +%s) - start )) s" >> $(1)/logs/times.txt; \
	else \
	    tail -40 $(1)/logs/$(2).log; echo "$(2) failed, see $(1)/logs/$(2).log"; exit 1; \
	fi
endef

# ------------------------------------------------------------------
# Bench of a patched copy
# ------------------------------------------------------------------

# Every run of the design description of the copy in folder $(1) in the
# simulator with the bound checks compiled in, at 1.000 and 1.176 ns
define bench_bound_checks
	@runs=$$(python3 -c 'import json, sys; print(" ".join(run.replace(" ", ",") for run in \
	        json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1)/src/design.json) && test -n "$$runs" || \
	    { echo "no bench runs in $(1)/src/design.json"; exit 1; }; \
	for period in 1.000 1.176; do for run in $$runs; do \
	    echo "== $$run at $$period ns"; \
	    (cd $(1)/src && BENCH_OUT=$(abspath $(1))/tb_bound_checks_$$period PENDING=$(CURDIR)/signoff/pending \
	        SIM_RUN="$(SIM_RUN)" tb/run_bench.sh --simulator $$(echo $$run | tr , ' ') +period_ns=$$period) || exit 1; \
	done; done
endef

# ------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------

# Release $(1), laid out in the build folder $(3) and signed off with
# signoff/$(2).toml, which reads the design description and the sources
# of that folder's patched copy
define release_config
RELEASE_DIR_$(1) = $(3)
SIGNOFF_CONFIGS += $(2)
CONFIG_$(1) = $(2)
LAYOUT_$(2) = $(3)
DESIGN_$(2) = $(3)/design.json
SOURCE_$(2) = $(3)/src
endef

# $(1)/src is a copy of the frozen sources with the patches of the folders
# $(2) applied. It is made again only when the content of a frozen file or
# a patch changes. A patch that needs fuzz or is already applied stops the
# copy, since it no longer fits the files it was written against.
#
# Two make calls on one build folder can both decide to remake the copy.
# Each call writes its stamp in a scratch folder of its own and renames it
# into place. The copy is made under a lock on $(1), in a scratch folder
# beside it, and renamed into place whole. The copy it replaces is removed
# only afterwards. $(1)/src.built holds the stamp that the copy was made
# from, and a call that finds it equal to the stamp leaves the copy alone.
# A copy that fails leaves the previous one in place.
define eco_source
$(1)/src.inputs: $(ECO_FROZEN_FILES) $(call ECO_PATCHES,$(2)) FORCE
	@mkdir -p $$(@D) $$(REPORT_DIR) $$(LOG_DIR)
	@scratch=$$$$(mktemp -d $$@.XXXXXX) && trap 'rm -rf $$$$scratch' EXIT && \
	{ sha256sum $$(filter-out FORCE,$$^); echo ''; } > $$$$scratch/inputs && \
	if ! cmp -s $$$$scratch/inputs $$@; then mv $$$$scratch/inputs $$@; fi

$(1)/src/design.json: $(1)/src.inputs
	@set -e; exec 9< $(1); flock 9; \
	if cmp -s $(1)/src.inputs $(1)/src.built && test -f $(1)/src/design.json; then exit 0; fi; \
	scratch=$$$$(mktemp -d $(1)/src.tmp.XXXXXX); trap 'rm -rf $$$$scratch' EXIT; \
	cp $(1)/src.inputs $$$$scratch/built; \
	mkdir $$$$scratch/src; \
	cp --parents $(ECO_FROZEN_FILES) $$$$scratch/src/; \
	for patch in $(call ECO_PATCHES,$(2)); do \
	    echo "patch -p1 < $$$$patch"; \
	    patch -d $$$$scratch/src -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --quiet < $$$$patch \
	        || { echo "$$$$patch does not apply cleanly"; exit 1; }; \
	done; \
	if test -d $(1)/src; then mv -T $(1)/src $$$$scratch/old; fi; \
	mv -T $$$$scratch/src $(1)/src; \
	mv $$$$scratch/built $(1)/src.built

# Sign-off reads the paths of any design.json from the project's root, and
# the bench reads its cases from there too. The copy's own design.json is
# kept as patched, and this one beside it points into the copy and gives
# the bench the copy's case folder.
$(1)/design.json: $(1)/src/design.json flow/eco_design.py
	@scratch=$$$$(mktemp -d $$@.XXXXXX) && trap 'rm -rf $$$$scratch' EXIT && \
	python3 flow/eco_design.py --source $(1)/src --out $$$$scratch/design.json \
	    --bench-define 'CASE_DIR="$(1)/src/tests/cases"' && \
	mv $$$$scratch/design.json $$@

# The patched RTL through the flow's own synthesis rule, in $(1)/synth,
# which is that rule's target in the make that runs it
ifneq ($(1)/synth,$(B))
$(1)/synth/synth.v: $(1)/src/design.json FORCE
	@$$(MAKE) --no-print-directory synth BUILD_DIR=$(1)/synth RTL_DIR=$(1)/src/rtl
endif
endef

# ------------------------------------------------------------------
# Patch that no longer applies
# ------------------------------------------------------------------

# Passes only when the copy stops on the patches of the newest release with
# one context line of a hunk changed, and leaves no copy behind
ECO_PATCH_BAD         = build/eco_patch_apply_damaged
ECO_PATCH_BAD_FOLDERS = $(addprefix eco/,$(filter-out $(NEWEST_RELEASE),$(ECO_RELEASES))) $(ECO_PATCH_BAD)/patches
ECO_PATCH_BAD_SOURCE  = $(firstword $(call ECO_PATCHES,eco/$(NEWEST_RELEASE)))
ECO_PATCH_BAD_FILE    = $(ECO_PATCH_BAD)/patches/$(notdir $(ECO_PATCH_BAD_SOURCE))

$(eval $(call eco_source,$(ECO_PATCH_BAD),$(ECO_PATCH_BAD_FOLDERS)))

.PHONY: eco-patch-apply-damaged

# The sub-make whose failure is the test. The line that calls it does not
# name make's own variable, so that make -n prints it and does not run it.
ECO_PATCH_BAD_MAKE    = $(MAKE) --no-print-directory

eco-patch-apply-damaged:
	@rm -rf $(ECO_PATCH_BAD) && mkdir -p $(ECO_PATCH_BAD)/patches
	cp $(call ECO_PATCHES,eco/$(NEWEST_RELEASE)) $(ECO_PATCH_BAD)/patches/
	awk '!damaged && hunk && /^ / {$$0 = $$0 " damaged"; damaged = 1} /^@@/ {hunk = 1} {print}' \
	    $(ECO_PATCH_BAD_SOURCE) > $(ECO_PATCH_BAD_FILE)
	@! cmp -s $(ECO_PATCH_BAD_SOURCE) $(ECO_PATCH_BAD_FILE) || { echo "damage not planted"; exit 1; }
	@if $(ECO_PATCH_BAD_MAKE) $(ECO_PATCH_BAD)/src/design.json > $(ECO_PATCH_BAD)/run.log 2>&1; then \
	    cat $(ECO_PATCH_BAD)/run.log; echo "the copy was made with a damaged patch"; exit 1; fi
	@grep '^$(ECO_PATCH_BAD_FILE) does not apply cleanly' $(ECO_PATCH_BAD)/run.log || \
	    { tail -5 $(ECO_PATCH_BAD)/run.log; echo "the copy failed for another reason"; exit 1; }
	@for path in $(ECO_PATCH_BAD)/src $(ECO_PATCH_BAD)/src.built $(ECO_PATCH_BAD)/src.tmp.*; do \
	    if test -e $$path; then echo "the failed copy left $$path behind"; exit 1; fi; \
	done
	@echo "the copy stopped on the damaged hunk, as it must"
