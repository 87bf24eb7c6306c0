# ------------------------------------------------------------------
# ports.mk  port miter of releases 3.0 and 3.1
# ------------------------------------------------------------------

# RTL_DIR picks the new release. Without it on the command line the
# miter takes release 3.1's patched copy. Both copies are made first,
# and making release 3.0's design description only patches its sources.
PORTS_DEFAULT_DIR   = build/btbc31_1g/src/rtl
PORTS_RTL_DIR       = $(if $(filter command line environment,$(origin RTL_DIR)),$(RTL_DIR),$(PORTS_DEFAULT_DIR))
PORTS_REFERENCE_DIR = build/btbc_1g/src/rtl
PORTS_PROOF         = formal/ports/run_proof.sh
PORTS_NAME          = $(subst /,_,$(patsubst %/,%,$(PORTS_RTL_DIR)))
PORTS_SOURCES       = build/btbc31_1g/design.json build/btbc_1g/design.json
PORTS_MUTANTS       = 24 99a 99b 26a 26b

.PHONY: proof-ports proof-ports-damaged proof-ports-mutants

# Every port equal to release 3.0's in every cycle, by k-induction
proof-ports:
	$(MAKE) --no-print-directory $(PORTS_SOURCES)
	$(PORTS_PROOF) --rtl $(PORTS_RTL_DIR) --reference $(PORTS_REFERENCE_DIR) \
	    --work build/formal/ports/$(PORTS_NAME)/proof

# Each damaged copy of the new release must end with a counterexample
proof-ports-damaged:
	$(MAKE) --no-print-directory $(PORTS_SOURCES)
	$(PORTS_PROOF) --damaged --rtl $(PORTS_RTL_DIR) --reference $(PORTS_REFERENCE_DIR) \
	    --work build/formal/ports/$(PORTS_NAME)/damaged

# Ports of every surviving mutant equal to release 3.0's
proof-ports-mutants:
	$(MAKE) --no-print-directory $(PORTS_SOURCES)
	$(PORTS_PROOF) $(foreach mutant,$(PORTS_MUTANTS),--mutant $(mutant)) \
	    --rtl $(PORTS_RTL_DIR) --reference $(PORTS_REFERENCE_DIR) \
	    --work build/formal/ports/$(PORTS_NAME)/mutants
