# Bamburgh-CQE

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
LEVELS = cqe_slice cqe_seq cqe_top
LEAD_OUT = build/checks

include flow/flow.mk

.PHONY: help ci bench mutants early model model-faults floorplan-checks

help:
	@echo "make ci               checks of every landing (the README's test command)"
	@echo "make bench            lock, design and bench at every level"
	@echo "make mutants          mutants at every level"
	@echo "make model            protocol models (rumur)"
	@echo "make place-top        synthesis and placement of every level"
	@echo "make early            constraint checks on the placed databases"

# Lock, design rules and the bench, level by level
bench:
	@for level in $(LEVELS); do \
	  echo "bench: $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) --only lock,design,bench \
	    --out $(LEAD_OUT)/$$level.bench || exit 1; \
	done

# Mutants of each level's own modules
mutants:
	@for level in $(LEVELS); do \
	  echo "mutants: $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) --only mutants \
	    --out $(LEAD_OUT)/$$level.mutants || exit 1; \
	done

# Constraints and taps of each level before routing
early: place-slice place-seq
	$(SIGNOFF) run signoff/cqe_slice.toml -j $(SIGNOFF_CORES) --early $(call results,cqe_slice)/3_place.odb \
	  --out $(LEAD_OUT)/cqe_slice.early
	$(SIGNOFF) run signoff/cqe_seq.toml -j $(SIGNOFF_CORES) --early $(call results,cqe_seq)/3_place.odb \
	  --out $(LEAD_OUT)/cqe_seq.early
	$(SIGNOFF) run signoff/cqe_top.toml -j $(SIGNOFF_CORES) --early $(call results,cqe_top)/1_synth.v \
	  --out $(LEAD_OUT)/cqe_top.early

# Protocol models, outside CI
model model-faults:
	$(MAKE) -C model/murphi $@

ci: bench mutants ci-place-slice
