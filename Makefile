CONFIG := signoff/daqing_prs.toml
SIGNOFF_CORES ?= 8

.PHONY: ci function mutants early cases check-model mutant-proofs

ci: function mutants ci-flow early check-scripts

include flow/flow.mk
-include flow/backend.mk
-include flow/handoff.mk

# lock, design and bench on the RTL
function:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/function

mutants:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only mutants,coverage --out build/signoff/mutants

# constraints and taps on the placed database
early: $(FLOW_BUILD)/3_place.odb
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_BUILD)/3_place.odb --out build/signoff/early

# the reference model's vectors, beside the locked set that the bench reads
cases:
	python3 model/make_cases.py build/cases

check-model:
	python3 model/test_prs_model.py

# proofs of the surviving mutants and the controls that must fail, three at a time
FORMAL_BUILD ?= build/formal

mutant-proofs:
	python3 tests/formal/mutant_proofs.py --build $(FORMAL_BUILD) -j 3
