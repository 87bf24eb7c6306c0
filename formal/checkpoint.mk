# ------------------------------------------------------------------
# checkpoint.mk  proof of the checkpoint enable mutant
# ------------------------------------------------------------------

CHECKPOINT_PROOF        = formal/checkpoint/prove.sh
CHECKPOINT_DIR          = build/formal/checkpoint/$(subst /,_,$(patsubst %/,%,$(RTL_DIR)))
CHECKPOINT_LIMIT        = 900
CHECKPOINT_OUTPUT_LIMIT = 600

MUTANT_EQUIV_DIR        = build/mutant_equiv
MUTANT_EQUIV_WALL       = 1200

.PHONY: proof-checkpoint proof-checkpoint-damaged proof-checkpoint-damaged-room \
        proof-checkpoint-damaged-output mutant-equiv

# ------------------------------------------------------------------
# Proof by induction
# ------------------------------------------------------------------

# Mutant 100 of the default draw, checkpoint 25's write enable stuck
# at 1, against the design's return stack. RTL_DIR picks the release.
proof-checkpoint:
	env RTL_DIR=$(RTL_DIR) WORK=$(CHECKPOINT_DIR) PROOF_LIMIT=$(CHECKPOINT_LIMIT) $(CHECKPOINT_PROOF) proof

# Both damaged copies must end with a counterexample. Under make -j the
# two runs share the job slots.
proof-checkpoint-damaged: proof-checkpoint-damaged-room proof-checkpoint-damaged-output

# Issue room that lets a 33rd block in flight, caught by the invariants
proof-checkpoint-damaged-room:
	env RTL_DIR=$(RTL_DIR) WORK=$(CHECKPOINT_DIR)_damaged PROOF_LIMIT=$(CHECKPOINT_LIMIT) $(CHECKPOINT_PROOF) damaged

# Checkpoint 1 also written in every cycle, caught by an output check
proof-checkpoint-damaged-output:
	env RTL_DIR=$(RTL_DIR) WORK=$(CHECKPOINT_DIR)_damaged_output PROOF_LIMIT=$(CHECKPOINT_OUTPUT_LIMIT) $(CHECKPOINT_PROOF) damaged_output

# ------------------------------------------------------------------
# Equivalence of the whole block from reset
# ------------------------------------------------------------------

# The equivalence tool gave no answer on this mutant, so the proof
# above stands in for it
mutant-equiv: $(TECH_LEF)
	env RTL_DIR=$(RTL_DIR) WORK=$(MUTANT_EQUIV_DIR) THREADS=4 EQUIV_WALL=$(MUTANT_EQUIV_WALL) \
	    SYNTH_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_SDC=$(FUNC_SDC) \
	    $(MUTANT_EQUIV_RUN)
