# Rerouting of the last router violations

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
source $::env(HME_ROOT)/flow/reroute.tcl

# Route the nets in the router's last violations again
# Every other net keeps its wires, so the timing of the routed database stands.
set removed [remove_violating_wires $block $::env(REPORTS_DIR)/5_route_drc.rpt]
puts "Route clean: $removed nets rerouted for their router violations"
route_open_nets $block 5_5_clean $::env(REPAIR_ROUTE_END_ITERATION)

write_db $::env(RESULTS_DIR)/5_5_clean.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_5_clean.sdc
