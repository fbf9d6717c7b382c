# TESTBENCH CASES

MODEL_PYTHON ?= python3

.PHONY: cases

cases:
	$(MODEL_PYTHON) model/gen_cases.py --out tests/cases
