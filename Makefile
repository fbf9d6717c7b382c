SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/match_slice.toml

.PHONY: all ci test-model bench mutants signoff clean

all: bench

-include model/model.mk
-include flow/flow.mk
-include flow/backend.mk
-include eco/eco.mk
-include scripts/checks.mk
-include flow/views.mk
-include flow/top/top.mk
-include flow/correlate.mk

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
# Both revisions from a clean checkout: the base to GDS, its whole sign-off run and the project's own checks of it;
# then the ECO on the base's routed database (it reads the base sign-off's extraction), its whole sign-off run, the
# hand-off views of both and the ECO's own checks. Every part runs even when an earlier one fails, and any failure
# fails the target. The sign-off runs have the machine to themselves, so they take more threads than a flow stage.
SIGNOFF_ECO_CONFIG := signoff/match_slice_eco.toml
SIGNOFF_THREADS ?= 12
# SIGNOFF_FLAGS=--release makes both sign-off runs release runs.
SIGNOFF_FLAGS ?=

signoff: gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out build/signoff/match_slice || status=1; \
	$(MAKE) --no-print-directory checks checks-bad || status=1; \
	$(MAKE) --no-print-directory eco && \
	signoff run $(SIGNOFF_ECO_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out build/signoff/match_slice_eco || status=1; \
	$(MAKE) --no-print-directory views views-bad || status=1; \
	$(MAKE) --no-print-directory checks-eco checks-eco-bad || status=1; \
	exit $$status

clean:
	rm -rf build/*
