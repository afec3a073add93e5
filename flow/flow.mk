# Physical flow targets

FLOW_CONFIG = $(CURDIR)/flow/config.mk
FLOW_WORK = $(CURDIR)/build/flow
HME_RTL ?= design
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/hme/$(HME_RTL)
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(HME_RTL) HME_RTL=$(HME_RTL) NUM_CORES=$(or $(NUM_CORES),8) TMPDIR=/tmp

.PHONY: synth floorplan place cts grt grt-repair route route-clean route-repair route-repair-route route-rounds finish layout check-floorplan check-floorplan-selftest \
  scan-shift scan-shift-selftest scan-stitch-selftest scan-shift-placed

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

# Later stages run the flow's steps directly, so that a stage starts from the
# database before it and never rebuilds earlier stages by file dates.
cts:
	$(FLOW_MAKE) clean_cts
	$(FLOW_MAKE) do-cts

# The global routes are kept apart as 5_1_global, and the repair on them writes 5_1_grt for detailed routing.
grt:
	rm -f $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_global.*
	$(FLOW_MAKE) do-5_1_grt
	cp $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_global.odb
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_1_global.sdc

# Repair slews, setup and hold on the global-route estimates
grt-repair:
	rm -f $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_repaired.odb
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_repair
	test -s $(FLOW_RESULTS)/5_1_repaired.odb
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/grt_chains.tcl RUN_LOG_NAME_STEM=5_1_chains
	test -s $(FLOW_RESULTS)/5_1_grt.odb

route:
	rm -f $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route.odb
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Route the nets of the last router violations again, add the antenna diodes and route their nets
# Each pass runs in a session of its own, since a second detailed route in one session reports the first
# one's violations again. The passes stop when none is left, after three at most. A second round of diodes
# follows only if the first one's routes ended clean. Rerouted nets take their global routes from a
# guide file of every net on the same cells, written in a session of its own (flow/reroute.tcl).
# The steps take the routed database $(1) and write the databases $(2)_routed, $(2)_final and $(2)_clean,
# with $(3) the flow's make command and $(4) its results folder. A fifth argument names a database on the
# same cells whose guide file is already written.
ROUTE_CLEAN = $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/route_clean.tcl
define route_clean_steps
	rm -f $(4)/$(2)_* $(subst /results/,/reports/,$(4))/$(2)_*
	$(if $(5),test -s $(4)/$(5).guide,ROUTE_CLEAN_STEP=guides ROUTE_GUIDES_FROM=$(1) $(3) RUN_LOG_NAME_STEM=$(2)_guides)
	for pass in 1 2 3; do \
	  ROUTE_CLEAN_FROM=$(1) ROUTE_CLEAN_TO=$(2) ROUTE_CLEAN_GUIDES=$(or $(5),$(1)) ROUTE_CLEAN_STEP=clean ROUTE_CLEAN_PASS=$$pass \
	    $(3) RUN_LOG_NAME_STEM=$(2)_clean_$$pass || exit 1; \
	  if [ "$$(cat $(4)/$(2)_routed.left)" -eq 0 ]; then break; fi; \
	done
	for round in 1 2; do \
	  if [ $$round -gt 1 ] && [ "$$(cat $(4)/$(2)_final.left)" -ne 0 ]; then break; fi; \
	  ROUTE_CLEAN_FROM=$(1) ROUTE_CLEAN_TO=$(2) ROUTE_CLEAN_STEP=antenna ROUTE_CLEAN_PASS=$$round \
	    $(3) RUN_LOG_NAME_STEM=$(2)_antenna_$$round || exit 1; \
	  if [ "$$(cat $(4)/$(2)_antenna.left)" -eq 0 ]; then break; fi; \
	  ROUTE_CLEAN_STEP=guides ROUTE_GUIDES_FROM=$(2)_antenna_open $(3) RUN_LOG_NAME_STEM=$(2)_antenna_guides_$$round || exit 1; \
	  ROUTE_CLEAN_STEP=route_open ROUTE_OPEN_FROM=$(2)_antenna_open ROUTE_OPEN_TO=$(2)_final ROUTE_OPEN_NAME=$(2)_antenna \
	    $(3) RUN_LOG_NAME_STEM=$(2)_antenna_route_$$round || exit 1; \
	  for pass in 1 2 3; do \
	    if [ "$$(cat $(4)/$(2)_final.left)" -eq 0 ]; then break; fi; \
	    ROUTE_CLEAN_FROM=$(1) ROUTE_CLEAN_TO=$(2) ROUTE_CLEAN_STEP=final ROUTE_CLEAN_PASS=$$pass \
	      $(3) RUN_LOG_NAME_STEM=$(2)_final_$${round}_$$pass || exit 1; \
	  done; \
	done
	ROUTE_CLEAN_FROM=$(1) ROUTE_CLEAN_TO=$(2) ROUTE_CLEAN_STEP=fill $(3) RUN_LOG_NAME_STEM=$(2)_fill
	test -s $(4)/$(2)_clean.odb
endef

route-clean:
	$(call route_clean_steps,5_route,5_5,$(ROUTE_CLEAN),$(FLOW_RESULTS))

# Repair slews, setup and hold on the extracted routed wires, route the changed nets, and clean the result
# Extraction runs in a session of its own, since it rewrites the database's wires in memory. The repair
# writes its database with the changed nets open ($(ROUTE_REPAIR_STEM)_repair_open), and they are routed with
# the guides of one global route of every net, as in the ECO. A round takes the clean database
# $(ROUTE_REPAIR_FROM) and writes $(ROUTE_REPAIR_TO)_clean, so a second round reads the first round's own
# extracted wires, for example make route-repair ROUTE_REPAIR_FROM=5_7_clean ROUTE_REPAIR_STEM=5_8
# ROUTE_REPAIR_TO=5_9. make finish FINISH_FROM=<to>_clean takes the result.
ROUTE_REPAIR_FROM ?= 5_5_clean
ROUTE_REPAIR_STEM ?= 5_6
ROUTE_REPAIR_TO ?= 5_7
ROUTE_REPAIR_MAKE = ROUTE_REPAIR_FROM=$(ROUTE_REPAIR_FROM) ROUTE_REPAIR_STEM=$(ROUTE_REPAIR_STEM) ROUTE_REPAIR_TO=$(ROUTE_REPAIR_TO) $(FLOW_MAKE)
route-repair:
	test -s $(FLOW_RESULTS)/$(ROUTE_REPAIR_FROM).odb
	rm -f $(FLOW_RESULTS)/$(ROUTE_REPAIR_STEM)_* $(FLOW_RESULTS)/$(ROUTE_REPAIR_TO)_* \
	  $(FLOW_WORK)/reports/ihp-sg13g2/hme/$(HME_RTL)/$(ROUTE_REPAIR_STEM)_*
	ROUTE_EXTRACT_FROM=$(ROUTE_REPAIR_FROM) ROUTE_EXTRACT_TO=$(ROUTE_REPAIR_STEM)_routed $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/route_extract.tcl RUN_LOG_NAME_STEM=$(ROUTE_REPAIR_STEM)_extract
	$(ROUTE_REPAIR_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=$(ROUTE_REPAIR_STEM)_repair
	test -s $(FLOW_RESULTS)/$(ROUTE_REPAIR_TO)_clean.odb || $(MAKE) --no-print-directory route-repair-route

# Rounds of the routed repair, each on the extracted wires of the one before
# On flow_s7 the first round met its estimates and routed to -0.202 ns of setup with 27 slew pins and three
# clock buffers over the fanout limit, and the second round (flow_s10) routed to a database on which every
# sign-off check passes. A round on a database that meets its targets passes it on unchanged.
ROUTE_ROUNDS ?= 3
route-rounds:
	for round in $$(seq 1 $(ROUTE_ROUNDS)); do \
	  $(MAKE) --no-print-directory route-repair ROUTE_REPAIR_FROM=$$(if [ $$round -eq 1 ]; then echo 5_5; else echo 5_$$((2 * round + 3)); fi)_clean \
	    ROUTE_REPAIR_STEM=5_$$((2 * round + 4)) ROUTE_REPAIR_TO=5_$$((2 * round + 5)) || exit 1; \
	done
	cp $(FLOW_RESULTS)/5_$$((2 * $(ROUTE_ROUNDS) + 5))_clean.odb $(FLOW_RESULTS)/5_rounds_clean.odb
	cp $(FLOW_RESULTS)/5_$$((2 * $(ROUTE_ROUNDS) + 5))_clean.sdc $(FLOW_RESULTS)/5_rounds_clean.sdc

# Route the routed repair's open nets and clean the result
# The first detailed route takes the rounds that flow/config.mk sets for it, which the flow's make reads
# and this one does not.
ROUTE_REPAIR_END_ITERATION := $(shell sed -n 's/^export ROUTE_REPAIR_END_ITERATION = //p' $(FLOW_CONFIG))
route-repair-route:
	test -n "$(ROUTE_REPAIR_END_ITERATION)"
	test -s $(FLOW_RESULTS)/$(ROUTE_REPAIR_STEM)_repair_open.odb
	rm -f $(FLOW_RESULTS)/$(ROUTE_REPAIR_STEM)_repair.* $(FLOW_RESULTS)/$(ROUTE_REPAIR_STEM)_repair_routed.*
	ROUTE_CLEAN_STEP=guides ROUTE_GUIDES_FROM=$(ROUTE_REPAIR_STEM)_repair_open $(ROUTE_CLEAN) RUN_LOG_NAME_STEM=$(ROUTE_REPAIR_STEM)_repair_guides
	ROUTE_CLEAN_STEP=route_open ROUTE_OPEN_FROM=$(ROUTE_REPAIR_STEM)_repair_open ROUTE_OPEN_TO=$(ROUTE_REPAIR_STEM)_repair \
	  ROUTE_OPEN_NAME=$(ROUTE_REPAIR_STEM)_repair $(ROUTE_CLEAN) REPAIR_ROUTE_END_ITERATION=$(ROUTE_REPAIR_END_ITERATION) \
	  RUN_LOG_NAME_STEM=$(ROUTE_REPAIR_STEM)_repair_route
	$(call route_clean_steps,$(ROUTE_REPAIR_STEM)_repair,$(ROUTE_REPAIR_TO),$(ROUTE_CLEAN),$(FLOW_RESULTS),$(ROUTE_REPAIR_STEM)_repair_open)

# The project's final step writes the views, since the flow's own stops on the notch
FINISH_FROM ?= 5_rounds_clean
finish:
	rm -f $(FLOW_RESULTS)/6_*
	cp $(FLOW_RESULTS)/$(FINISH_FROM).odb $(FLOW_RESULTS)/6_1_fill.odb
	cp $(FLOW_RESULTS)/$(FINISH_FROM).sdc $(FLOW_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/$(FINISH_FROM).sdc $(FLOW_RESULTS)/6_final.sdc
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/final.tcl RUN_LOG_NAME_STEM=6_report
	test -s $(FLOW_RESULTS)/6_final.def
	$(FLOW_MAKE) do-gds

# Every stage from synthesis to GDS
layout: synth floorplan place cts grt grt-repair route route-clean route-rounds finish

# Stages that a later run keeps while their inputs are unchanged
# make signoff takes longer than a working session on the build machine. Each stage's stamp holds the
# digests of the project's flow sources, of the database that the stage starts from and of the ones that it
# writes, so a run that stopped part-way takes up again at the first stage whose inputs or outputs differ.
# File dates are not used, since a new checkout gives every source a new date. The floorplan and placement
# run the flow's steps directly, as the later stages do, so that the flow's own make does not synthesize
# again by date.
STAMPS = $(FLOW_WORK)/stamps
STAGE_SOURCES = Makefile flow constraints rtl scripts eco
define kept_stage
	if $(PYTHON) scripts/stage_digest.py check $(STAMPS)/$(1) --inputs $(STAGE_SOURCES) $(3) --outputs $(4); then :; else \
	  rm -f $(STAMPS)/$(1); \
	  $(MAKE) --no-print-directory $(2) || exit 1; \
	  $(PYTHON) scripts/stage_digest.py write $(STAMPS)/$(1) --inputs $(STAGE_SOURCES) $(3) --outputs $(4) || exit 1; \
	fi
endef

.PHONY: kept-layout kept-floorplan kept-place
kept-floorplan:
	$(FLOW_MAKE) clean_floorplan
	$(FLOW_MAKE) do-floorplan

kept-place:
	$(FLOW_MAKE) clean_place
	$(FLOW_MAKE) do-place

# Every stage of make layout, each kept while its stamp matches
kept-layout:
	$(call kept_stage,synth,synth,,$(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc)
	$(call kept_stage,floorplan,kept-floorplan,$(FLOW_RESULTS)/1_synth.odb,$(FLOW_RESULTS)/2_floorplan.odb)
	$(call kept_stage,place,kept-place,$(FLOW_RESULTS)/2_floorplan.odb,$(FLOW_RESULTS)/3_place.odb)
	$(call kept_stage,cts,cts,$(FLOW_RESULTS)/3_place.odb,$(FLOW_RESULTS)/4_cts.odb)
	$(call kept_stage,grt,grt,$(FLOW_RESULTS)/4_cts.odb,$(FLOW_RESULTS)/5_1_global.odb)
	$(call kept_stage,grt-repair,grt-repair,$(FLOW_RESULTS)/5_1_global.odb,$(FLOW_RESULTS)/5_1_grt.odb)
	$(call kept_stage,route,route,$(FLOW_RESULTS)/5_1_grt.odb,$(FLOW_RESULTS)/5_route.odb)
	$(call kept_stage,route-clean,route-clean,$(FLOW_RESULTS)/5_route.odb,$(FLOW_RESULTS)/5_5_clean.odb)
	$(call kept_stage,round-1,route-repair ROUTE_REPAIR_FROM=5_5_clean ROUTE_REPAIR_STEM=5_6 ROUTE_REPAIR_TO=5_7,$(FLOW_RESULTS)/5_5_clean.odb,$(FLOW_RESULTS)/5_7_clean.odb)
	$(call kept_stage,round-2,route-repair ROUTE_REPAIR_FROM=5_7_clean ROUTE_REPAIR_STEM=5_8 ROUTE_REPAIR_TO=5_9,$(FLOW_RESULTS)/5_7_clean.odb,$(FLOW_RESULTS)/5_9_clean.odb)
	$(call kept_stage,round-3,route-repair ROUTE_REPAIR_FROM=5_9_clean ROUTE_REPAIR_STEM=5_10 ROUTE_REPAIR_TO=5_11,$(FLOW_RESULTS)/5_9_clean.odb,$(FLOW_RESULTS)/5_11_clean.odb)
	$(call kept_stage,finish,finish FINISH_FROM=5_11_clean,$(FLOW_RESULTS)/5_11_clean.odb,$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds)

# Floorplan and scan targets on the placed design
check-floorplan:
	HME_CHECK_DB=$(or $(CHECK_ODB),$(PLACED_ODB)) openroad -no_splash -exit scripts/check_floorplan.tcl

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

# Scan shift on the final netlist, and its self-test on a cut chain
FINAL_NETLIST = $(FLOW_RESULTS)/6_final.v

scan-shift:
	$(PYTHON) scripts/scan_shift_sim.py $(FINAL_NETLIST) --build $(FLOW_WORK)/scan_shift

scan-shift-selftest:
	$(PYTHON) scripts/scan_shift_sim.py $(FINAL_NETLIST) --build $(FLOW_WORK)/scan_shift_selftest --break-chain 3

# Scan shift on the placed netlist, until a final netlist exists
scan-shift-placed:
	mkdir -p $(FLOW_WORK)/scan_shift_placed
	openroad -no_splash -exit <(printf 'read_db %s\nwrite_verilog %s\n' $(PLACED_ODB) $(FLOW_WORK)/scan_shift_placed/3_place.v)
	$(PYTHON) scripts/scan_shift_sim.py $(FLOW_WORK)/scan_shift_placed/3_place.v --build $(FLOW_WORK)/scan_shift_placed

# The stitching must refuse a database whose chains are already stitched
scan-stitch-selftest:
	mkdir -p $(FLOW_WORK)/selftest
	RESULTS_DIR=$(FLOW_WORK)/selftest HME_ROOT=$(CURDIR) openroad -no_splash -exit \
	  <(printf 'read_db %s\nsource flow/scan_stitch.tcl\n' $(PLACED_ODB)) > $(FLOW_WORK)/selftest/stitch.log 2>&1; \
	status=$$?; tail -1 $(FLOW_WORK)/selftest/stitch.log; \
	if [ $$status -ne 0 ] && grep -q "Scan stitching: SCD of .* is already driven" $(FLOW_WORK)/selftest/stitch.log; then \
	  echo "scan-stitch-selftest: the stitching refused a database that is already stitched"; \
	else \
	  echo "scan-stitch-selftest: the stitching did not refuse a database that is already stitched"; exit 1; \
	fi
