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
# Patched copy
# ------------------------------------------------------------------

# $(1)/src is a copy of the frozen sources with the patches of the folders
# $(2) applied. It is made again only when the content of a frozen file or
# a patch changes. A patch that needs fuzz or is already applied stops the
# copy, since it no longer fits the files it was written against.
define eco_source
$(1)/src.inputs: $(ECO_FROZEN_FILES) $(call ECO_PATCHES,$(2)) FORCE
	$$(call stamp)

$(1)/src/design.json: $(1)/src.inputs
	@rm -rf $(1)/src && mkdir -p $(1)/src
	@cp --parents $(ECO_FROZEN_FILES) $(1)/src/
	@for patch in $(call ECO_PATCHES,$(2)); do \
	    echo "patch -p1 < $$$$patch"; \
	    patch -d $(1)/src -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --quiet < $$$$patch \
	        || { echo "$$$$patch does not apply cleanly"; rm -rf $(1)/src; exit 1; }; \
	done

# Sign-off reads the paths of any design.json from the project's root, and
# the bench reads its cases from there too. The copy's own design.json is
# kept as patched, and this one beside it points into the copy and gives
# the bench the copy's case folder.
$(1)/design.json: $(1)/src/design.json flow/eco_design.py
	python3 flow/eco_design.py --source $(1)/src --out $$@ --bench-define 'CASE_DIR="$(1)/src/tests/cases"'

# The patched RTL through the flow's own synthesis rule, in $(1)/synth,
# which is that rule's target in the make that runs it
ifneq ($(1)/synth,$(B))
$(1)/synth/synth.v: $(1)/src/design.json FORCE
	@$$(MAKE) --no-print-directory synth BUILD_DIR=$(1)/synth RTL_DIR=$(1)/src/rtl
endif
endef
