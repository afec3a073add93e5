# ECO revision targets

# Base and ECO folders
# ECO_BASE is the results folder of a routed base, by default the one that make layout writes.
ECO_BASE ?= $(FLOW_RESULTS)
ECO_WORK ?= $(FLOW_WORK)
ECO_VARIANT ?= eco
ECO_RESULTS = $(ECO_WORK)/results/ihp-sg13g2/hme/$(ECO_VARIANT)
ECO_REPORTS = $(ECO_WORK)/reports/ihp-sg13g2/hme/$(ECO_VARIANT)
ECO_SLEW_MARGIN ?= 10
# The ECO repairs hold on extracted wires, so it keeps 50 ps above zero and not the 150 ps that the
# repair before routing keeps against the global-route estimate.
ECO_HOLD_MARGIN ?= 0.05
# The second round works on extracted wires and estimates only its own changes. Those lost 0.11 ns on
# flow_e2r (+0.063 ns on its estimates, -0.047 ns routed), so it aims 0.15 ns above zero.
ECO_ROUND_SETUP_MARGIN ?= 0.15
# Rounds after the first. On flow_s7 the first round routed to -0.250 ns of setup and 27 pins over 0.8 ns,
# a second round at 50 ps of margin to +0.069 ns with 6 pins at 0.844 ns, and a third at 150 ps to
# +0.074 ns with none over.
ECO_ROUNDS ?= 2
ECO_ROUTE_END_ITERATION ?= 8
ECO_SDCS = constraints/hme_eco_func.sdc constraints/hme_eco_shift.sdc
# The hold program's solver needs scipy, so the script is handed the interpreter that make itself runs.
ECO_PYTHON := $(shell $(PYTHON) -c "import sys; print(sys.executable)")
ECO_MAKE = HME_ECO_BASE=$(abspath $(ECO_BASE)) HME_ECO_SDC=$(CURDIR)/constraints/hme_eco_func.sdc \
	HME_ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) HME_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) HME_ECO_ROUND_SETUP_MARGIN=$(ECO_ROUND_SETUP_MARGIN) HME_ECO_PYTHON=$(ECO_PYTHON) \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(abspath $(ECO_WORK)) FLOW_VARIANT=$(ECO_VARIANT) HME_RTL=design NUM_CORES=$(or $(NUM_CORES),8) TMPDIR=/tmp
ECO_ROUTE_CLEAN = $(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/route_clean.tcl

.PHONY: eco eco-round eco-round-route eco-signoff check-eco-sdc check-eco-sdc-selftest

# Repair the routed base at the ECO figures, route the changes, then write its views and GDS
# The repair session writes the repaired database with the changed nets open (6_repair_open). Their global
# routes come from a session that routes every net on the repaired cells, and a third session routes them
# in detail. The route clean steps of the base then take 6_repair_routed into 6_eco_clean. Each later round
# repairs the routed result on its own extracted wires and is routed in the same way (6_round_open to
# 6_eco2_clean), since the first round's changed nets are only estimated while it repairs.
eco: check-eco-sdc
	test -s $(ECO_BASE)/6_final.odb
	test -s $(ECO_BASE)/6_final.spef
	test -s $(ECO_BASE)/6_final_slow.spef
	test -s $(ECO_BASE)/6_final_fast.spef
	rm -f $(ECO_RESULTS)/6_* $(ECO_REPORTS)/6_*
	$(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/hme_eco.tcl RUN_LOG_NAME_STEM=6_eco
	$(call eco_route,6_repair,6_eco)
	$(call eco_views,6_eco_clean,6_report,6_eco_report)
	for round in $$(seq 2 $$(($(ECO_ROUNDS) + 1))); do \
	  $(MAKE) --no-print-directory eco-round || exit 1; \
	  cp $(ECO_REPORTS)/6_round_changes.rpt $(ECO_REPORTS)/6_changes_round_$${round}.rpt; \
	done

# A repair round on the ECO's current final views
eco-round:
	test -s $(ECO_RESULTS)/6_final.odb
	rm -f $(ECO_RESULTS)/6_round_* $(ECO_REPORTS)/6_round_*
	HME_ECO_STEP=round $(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/hme_eco.tcl RUN_LOG_NAME_STEM=6_round
	if [ -s $(ECO_RESULTS)/6_round_open.odb ]; then $(MAKE) --no-print-directory eco-round-route; fi
	$(ECO_MAKE) do-gds

# Route a round's changes and write the final views again
eco-round-route:
	$(call eco_route,6_round,6_eco2)
	$(call eco_views,6_eco2_clean,6_round_report,6_eco2_report)

# Route the open nets of a round's database $(1)_open into $(1)_routed, and clean it into $(2)_clean
define eco_route
	test -s $(ECO_RESULTS)/$(1)_open.odb
	ROUTE_CLEAN_STEP=guides ROUTE_GUIDES_FROM=$(1)_open $(ECO_ROUTE_CLEAN) RUN_LOG_NAME_STEM=$(1)_guides
	ROUTE_CLEAN_STEP=route_open ROUTE_OPEN_FROM=$(1)_open ROUTE_OPEN_TO=$(1)_routed ROUTE_OPEN_NAME=$(1)_routed \
	  $(ECO_ROUTE_CLEAN) REPAIR_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) RUN_LOG_NAME_STEM=$(1)_route
	$(call route_clean_steps,$(1)_routed,$(2),$(ECO_ROUTE_CLEAN),$(ECO_RESULTS),$(1)_open)
endef

# Write the final database, netlist and extracted wires of a routed ECO database, and report its timing
define eco_views
	test -s $(ECO_RESULTS)/$(1).odb
	cp $(ECO_RESULTS)/$(1).odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/$(1).sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/$(1).sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/final.tcl RUN_LOG_NAME_STEM=$(2)
	test -s $(ECO_RESULTS)/6_final.def
	HME_ECO_STEP=report $(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/hme_eco.tcl RUN_LOG_NAME_STEM=$(3)
endef

# The sign-off command on the ECO, against the base that it started from
# Both are named by their work folders under build/, as in signoff/hme_eco.toml.
ECO_FLOW ?= flow
ECO_BASE_FLOW ?= flow
eco-signoff:
	signoff run signoff/hme_eco.toml -j $(SIGNOFF_JOBS) -D flow=$(ECO_FLOW) -D base=$(ECO_BASE_FLOW) --out build/signoff/hme_eco

# Both ECO constraint files carry the ECO's hold uncertainty and transition limit
check-eco-sdc:
	$(PYTHON) scripts/check_eco_sdc.py $(ECO_SDCS)

# The check must fail on a copy that keeps the base's hold uncertainty
ECO_SDC_PLANTED = $(CHECKS_BUILD)/eco-sdc-selftest/hme_eco_func.sdc
check-eco-sdc-selftest:
	mkdir -p $(dir $(ECO_SDC_PLANTED))
	sed 's/-hold 0\.06/-hold 0.04/' constraints/hme_eco_func.sdc > $(ECO_SDC_PLANTED)
	! cmp -s constraints/hme_eco_func.sdc $(ECO_SDC_PLANTED)
	$(PYTHON) scripts/check_eco_sdc.py $(ECO_SDC_PLANTED) > $(dir $(ECO_SDC_PLANTED))check.log 2>&1; \
	status=$$?; grep -E "FAIL|PASS" $(dir $(ECO_SDC_PLANTED))check.log; \
	if [ $$status -ne 0 ] && grep -q "FAIL  core_clk hold uncertainty is 0.04 ns" $(dir $(ECO_SDC_PLANTED))check.log; then \
	  echo "check-eco-sdc-selftest: the check caught the base's hold uncertainty"; \
	else \
	  echo "check-eco-sdc-selftest: the check missed the base's hold uncertainty"; exit 1; \
	fi
