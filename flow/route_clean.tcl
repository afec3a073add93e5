# Rerouting of the last router violations and antenna repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
source $::env(HME_ROOT)/flow/reroute.tcl
set rounds $::env(REPAIR_ROUTE_END_ITERATION)

# Route the nets in the router's last violations again
# Every other net keeps its wires, so the timing of the routed database stands.
set left [clean_violations $block $::env(REPORTS_DIR)/5_route_drc.rpt 5_5_clean $rounds 3]
puts "Route clean: $left router violations left"
write_db $::env(RESULTS_DIR)/5_5_routed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_5_routed.sdc

# Repair antennas on the routed wires
# The repair on the global routes leaves about 200 nets that break the rule once detailed routing has
# drawn their wires. The fill is taken out first, since the diodes need free sites.
remove_fillers
set diode_nets [repair_routed_antennas $block 5_5_antenna $rounds]
puts "Route clean: $diode_nets nets rerouted with antenna diodes"

# Route the nets of the violations that the diodes' routes left
set diode_left 0
if {$diode_nets > 0} {
  set diode_left [clean_violations $block $::env(REPORTS_DIR)/5_5_antenna_drc.rpt 5_5_final $rounds 3]
  puts "Route clean: $diode_left router violations left after the diodes"
}

# Keep the database before the diodes if their routes left more violations
# The nets rerouted for the diodes kept 59 violations, most of them Metal2 shorts, through two passes
# in one run, while a second pass cleared 77 in another. Shorts are worse than antennas, so the
# antennas are then left for the pending list.
if {$diode_left > $left} {
  puts "Route clean: the database before the diodes is kept"
  file copy -force $::env(RESULTS_DIR)/5_5_routed.odb $::env(RESULTS_DIR)/5_5_clean.odb
  file copy -force $::env(RESULTS_DIR)/5_5_routed.sdc $::env(RESULTS_DIR)/5_5_clean.sdc
  exit
}

# Refill the rows and reconnect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/5_5_antennas.log

write_db $::env(RESULTS_DIR)/5_5_clean.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_5_clean.sdc
