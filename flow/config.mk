# Arowana-HME flow settings

export HME_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design
export DESIGN_NAME = hme
export DESIGN_NICKNAME = hme
export PLATFORM = ihp-sg13g2
HME_RTL ?= design
ifeq ($(HME_RTL),stub)
  export VERILOG_FILES = $(HME_ROOT)/build/flow/stub/hme_stub.sv
else
  export VERILOG_FILES = $(addprefix $(HME_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(HME_ROOT)/design.json'))['files']))"))
endif
export SDC_FILE = $(HME_ROOT)/constraints/hme_func.sdc
export HME_FUNC_SDC = $(SDC_FILE)
export HME_SHIFT_SDC = $(HME_ROOT)/constraints/hme_shift.sdc

# Kit memories, with slow and fast views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)
export ADDITIONAL_TYP_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast
# Wire estimates carry the sign-off's capacitance at each corner
export LAYER_PARASITICS_FILE = $(HME_ROOT)/flow/wire_rc.tcl

# Run
export NUM_CORES ?= 8
export SKIP_REPORT_METRICS ?= 1

# Synthesis
export SYNTH_HDL_FRONTEND = slang
# Flat synthesis gives fewer cells once ABC's buffers are removed at the floorplan:
# 70,000 cells and 1.12 mm2, against 83,000 and about 1.23 mm2 from hierarchical synthesis.
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7142
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# The die is the L: the box with its northeast quarter cut away at the notch corner.
# The box gives 52% starting utilization over the L's core:
# (1,380,853 um2 of synthesized cells without ABC's buffers, tie cells included, at 11 contexts + 632,995 um2 of macros)
# / 3,872,000 um2. Edges lie on the 0.48 um site grid in x and the 0.42 um track grid in y.
export HME_BOX_WIDTH ?= 2292.48
export HME_BOX_HEIGHT ?= 2292.36
export HME_NOTCH_X ?= 1146.24
export HME_NOTCH_Y ?= 1146.18
export HME_CORE_MARGIN ?= 7.56
export DIE_AREA := $(shell echo $(HME_BOX_WIDTH) $(HME_BOX_HEIGHT) $(HME_NOTCH_X) $(HME_NOTCH_Y) 0 | \
  awk '{w=$$1; h=$$2; x=$$3; y=$$4; m=$$5; print m, m, w-m, m, w-m, y-m, x-m, y-m, x-m, h-m, m, h-m}')
export CORE_AREA := $(shell echo $(HME_BOX_WIDTH) $(HME_BOX_HEIGHT) $(HME_NOTCH_X) $(HME_NOTCH_Y) $(HME_CORE_MARGIN) | \
  awk '{w=$$1; h=$$2; x=$$3; y=$$4; m=$$5; print m, m, w-m, m, w-m, y-m, x-m, y-m, x-m, h-m, m, h-m}')
export MAKE_TRACKS = $(HME_ROOT)/flow/make_tracks.tcl
export FASTROUTE_TCL = $(HME_ROOT)/flow/fastroute.tcl
export POST_FLOORPLAN_TCL = $(HME_ROOT)/flow/floorplan.tcl
export MACRO_PLACE_HALO = 10 10
export PRE_PDN_TCL = $(HME_ROOT)/flow/scan_replace.tcl
export PDN_TCL = $(HME_ROOT)/flow/pdn.tcl

# Placement
export PLACE_DENSITY ?= 0.65
# Every repair_design holds slews 35% under the 1.2 ns limit, near the ECO's 0.8 ns. With no margin,
# size-1 gates of the operand multiplexer drove 240 um wires at 1.18 ns and cost the pick path 0.8 ns.
export SLEW_MARGIN = 35
# Timing-driven placement weights the nets of the pick and the operand bus, which span the context array.
export GPL_TIMING_DRIVEN = 1
# Its first round comes at 63% overflow and keeps its repair's buffers, 13,266 cells and 130,000 um2 in the
# run of record. Without them (GPL_KEEP_OVERFLOW = 0) the repair after placement inserted 17,407 buffers
# in 3,985 nets instead of 801, so they are kept.
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(HME_ROOT)/flow/place.tcl
export POST_DETAIL_PLACE_TCL = $(HME_ROOT)/flow/place_repair.tcl
# Repair buffers on wires that cross a macro stack land over the macro, up to 400 um from a free row outside the fences.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Clock tree
# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold at most 8 sinks.
# The tree builder chose sg13g2_buf_16 for every level when left to itself, 5,325 buffers and 242,000 um2,
# a tenth of the cell area and most of it in the dense register arrays. Trunk buffers of size 4 and 8
# every 200 um gave 146,000 um2 and 0.4 ns less latency in a trial on the placed database.
# The root buffer type also drives the first level of every gated branch (2,054 size-16 buffers), so the
# root is size 8 too. That took the tree to 101,000 um2, with the same latency and 73 fewer hold buffers.
# The tree builder gives the upper half of every tree's levels a rule of doubled spacing by default. Those
# nets run through the context register array, and after eleven routing rounds 439 of the 649 violations
# were between 53 such nets and their neighbours, so the tree is built without the rule.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8} -sink_clustering_buffer sg13g2_buf_4 \
  -apply_ndr none -macro_clustering_size 8 -macro_clustering_max_diameter 60
# The builder counts clock gates and the project's channel taps with the macros, in clusters of 4 within
# 1,569 um by default, so they get the registers' clusters of 8 within 60 um.
# The flow's own repair after the tree would time the ports against ideal clocks, so the project's hook reads the constraints again first.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(HME_ROOT)/flow/clock_tree.tcl
export POST_CTS_TCL = $(HME_ROOT)/flow/cts.tcl
export SETUP_SLACK_MARGIN = 0.05
# Hold is repaired to 150 ps above zero. The 20 worst hold endpoints of the first database routed with the
# designed clock tree read 0.06 to 0.17 ns worse extracted than on the global routes, and a margin of 50 ps
# left 12 misses at the fast corner; the margin also keeps the base's endpoints at the ECO's 60 ps.
export HOLD_SLACK_MARGIN = 0.15

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(HME_ROOT)/flow/route.tcl
# The flow's own repair inside global routing is off. Its hold repair stood for over 20 minutes at one endpoint,
# and its incremental route stopped on congestion (GRT-0232). The project's stage after global routing repairs
# slews, setup and hold on the global-route estimates and lets that route end with some overflow.
export SKIP_INCREMENTAL_REPAIR = 1
# Overflow over the macro stacks falls slowly, by about a fifth every five rounds, so global routing gets more rounds.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 80 -congestion_report_iter_step 10 -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
# Detailed routing runs until no violation is left, within 16 rounds. With the designed clock tree on Metal4
# and Metal5 it left none after eight rounds, in 59 minutes at eight threads; before, it still had 138 after
# eleven rounds, and rounds 11 and 12 took 20 minutes each for 12% fewer.
export DETAILED_ROUTE_END_ITERATION = 16
# The flow's antenna repair after detailed routing would run the router again through all of the stage's
# rounds, up to three times, so the routed repair inserts the diodes and routes them in rounds of its own.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# Rounds of detailed routing after the routed repair, and again after its antenna diodes. The first round
# passes over the whole die, and took 5.5 minutes at three threads for 293 rerouted nets in a trial.
export REPAIR_ROUTE_END_ITERATION = 5
# The diodes on the routed wires are sized for 10% under the rule's ratio (flow/route_clean.tcl).
export ROUTE_ANTENNA_MARGIN = 10
# The routed repair aims a little past the limits, since the nets that it changes are estimated until they
# are routed again and every other net keeps its extracted wires.
export ROUTE_REPAIR_SLEW_MARGIN = 10
# Setup aims 0.15 ns above zero, since flow_s8 reached +0.031 ns on the repair's estimates and -0.20 ns
# routed, and the ECO's second round lost 0.11 ns in the same way.
export ROUTE_REPAIR_SETUP_MARGIN = 0.15
export ROUTE_REPAIR_HOLD_MARGIN = 0.03
# Register clock pins slower than this at the slow corner break the sign-off's 150 ps at the typical one
# (0.355 ns slow read 257 ps typical in the run of record).
export ROUTE_REPAIR_CLOCK_SLEW = 0.19
# Rounds of the routed repair's own detailed route. In the first trial 22,768 violations fell to 334 in six
# rounds and to 321 in the next ten, which took 25 minutes, so the route clean passes take them after eight.
export ROUTE_REPAIR_END_ITERATION = 8
# Decap cells break the kit's rule M1.b, so the rows are filled with plain fill cells.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
