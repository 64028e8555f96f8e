# Truro-PRJ build
SHELL := /bin/bash
.DEFAULT_GOAL := all

PYTHON ?= python3
LEVELS := lane projector

-include flow/flow.mk

# Both levels to GDS, with their hand-off views. Each level's views come from its timing ECO's
# database, which sign-off reads, and the top is built against the lane's. Each stage runs at the
# thread count of its recorded run, so that a rebuild repeats it.
.PHONY: all
all:
	$(MAKE) lane-final lane-eco FLOW_THREADS=8
	$(MAKE) lane-handoff VIEW_VARIANT=eco FLOW_THREADS=8
	$(MAKE) projector-place FLOW_THREADS=4
	$(MAKE) projector-cts FLOW_THREADS=4
	$(MAKE) projector-final FLOW_THREADS=14 GRT_THREADS=4
	$(MAKE) projector-eco FLOW_THREADS=14
	$(MAKE) projector-handoff VIEW_VARIANT=eco FLOW_THREADS=8

# Stamps for a build folder kept from before stage stamps existed, with the variables of make all.
# Run it once, and only on a build made from exactly this checkout's inputs, because it records
# them as the inputs of every stage whose outputs it finds.
.PHONY: stamps-record
stamps-record:
	$(MAKE) kit-stamps-record
	$(MAKE) lane-stamps-record VIEW_VARIANT=eco
	$(MAKE) projector-stamps-record

# Sign-off of both levels, then the project's own checks of what sign-off does not measure
.PHONY: signoff own-checks
signoff: all
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(FLOW_THREADS) --record --out build/signoff/$$level || exit 1; \
	done
	$(MAKE) own-checks

own-checks:
	bash scripts/own_checks.sh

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

# Sustained workload on RTL, outside CI. The activity target also counts toggles every four passes.
.PHONY: sustained sustained-activity
sustained:
	bash scripts/sustained.sh

sustained-activity:
	bash scripts/sustained.sh --toggles 4 --out build/sustained_activity

# Everything that CI runs
.PHONY: ci
ci:
	bash scripts/ci.sh
