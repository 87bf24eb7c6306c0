# ------------------------------------------------------------------
# bank.mk  proofs of one hit, typed slots and power measures
# ------------------------------------------------------------------

RTL_DIR            ?= rtl
BANK_PROOF          = formal/bank/run_proof.sh
BANK_PROOF_DIR      = build/formal/bank/$(subst /,_,$(patsubst %/,%,$(RTL_DIR)))

.PHONY: proof-bank proof-bank-damaged

# Mutants 21 of seed 2 and 107 of seed 4 against the banks and the update
# engine. Both proofs must close by k-induction, so an undecided or
# timed-out proof fails. RTL_DIR picks the release.
proof-bank:
	$(BANK_PROOF) --rtl $(RTL_DIR) --work $(BANK_PROOF_DIR)/proof

# Each proof must end with a counterexample on its damaged copy of the
# update engine
proof-bank-damaged:
	$(BANK_PROOF) --damaged --rtl $(RTL_DIR) --work $(BANK_PROOF_DIR)/damaged

.PHONY: proof-bank-engine proof-bank-engine-damaged

# The engine copy of mutant 107 without the resynchronization after a
# write of another set. The slot types are proved on the design alone,
# and the copy against the engine with every set free but for that lemma.
proof-bank-engine:
	$(BANK_PROOF) --engine --rtl $(RTL_DIR) --work $(BANK_PROOF_DIR)/engine

# Without the lemma the copies must end in a counterexample
proof-bank-engine-damaged:
	$(BANK_PROOF) --engine --damaged --rtl $(RTL_DIR) --work $(BANK_PROOF_DIR)/engine_damaged

.PHONY: proof-measures proof-measures-damaged

# Release 3.1's power measures in the bank harness. Without RTL_DIR on
# the command line they take 3.1's patched copy, which they make first.
MEASURES_DEFAULT_DIR = build/btbc31_1g/src/rtl
MEASURES_RTL_DIR     = $(if $(filter command line environment,$(origin RTL_DIR)),$(RTL_DIR),$(MEASURES_DEFAULT_DIR))
MEASURES_SOURCES     = $(if $(filter $(MEASURES_DEFAULT_DIR),$(MEASURES_RTL_DIR)),build/btbc31_1g/design.json)
MEASURES_DIR         = build/formal/measures/$(subst /,_,$(patsubst %/,%,$(MEASURES_RTL_DIR)))

# No lookup read that F1 discards, no write of an unchanged row and no
# slot read of another way for an update with the hit bit set, by
# k-induction. An RTL without the measures fails.
proof-measures:
	$(if $(MEASURES_SOURCES),$(MAKE) --no-print-directory $(MEASURES_SOURCES))
	$(BANK_PROOF) --measures --rtl $(MEASURES_RTL_DIR) --work $(MEASURES_DIR)/proof

# Each measure turned off or made wrong must end with a counterexample
proof-measures-damaged:
	$(if $(MEASURES_SOURCES),$(MAKE) --no-print-directory $(MEASURES_SOURCES))
	$(BANK_PROOF) --measures --damaged --rtl $(MEASURES_RTL_DIR) --work $(MEASURES_DIR)/damaged
