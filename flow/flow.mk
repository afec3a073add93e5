# Physical flow targets

FLOW_CONFIG = $(CURDIR)/flow/config.mk
FLOW_WORK = $(CURDIR)/build/flow
HME_RTL ?= design
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/hme/$(HME_RTL)
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(HME_RTL) HME_RTL=$(HME_RTL) NUM_CORES=$(or $(NUM_CORES),8) TMPDIR=/tmp

.PHONY: synth floorplan place check-floorplan check-floorplan-selftest

# Each stage starts again from the database of the stage before
synth:
	$(FLOW_MAKE) clean_synth
	$(FLOW_MAKE) synth

floorplan:
	$(FLOW_MAKE) clean_floorplan
	$(FLOW_MAKE) floorplan

place:
	$(FLOW_MAKE) clean_place
	$(FLOW_MAKE) place

# Floorplan and scan targets on the placed design
check-floorplan:
	HME_CHECK_DB=$(PLACED_ODB) openroad -no_splash -exit scripts/check_floorplan.tcl

# The check must fail on a cell moved into the notch
SELFTEST_ODB = $(FLOW_WORK)/selftest/notch_cell.odb
check-floorplan-selftest:
	mkdir -p $(dir $(SELFTEST_ODB))
	HME_CHECK_DB=$(PLACED_ODB) HME_BAD_DB=$(SELFTEST_ODB) openroad -no_splash -exit scripts/move_into_notch.tcl
	HME_CHECK_DB=$(SELFTEST_ODB) openroad -no_splash -exit scripts/check_floorplan.tcl > $(dir $(SELFTEST_ODB))check.log 2>&1; \
	status=$$?; cat $(dir $(SELFTEST_ODB))check.log | grep -E "FAIL|PASS"; \
	if [ $$status -ne 0 ] && grep -q "FAIL  no instance in the notch" $(dir $(SELFTEST_ODB))check.log; then \
	  echo "check-floorplan-selftest: the check caught the cell in the notch"; \
	else \
	  echo "check-floorplan-selftest: the check missed the cell in the notch"; exit 1; \
	fi
