# Truro-PRJ build
SHELL := /bin/bash
.DEFAULT_GOAL := all

PYTHON ?= python3
LEVELS := lane projector

-include flow/flow.mk

# Both levels through placement
.PHONY: all
all:
	$(MAKE) lane-place
	$(MAKE) lane-views
	$(MAKE) projector-place

# Reference cases
.PHONY: cases
cases:
	$(PYTHON) model/gen_cases.py

# Protocol models, outside CI
.PHONY: model
model:
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	bash model/run_models.sh

# Function checks of both levels
.PHONY: bench
bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; \
	done

# Everything that CI runs
.PHONY: ci
ci:
	bash scripts/ci.sh
