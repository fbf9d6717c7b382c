SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/match_slice.toml

.PHONY: all ci test-model bench mutants signoff clean

all: bench

-include model/model.mk
-include flow/flow.mk
-include flow/backend.mk
-include scripts/checks.mk
-include flow/views.mk

# FUNCTION
test-model:
	python3 -m pytest -q model

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

# CI
# Function checks with coverage (from RTL freeze on), the flow through global placement with its own checks, and the early sign-off on that database.
ci: test-model
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function
	$(MAKE) --no-print-directory flow-ci
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_GLOBAL_PLACED) -j 8 --out build/signoff/ci_early

# SIGN-OFF
# Everything from a clean checkout to GDS, the whole sign-off run and the project's own checks. Both parts run
# even when the first fails, and either failure fails the target.
signoff: gds
	signoff run $(SIGNOFF_CONFIG) -j $(PNR_THREADS) --out build/signoff/match_slice; status=$$?; \
	$(MAKE) --no-print-directory checks checks-bad || status=1; exit $$status

clean:
	rm -rf build/*
