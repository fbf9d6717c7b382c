SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/match_slice.toml

.PHONY: all ci test-model bench mutants signoff-early clean

all: bench

-include model/model.mk
-include flow/flow.mk
-include scripts/checks.mk

# FUNCTION
test-model:
	python3 -m pytest -q model

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

# CI
# Function checks, the flow through global placement with its own checks, and the early sign-off on that database.
ci: test-model
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j 8 --out build/signoff/ci_function
	$(MAKE) --no-print-directory flow-ci
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_GLOBAL_PLACED) -j 8 --out build/signoff/ci_early

clean:
	rm -rf build/*
