# Project checks of targets that signoff does not measure

CHECKS_BUILD ?= $(CURDIR)/build/checks
CHECK_ODB ?= $(PLACED_ODB)
FOURSTATE_RTL ?= $(CURDIR)
CHECK_OPENROAD = openroad -no_splash -threads 1 -exit

.PHONY: fourstate fourstate-selftest check-layout check-layout-selftest check-hold-share check-hold-share-selftest

# Control outputs stay known from the end of reset in Icarus
fourstate:
	$(PYTHON) scripts/fourstate_sim.py --rtl-root $(FOURSTATE_RTL) --build $(CHECKS_BUILD)/fourstate

# The simulation must fail on the volt_ready flop without its reset
fourstate-selftest:
	mkdir -p $(CHECKS_BUILD)/fourstate-selftest
	$(PYTHON) scripts/fourstate_sim.py --rtl-root $(FOURSTATE_RTL) --build $(CHECKS_BUILD)/fourstate-selftest \
	  --drop-reset > $(CHECKS_BUILD)/fourstate-selftest/check.log 2>&1; \
	status=$$?; grep -E "FAIL|PASS" $(CHECKS_BUILD)/fourstate-selftest/check.log; \
	if [ $$status -ne 0 ] && grep -q "FAIL  output volt_ready is unknown" $(CHECKS_BUILD)/fourstate-selftest/check.log; then \
	  echo "fourstate-selftest: the simulation caught volt_ready without reset"; \
	else \
	  echo "fourstate-selftest: the simulation missed volt_ready without reset"; exit 1; \
	fi

# Wires and shapes of a placed or routed database
check-layout:
	mkdir -p $(CHECKS_BUILD)
	set -o pipefail; HME_CHECK_DB=$(CHECK_ODB) $(CHECK_OPENROAD) scripts/check_layout.tcl 2>&1 | tee $(CHECKS_BUILD)/check_layout.log
	grep -q "^LAYOUT CHECK PASS" $(CHECKS_BUILD)/check_layout.log

# The check must fail on every planted wire, via, stripe, fill and pin
LAYOUT_PLANTED = $(CHECKS_BUILD)/layout-selftest/planted.odb
LAYOUT_MISSES = "FAIL  no net wire or via in the notch" "FAIL  signal wires only on Metal1 to Metal5" \
  "FAIL  no special wire or via in the notch" "FAIL  no pin in the notch" "FAIL  no fill in the notch" \
  "FAIL  no shape of the block on TopMetal2"
check-layout-selftest:
	mkdir -p $(dir $(LAYOUT_PLANTED))
	HME_CHECK_DB=$(CHECK_ODB) HME_PLANT_DB=$(LAYOUT_PLANTED) $(CHECK_OPENROAD) scripts/check_layout.tcl
	HME_CHECK_DB=$(LAYOUT_PLANTED) $(CHECK_OPENROAD) scripts/check_layout.tcl > $(dir $(LAYOUT_PLANTED))check.log 2>&1; \
	status=$$?; grep -E "FAIL|PASS" $(dir $(LAYOUT_PLANTED))check.log; \
	missed=0; \
	for line in $(LAYOUT_MISSES); do \
	  grep -q "$$line" $(dir $(LAYOUT_PLANTED))check.log || { echo "check-layout-selftest: no '$$line'"; missed=1; }; \
	done; \
	if [ $$status -ne 0 ] && [ $$missed -eq 0 ]; then \
	  echo "check-layout-selftest: the check caught every planted shape"; \
	else \
	  echo "check-layout-selftest: the check missed a planted shape"; exit 1; \
	fi

# Hold buffers within their share of cell area
check-hold-share:
	mkdir -p $(CHECKS_BUILD)
	set -o pipefail; HME_CHECK_DB=$(CHECK_ODB) $(CHECK_OPENROAD) scripts/check_hold_share.tcl 2>&1 | tee $(CHECKS_BUILD)/check_hold_share.log
	grep -q "^HOLD SHARE PASS" $(CHECKS_BUILD)/check_hold_share.log

# The check must fail on a chain of delay cells past the limit
HOLD_PLANTED = $(CHECKS_BUILD)/hold-selftest/planted.odb
check-hold-share-selftest:
	mkdir -p $(dir $(HOLD_PLANTED))
	HME_CHECK_DB=$(CHECK_ODB) HME_PLANT_DB=$(HOLD_PLANTED) $(CHECK_OPENROAD) scripts/check_hold_share.tcl
	HME_CHECK_DB=$(HOLD_PLANTED) $(CHECK_OPENROAD) scripts/check_hold_share.tcl > $(dir $(HOLD_PLANTED))check.log 2>&1; \
	status=$$?; grep -E "FAIL|PASS" $(dir $(HOLD_PLANTED))check.log; \
	if [ $$status -ne 0 ] && grep -q "FAIL  hold buffers are .* of cell area" $(dir $(HOLD_PLANTED))check.log; then \
	  echo "check-hold-share-selftest: the check caught the delay cells"; \
	else \
	  echo "check-hold-share-selftest: the check missed the delay cells"; exit 1; \
	fi

# Hold slack at 40 ps and at the ECO's 60 ps on the final database
HOLD_SPEF ?= $(FLOW_RESULTS)/6_final_fast.spef
.PHONY: hold-margin hold-margin-selftest
hold-margin:
	mkdir -p $(CHECKS_BUILD)
	set -o pipefail; HME_REPORT_DB=$(CHECK_ODB) HME_REPORT_SPEF=$(HOLD_SPEF) $(CHECK_OPENROAD) scripts/measure_hold_margin.tcl 2>&1 | tee $(CHECKS_BUILD)/hold_margin.log
	grep -q "^HOLD MARGIN PASS" $(CHECKS_BUILD)/hold_margin.log

# The check must fail where far more endpoints miss hold than the ECO may change
hold-margin-selftest:
	mkdir -p $(CHECKS_BUILD)
	HME_HOLD_UNCERTAINTIES="0.040 0.600" HME_REPORT_DB=$(CHECK_ODB) HME_REPORT_SPEF=$(HOLD_SPEF) $(CHECK_OPENROAD) scripts/measure_hold_margin.tcl \
	  > $(CHECKS_BUILD)/hold_margin_selftest.log 2>&1; \
	status=$$?; grep -E "HOLD MARGIN" $(CHECKS_BUILD)/hold_margin_selftest.log; \
	if [ $$status -ne 0 ] && grep -q "^HOLD MARGIN FAIL" $(CHECKS_BUILD)/hold_margin_selftest.log; then \
	  echo "hold-margin-selftest: the check failed at 600 ps as it must"; \
	else \
	  echo "hold-margin-selftest: the check passed at 600 ps"; exit 1; \
	fi

# Clock arrivals at the slow corner within the plan's budgets
SKEW_SPEF ?= $(FLOW_RESULTS)/6_final_slow.spef
.PHONY: clock-skew clock-skew-selftest
clock-skew:
	mkdir -p $(CHECKS_BUILD)
	set -o pipefail; HME_REPORT_DB=$(CHECK_ODB) HME_REPORT_SPEF=$(SKEW_SPEF) $(CHECK_OPENROAD) scripts/check_clock_skew.tcl 2>&1 | tee $(CHECKS_BUILD)/clock_skew.log
	grep -q "^CLOCK SKEW PASS" $(CHECKS_BUILD)/clock_skew.log

# The check must fail with three delay cells ahead of one branch of the tree
clock-skew-selftest:
	mkdir -p $(CHECKS_BUILD)
	HME_PLANT_LATE=1 HME_REPORT_DB=$(CHECK_ODB) HME_REPORT_SPEF=placement $(CHECK_OPENROAD) scripts/check_clock_skew.tcl \
	  > $(CHECKS_BUILD)/clock_skew_selftest.log 2>&1; \
	status=$$?; grep -E "FAIL|CLOCK SKEW" $(CHECKS_BUILD)/clock_skew_selftest.log; \
	if [ $$status -ne 0 ] && grep -q "registers more than" $(CHECKS_BUILD)/clock_skew_selftest.log \
	  && grep -q "^  FAIL  core_clk" $(CHECKS_BUILD)/clock_skew_selftest.log; then \
	  echo "clock-skew-selftest: the check caught the late branch"; \
	else \
	  echo "clock-skew-selftest: the check missed the late branch"; exit 1; \
	fi

# Cell area by class, and its growth from the first floorplan database
AREA_BASE ?= $(FLOW_RESULTS)/2_1_floorplan.odb
.PHONY: area-classes
area-classes:
	mkdir -p $(CHECKS_BUILD)
	set -o pipefail; HME_CHECK_DB=$(CHECK_ODB) HME_BASE_DB=$(AREA_BASE) $(CHECK_OPENROAD) scripts/report_area_classes.tcl 2>&1 | tee $(CHECKS_BUILD)/area_classes.log
