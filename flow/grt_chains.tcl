# Chains of repair buffers on the global routes

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_repaired.odb 5_1_repaired.sdc
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
estimate_parasitics -global_routing

# Find the chains that the repair left
# On the layout run rel3 the repair on the global routes left 45 rebuffer cells that drive only another
# rebuffer cell, 39 of them in one series on a path of the coupling unit's lane A, which read -0.47 ns
# once routed. They are removed here, in a session of their own: remove_buffers stops with signal 11 in
# GlobalRouter::removeNet in a session whose repair has added nets, and also when the routes are not open.
source $::env(HME_ROOT)/flow/rebuffer_chains.tcl
set chain_members [rebuffer_chain_members]
puts "Global-route chains: [llength $chain_members] rebuffer cells drive only another rebuffer cell"
report_worst_slack -max
report_tns

if {[llength $chain_members] > 0} {
  # Remove the chains and route the design again
  # The incremental router gives each merged net a route over tens of thousands of GCells, so every net
  # is routed again before the estimate.
  global_route -start_incremental
  remove_buffers {*}$chain_members
  global_route -end_incremental -congestion_iterations 20 -allow_congestion
  global_route -congestion_iterations 20 -allow_congestion
  estimate_parasitics -global_routing
  puts "Global-route chains: removed and routed again"
  report_worst_slack -max
  report_tns

  # Repair setup and hold again, then slews
  repair_timing_helper
  repair_design_helper
  global_route -start_incremental
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_iterations 20 -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_chains.rpt

  # Repair antennas with the same margin as before
  repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT) -ratio_margin 50
  check_placement -verbose
  check_antennas -report_file $::env(REPORTS_DIR)/grt_chains_antennas.log
  puts "Global-route chains: [llength [rebuffer_chain_members]] chain cells after the second repair"
}

write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc

estimate_parasitics -global_routing
puts "Global-route chains: slack after"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance
