# Arowana-HME build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_JOBS ?= 8

include model/Makefile.inc
include flow/flow.mk

.PHONY: bench function mutants early check-floorplan check-floorplan-selftest ci

# Bench runs through the sign-off command
bench:
	signoff run signoff/hme.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

# Mutants join once the bench passes
function:
	signoff run signoff/hme.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/function

mutants:
	signoff run signoff/hme.toml -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/mutants

# Constraints and taps on the placed database
early:
	signoff run signoff/hme.toml -j $(SIGNOFF_JOBS) --early $(PLACED_ODB)

# Everything that CI runs
ci: model model-fault function
	$(MAKE) place
	$(MAKE) early check-floorplan check-floorplan-selftest
