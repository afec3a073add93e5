# Timing repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
# The routed constraints were written from the project's own with the tree built.
# They are not read again, since OpenSTA fails once an input delay with a reference pin is replaced.
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# Note every cell's master and place
proc cell_state {inst} {
  set location [$inst getLocation]
  return [list [[$inst getMaster] getName] [lindex $location 0] [lindex $location 1] [$inst getOrient]]
}
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [cell_state $inst]
  }
  return $states
}
set fill_masters $::env(FILL_CELLS)
remove_fillers
set before [cell_states $block]

source $::env(HME_ROOT)/flow/reroute.tcl

# Read the extracted wires over placement estimates
# The estimates serve only the nets that the repair changes. Without them the repair falls back to
# wire-load models (EST-0027) and buffers long nets as if they were short. Global-route estimates
# stopped the repair, since the routes read back from the guides did not reach every pin of some nets
# (RSZ-0074, GRT-0703).
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_routed_$corner.spef
}
puts "Routed repair: slack before"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# Repair slews, setup and hold on the extracted wires
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
repair_timing -setup_margin 0.0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose

# Hold the tree's buffers to the fanout limit
# This comes after the repairs, since the global-route estimates of an earlier version stopped on EST-0104
# or EST-0005 once nets had changed under them from Tcl.
source $::env(HME_ROOT)/flow/clock_fanout.tcl
set clock_nets [split_clock_fanout 8]

# Legalize the new and resized cells
# Cells that the repair left alone are locked meanwhile, so that the legalizer moves none of their routed wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Remove the wires of every net whose pins were added, resized or moved
set after [cell_states $block]
set touched_nets {}
foreach name [dict keys $after] {
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] $net
    }
  }
}
foreach name $clock_nets {
  dict set touched_nets $name [$block findNet $name]
}
set removed_cells 0
foreach name [dict keys $before] {
  if {![dict exists $after $name]} {
    incr removed_cells
  }
}
foreach net [dict values $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Route the changed nets again, with the nets in router violations
set violating [remove_violating_wires $block $::env(REPORTS_DIR)/5_route_drc.rpt]
puts "Routed repair: [dict size $touched_nets] nets rerouted for the repair, $violating for their router violations,\
  $removed_cells cells removed"
route_open_nets $block 5_4_repair $::env(REPAIR_ROUTE_END_ITERATION)

# Repair antennas on the routed wires
repair_routed_antennas $block 5_4_antenna $::env(REPAIR_ROUTE_END_ITERATION)

# Refill the rows and reconnect the supplies
filler_placement $fill_masters
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/5_4_repair_antennas.log

write_db $::env(RESULTS_DIR)/5_4_repair.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_repair.sdc

# Report the result on fresh parasitics
write_corner_spefs $::env(RESULTS_DIR)/5_4_repair
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_repair_$corner.spef
}
puts "Routed repair: slack after"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
