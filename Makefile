# Arowana-HME build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_JOBS ?= 8

include model/Makefile.inc
include flow/flow.mk
include flow/checks.mk
include flow/eco.mk
include flow/eco_checks.mk
include flow/handoff.mk

.PHONY: bench function early ci signoff project-checks

# Bench runs through the sign-off command
bench:
	signoff run signoff/hme.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

# Bench and mutants, as CI runs them
function:
	signoff run signoff/hme.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Constraints and taps on the placed database
early:
	signoff run signoff/hme.toml -j $(SIGNOFF_JOBS) --early $(PLACED_ODB) --out build/signoff/early

# Everything that CI runs
ci: model model-fault function fourstate fourstate-selftest
	$(MAKE) place
	$(MAKE) early check-floorplan check-floorplan-selftest check-layout check-layout-selftest

# The project's own checks on the final database
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
project-checks:
	status=0; \
	for target in fourstate fourstate-selftest check-floorplan check-floorplan-selftest check-layout check-layout-selftest \
	  check-hold-share check-hold-share-selftest hold-margin hold-margin-selftest scan-shift scan-shift-selftest \
	  check-eco-sdc check-eco-sdc-selftest clock-skew clock-skew-selftest; do \
	  $(MAKE) --no-print-directory $$target CHECK_ODB=$(FINAL_ODB) PLACED_ODB=$(FINAL_ODB) || { echo "project check $$target FAILED"; status=1; }; \
	done; \
	exit $$status

# The project's own checks on the ECO revision against its base
.PHONY: eco-checks
eco-checks:
	status=0; \
	for target in check-eco-changes check-eco-changes-selftest; do \
	  $(MAKE) --no-print-directory $$target || { echo "ECO check $$target FAILED"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory scan-shift FINAL_NETLIST=$(ECO_RESULTS)/6_final.v || { echo "ECO check scan-shift FAILED"; status=1; }; \
	exit $$status

# Both revisions from a clean checkout to GDS, the sign-off command on each, the project's checks and the
# hand-off views
# This takes hours and stays out of CI. A failing step is reported and the later ones still run, except
# that nothing runs without the base's layout. Layout stages and the ECO whose stamps match their inputs
# are kept (see kept-layout), so a run that a session ended goes on where it stopped.
signoff:
	rm -rf build/signoff/hme build/signoff/hme_eco build/handoff
	$(MAKE) model kept-layout
	status=0; \
	($(call kept_stage,eco,eco,$(FLOW_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds)) || status=1; \
	signoff run signoff/hme.toml -j $(SIGNOFF_JOBS) --out build/signoff/hme || status=1; \
	signoff run signoff/hme_eco.toml -j $(SIGNOFF_JOBS) --out build/signoff/hme_eco || status=1; \
	$(MAKE) project-checks || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status
