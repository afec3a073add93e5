# Arowana-HME build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_JOBS ?= 8

include model/Makefile.inc
include flow/flow.mk

.PHONY: bench function early check-floorplan check-floorplan-selftest ci

# Bench runs through the sign-off command
bench:
	signoff run signoff/hme.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

# Bench and mutants, as CI runs them
function:
	signoff run signoff/hme.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/function

# Constraints and taps on the placed database
early:
	signoff run signoff/hme.toml -j $(SIGNOFF_JOBS) --early $(PLACED_ODB)

# Everything that CI runs
ci: model model-fault function
	$(MAKE) place
	$(MAKE) early check-floorplan check-floorplan-selftest
