# Hand-off views of the routed revisions

HANDOFF_ROOT ?= $(CURDIR)/build/handoff
HANDOFF_DIR ?= $(HANDOFF_ROOT)/hme
HANDOFF_ECO_DIR ?= $(HANDOFF_ROOT)/hme_eco
HANDOFF_SOURCES = 6_final.odb 6_final.gds 6_final.spef 6_final_slow.spef 6_final_fast.spef
HANDOFF_VIEWS = hme.gds hme.lef hme.v hme_slow.lib hme_typ.lib hme_fast.lib \
  hme_slow.spef hme_typ.spef hme_fast.spef hme_func.sdc hme_shift.sdc

.PHONY: handoff handoff-base handoff-eco handoff-revision check-handoff check-handoff-selftest

# Both revisions, once the ECO exists
handoff:
	@test -s $(ECO_RESULTS)/6_final.odb || { echo "handoff: no ECO database $(ECO_RESULTS)/6_final.odb; run make eco first, or make handoff-base for the base alone"; exit 1; }
	$(MAKE) --no-print-directory handoff-base handoff-eco

handoff-base:
	$(MAKE) --no-print-directory handoff-revision HANDOFF_FROM=$(FLOW_RESULTS) HANDOFF_OUT=$(HANDOFF_DIR) \
	  HANDOFF_SDCS="constraints/hme_func.sdc constraints/hme_shift.sdc"

handoff-eco:
	@test -s $(ECO_RESULTS)/6_final.odb || { echo "handoff-eco: no ECO database $(ECO_RESULTS)/6_final.odb; run make eco first"; exit 1; }
	$(MAKE) --no-print-directory handoff-revision HANDOFF_FROM=$(ECO_RESULTS) HANDOFF_OUT=$(HANDOFF_ECO_DIR) \
	  HANDOFF_SDCS="$(ECO_SDCS)"

# Views of one revision, each step in a flow session of its own
# Each Liberty model needs a session with only its corner's libraries loaded.
HANDOFF_FLOW = HME_HANDOFF_FROM=$(abspath $(HANDOFF_FROM)) HME_HANDOFF_DIR=$(abspath $(HANDOFF_OUT)) \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(abspath $(dir $(HANDOFF_OUT)))/work FLOW_VARIANT=$(notdir $(HANDOFF_OUT)) HME_RTL=design \
	NUM_CORES=$(or $(NUM_CORES),8) TMPDIR=/tmp run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl
handoff-revision:
	test -n "$(HANDOFF_FROM)" && test -n "$(HANDOFF_OUT)" && test -n "$(HANDOFF_SDCS)"
	for source in $(HANDOFF_SOURCES); do \
	  test -s $(HANDOFF_FROM)/$$source || { echo "handoff: $(HANDOFF_FROM)/$$source is missing"; exit 1; }; \
	done
	rm -rf $(HANDOFF_OUT)
	mkdir -p $(HANDOFF_OUT)

# Copy the layout and the parasitics
# The typical SPEF is the nominal extraction, which the slow and fast ones scale by 1.12 and 0.88.
	cp $(HANDOFF_FROM)/6_final.gds $(HANDOFF_OUT)/hme.gds
	cp $(HANDOFF_FROM)/6_final_slow.spef $(HANDOFF_OUT)/hme_slow.spef
	cp $(HANDOFF_FROM)/6_final.spef $(HANDOFF_OUT)/hme_typ.spef
	cp $(HANDOFF_FROM)/6_final_fast.spef $(HANDOFF_OUT)/hme_fast.spef

# Write the abstract, the netlist, the modes and the models
	HME_HANDOFF_STEP=views $(HANDOFF_FLOW) RUN_LOG_NAME_STEM=handoff_views
	HME_HANDOFF_STEP=constraints HME_HANDOFF_MODE=func HME_HANDOFF_SDC=$(CURDIR)/$(word 1,$(HANDOFF_SDCS)) \
	  $(HANDOFF_FLOW) RUN_LOG_NAME_STEM=handoff_func
	HME_HANDOFF_STEP=constraints HME_HANDOFF_MODE=shift HME_HANDOFF_SDC=$(CURDIR)/$(word 2,$(HANDOFF_SDCS)) \
	  $(HANDOFF_FLOW) RUN_LOG_NAME_STEM=handoff_shift
	for corner in slow typ fast; do \
	  HME_HANDOFF_STEP=model HME_HANDOFF_CORNER=$$corner $(HANDOFF_FLOW) RUN_LOG_NAME_STEM=handoff_$$corner || exit 1; \
	done
	$(MAKE) --no-print-directory check-handoff HANDOFF_CHECK_DIR=$(HANDOFF_OUT) HANDOFF_CHECK_ODB=$(HANDOFF_FROM)/6_final.odb

# Every view read back against its database
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)
HANDOFF_CHECK_ODB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
HANDOFF_CELL_LEFS = $(HANDOFF_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach name,$(shell sed -n 's/^SRAM_NAMES = //p' flow/config.mk),$(HANDOFF_KIT)/sg13g2_sram/lef/$(name).lef)
HANDOFF_CHECK = HME_HANDOFF_VIEWS="$(HANDOFF_VIEWS)" HME_TECH_LEF=$(HANDOFF_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
  HME_CELL_LEFS="$(HANDOFF_CELL_LEFS)" HME_CHECK_DB=$(HANDOFF_CHECK_ODB) $(CHECK_OPENROAD) scripts/check_handoff.tcl
check-handoff:
	mkdir -p $(CHECKS_BUILD)
	set -o pipefail; HME_HANDOFF_DIR=$(HANDOFF_CHECK_DIR) $(HANDOFF_CHECK) 2>&1 \
	  | tee $(CHECKS_BUILD)/check_handoff_$(notdir $(HANDOFF_CHECK_DIR)).log
	grep -q "^HANDOFF CHECK PASS" $(CHECKS_BUILD)/check_handoff_$(notdir $(HANDOFF_CHECK_DIR)).log

# The check must fail on an empty typical model and a netlist cut five instances short
# The planted folder links every other view to the checked one.
HANDOFF_PLANTED = $(CHECKS_BUILD)/handoff-selftest/hme
check-handoff-selftest:
	rm -rf $(HANDOFF_PLANTED)
	mkdir -p $(HANDOFF_PLANTED)
	for view in $(HANDOFF_VIEWS); do ln -s $(abspath $(HANDOFF_CHECK_DIR))/$$view $(HANDOFF_PLANTED)/$$view; done
	rm $(HANDOFF_PLANTED)/hme_typ.lib $(HANDOFF_PLANTED)/hme.v
	touch $(HANDOFF_PLANTED)/hme_typ.lib
	last=$$(grep -n ');$$' $(HANDOFF_CHECK_DIR)/hme.v | tail -6 | head -1 | cut -d: -f1); \
	head -n $$last $(HANDOFF_CHECK_DIR)/hme.v > $(HANDOFF_PLANTED)/hme.v; echo endmodule >> $(HANDOFF_PLANTED)/hme.v
	HME_HANDOFF_DIR=$(HANDOFF_PLANTED) $(HANDOFF_CHECK) > $(dir $(HANDOFF_PLANTED))check.log 2>&1; \
	status=$$?; grep -E "FAIL|PASS" $(dir $(HANDOFF_PLANTED))check.log; \
	if [ $$status -ne 0 ] && grep -q "FAIL  hme_typ.lib is empty" $(dir $(HANDOFF_PLANTED))check.log \
	  && grep -q "FAIL  hme.v holds .* instances, the database" $(dir $(HANDOFF_PLANTED))check.log; then \
	  echo "check-handoff-selftest: the check caught the empty model and the cut netlist"; \
	else \
	  echo "check-handoff-selftest: the check missed the empty model or the cut netlist"; exit 1; \
	fi
