# ------------------------------------------------------------------
# bank.mk  proofs of one hit per set and typed slots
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
