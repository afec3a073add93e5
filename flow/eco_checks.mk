# ECO change checks

ECO_CHECK_BASE ?= $(FLOW_RESULTS)/6_final.odb
ECO_CHECK_DB ?= $(ECO_RESULTS)/6_final.odb

.PHONY: check-eco-changes check-eco-changes-selftest

# Changed share, hold buffer share and the cells that must stay, against the routed base
check-eco-changes:
	mkdir -p $(CHECKS_BUILD)
	set -o pipefail; HME_BASE_DB=$(ECO_CHECK_BASE) HME_ECO_DB=$(ECO_CHECK_DB) $(CHECK_OPENROAD) scripts/check_eco_changes.tcl 2>&1 \
	  | tee $(CHECKS_BUILD)/eco_changes.log
	grep -q "^ECO CHANGES PASS" $(CHECKS_BUILD)/eco_changes.log

# The check must fail on a moved flop, a resized clock buffer and too many resized gates
ECO_CHANGES_PLANTED = $(CHECKS_BUILD)/eco-changes-selftest/planted.odb
ECO_CHANGES_MISSES = "FAIL  flop or latch .* moved from" "FAIL  clock tree cell .* resized from" \
  "FAIL  .* of the base's instances changed, at most 4%"
check-eco-changes-selftest:
	mkdir -p $(dir $(ECO_CHANGES_PLANTED))
	HME_BASE_DB=$(ECO_CHECK_BASE) HME_PLANT_DB=$(ECO_CHANGES_PLANTED) $(CHECK_OPENROAD) scripts/check_eco_changes.tcl
	HME_BASE_DB=$(ECO_CHECK_BASE) HME_ECO_DB=$(ECO_CHANGES_PLANTED) $(CHECK_OPENROAD) scripts/check_eco_changes.tcl \
	  > $(dir $(ECO_CHANGES_PLANTED))check.log 2>&1; \
	status=$$?; grep -E "FAIL|PASS" $(dir $(ECO_CHANGES_PLANTED))check.log; \
	missed=0; \
	for line in $(ECO_CHANGES_MISSES); do \
	  grep -q "$$line" $(dir $(ECO_CHANGES_PLANTED))check.log || { echo "check-eco-changes-selftest: no '$$line'"; missed=1; }; \
	done; \
	if [ $$status -ne 0 ] && [ $$missed -eq 0 ]; then \
	  echo "check-eco-changes-selftest: the check caught the moved flop, the resized clock buffer and the changed share"; \
	else \
	  echo "check-eco-changes-selftest: the check missed a planted change"; exit 1; \
	fi
