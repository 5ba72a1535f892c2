# Test case targets

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
CASES_DIR := $(MODEL_DIR)/../tests/cases
PYTHON ?= python3

.PHONY: cases model-test

cases:
	$(PYTHON) $(MODEL_DIR)/gen_cases.py --out $(CASES_DIR)

model-test:
	$(PYTHON) $(MODEL_DIR)/test_model.py
