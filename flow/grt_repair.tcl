# Timing repair on the global routes

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_global.odb 5_1_global.sdc
set block [ord::get_db_block]

# Time the global routes
# The repair runs before detailed routing, so that the router sees every repair buffer once, and the
# routed repair only meets the difference between estimated and extracted wires.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
estimate_parasitics -global_routing
puts "Global-route repair: slack before"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance

# Repair slews and capacitances
# The global routes are opened for change only after the repair. With them open, each new buffer is routed
# at once, and the 3D maze router stopped on GRT-0183 (heap underflow) in the 24,000th net.
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_iterations 20 -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair_design.rpt

# Repair setup and hold at both corners
estimate_parasitics -global_routing
repair_timing_helper

# Repair the slews that the timing repair left
# Its resizing left inputs at up to 1.69 ns against the 1.2 ns limit, on nets that the first repair had passed.
repair_design_helper
global_route -start_incremental
detailed_placement
check_placement -verbose

# Route the changed nets
global_route -end_incremental -congestion_iterations 20 -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair_timing.rpt

# Repair antennas with a margin
# The global routes understate the wire that detailed routing puts on a gate. After this repair had
# left no violation, 256 nets broke the rule on the routed wires, at a median of 1.3 and up to 4.0 times
# the allowed ratio, so a net is given its diode once its global routes reach half the ratio.
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT) -ratio_margin 50
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_repair_antennas.log

write_db $::env(RESULTS_DIR)/5_1_repaired.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_repaired.sdc

estimate_parasitics -global_routing
puts "Global-route repair: slack after"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance
