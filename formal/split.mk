# ------------------------------------------------------------------
# split.mk  proofs of the split tag memory and gated macro reads
# ------------------------------------------------------------------

# RTL_DIR picks the release. Without it on the command line the proofs
# take the compact derivative's patched copy, which they make first. The
# split tag memory is compared with release 2.0's tag wrapper.
SPLIT_DEFAULT_DIR   = build/btbc_1g/src/rtl
SPLIT_RTL_DIR       = $(if $(filter command line environment,$(origin RTL_DIR)),$(RTL_DIR),$(SPLIT_DEFAULT_DIR))
SPLIT_REFERENCE_DIR = build/btb_1g/src/rtl
SPLIT_PROOF         = formal/split/run_proof.sh
SPLIT_NAME          = $(subst /,_,$(patsubst %/,%,$(SPLIT_RTL_DIR)))
SPLIT_SOURCES       = $(if $(filter $(SPLIT_DEFAULT_DIR),$(SPLIT_RTL_DIR)),build/btbc_1g/design.json)

.PHONY: proof-split proof-split-damaged proof-gated-read proof-gated-read-damaged

# Two 256x64 macros behind their clock gates against the 256x128 macro:
# equal read data after every enabled edge and equal rows, by k-induction
proof-split:
	$(MAKE) --no-print-directory $(SPLIT_SOURCES) build/btb_1g/design.json
	$(SPLIT_PROOF) split --rtl $(SPLIT_RTL_DIR) --reference $(SPLIT_REFERENCE_DIR) \
	    --work build/formal/split/$(SPLIT_NAME)/proof

# Each damaged tag wrapper must end with a counterexample
proof-split-damaged:
	$(MAKE) --no-print-directory $(SPLIT_SOURCES) build/btb_1g/design.json
	$(SPLIT_PROOF) split --damaged --rtl $(SPLIT_RTL_DIR) --reference $(SPLIT_REFERENCE_DIR) \
	    --work build/formal/split/$(SPLIT_NAME)/damaged

# The lookup and the engine take a bank's results only after an edge at
# which all six of its macros were clocked and enabled
proof-gated-read:
	$(if $(SPLIT_SOURCES),$(MAKE) --no-print-directory $(SPLIT_SOURCES))
	$(SPLIT_PROOF) gated_read --rtl $(SPLIT_RTL_DIR) --work build/formal/gated_read/$(SPLIT_NAME)/proof

# Each damaged block must end with a counterexample
proof-gated-read-damaged:
	$(if $(SPLIT_SOURCES),$(MAKE) --no-print-directory $(SPLIT_SOURCES))
	$(SPLIT_PROOF) gated_read --damaged --rtl $(SPLIT_RTL_DIR) --work build/formal/gated_read/$(SPLIT_NAME)/damaged
