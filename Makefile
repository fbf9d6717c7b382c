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

clean:
	rm -rf build/*
