# Setup repair after detailed placement

# Repair setup from placement estimates
# Without this the placed design keeps the long fanout chains of size-1 buffers that repair_design leaves, and the first timing repair would wait for the clock tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10000 -verbose

# Strip chains of repair buffers
# Each rebuffer cell that drives only another rebuffer cell is removed and the repair runs again. remove_buffers with no names would strip every buffer, so it only runs on a non-empty list.
source $::env(HME_ROOT)/flow/rebuffer_chains.tcl
set chain_members [rebuffer_chain_members]
puts "Placement repair: [llength $chain_members] rebuffer cells drive only another rebuffer cell"
if {[llength $chain_members] > 0} {
  remove_buffers {*}$chain_members
  estimate_parasitics -placement
  report_worst_slack -max
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10000 -verbose
}

# Legalize what the repair moved
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
