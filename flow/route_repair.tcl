# Timing repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
# The routed constraints were written from the project's own with the tree built.
# They are not read again, since OpenSTA fails once an input delay with a reference pin is replaced.
set from $::env(ROUTE_REPAIR_FROM)
set stem $::env(ROUTE_REPAIR_STEM)
load_design $from.odb $from.sdc
set block [ord::get_db_block]
source $::env(HME_ROOT)/flow/reroute.tcl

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
remove_fillers
set before [cell_states $block]

# Read the extracted wires over placement estimates
# The estimates serve only the nets that the repair changes. Without them the repair falls back to
# wire-load models (EST-0027) and buffers long nets as if they were short. Global-route estimates
# stopped the repair, since the routes read back from the guides did not reach every pin of some nets
# (RSZ-0074, GRT-0703).
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_routed_$corner.spef
}

proc report_figures {label} {
  puts "Routed repair: $label"
  puts [format "  setup at the slow corner  %.3f ns, %d endpoints below zero" \
    [sta::worst_slack -max -corner slow] [sta::endpoint_violation_count max]]
  report_tns
  puts [format "  hold at the fast corner   %.3f ns" [sta::worst_slack -min -corner fast]]
  puts [format "  hold at the slow corner   %.3f ns, %d endpoints below zero" \
    [sta::worst_slack -min -corner slow] [sta::endpoint_violation_count min]]
  puts [format "  slews                     %d pins over their limit" [sta::max_slew_violation_count]]
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_figures "before"

# Find the clock nets that give registers slow edges
# The tree builder joined a few registers to leaf nets up to 1,200 um wide, and their clock pins read 0.26 to
# 0.36 ns at the slow corner, where the sign-off allows 150 ps at the typical corner (about 0.2 ns slow).
set clock_slew $::env(ROUTE_REPAIR_CLOCK_SLEW)
set slow_clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"
      || ![string match sg13g2_buf_* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] isSequential]} {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$worst > $clock_slew} {
    lappend slow_clock_nets [list [$net getName] $worst]
  }
}

# Stop when the database meets its targets on the extracted wires
# The round then passes its database on unchanged, so make layout can run a fixed number of rounds.
source $::env(HME_ROOT)/flow/clock_fanout.tcl
set wide_clock_nets 0
foreach net [$block getNets] {
  if {[llength [clock_loads_over $net 8]] > 0} {
    incr wide_clock_nets
  }
}
if {[sta::worst_slack -max -corner slow] >= 0.0 && [sta::worst_slack -min -corner fast] >= 0.0
    && [sta::worst_slack -min -corner slow] >= 0.0 && [sta::max_slew_violation_count] == 0
    && [llength $slow_clock_nets] == 0 && $wide_clock_nets == 0} {
  puts "Routed repair: $from meets setup, hold, slews and the clock limits, so it passes on unchanged"
  foreach suffix {odb sdc} {
    file copy -force $::env(RESULTS_DIR)/$from.$suffix $::env(RESULTS_DIR)/$::env(ROUTE_REPAIR_TO)_clean.$suffix
  }
  exit
}
puts "Routed repair: [llength $slow_clock_nets] clock nets with slow register pins, $wide_clock_nets tree buffers over the fanout limit"

# Repair slews, setup and hold on the extracted wires
# The margins cover only the estimates of the nets that the repair changes. Pin swaps, clones and removed
# buffers are left out, as in the ECO, so that only sizes and new buffers change the routed database.
# The nets that pass the fanout limit only through antenna diodes are repaired too, although the sign-off
# does not count diodes as loads: with them held, and also with the timing repair first, repair_timing
# stopped the session on flow_s7 at its first move (signal 11 in GlobalRouter::addDirtyNet). It ran
# through after a slew repair that had changed the netlist.
repair_design -slew_margin $::env(ROUTE_REPAIR_SLEW_MARGIN) -verbose

# Buffer the outputs that the slew repair passed over
# On flow_s8 the slew repair of the next round would see the 27 diode pins at up to 1.41 ns that its first
# round's buffers drove. The ECO met the same with these buffers.
source $::env(HME_ROOT)/flow/slew_buffers.tcl
set slew_limit [expr {1.2 * (1.0 - $::env(ROUTE_REPAIR_SLEW_MARGIN) / 100.0)}]
set slew_buffers [buffer_slow_outputs $block $slew_limit sg13g2_buf_4 slew_$stem]
puts "Routed repair: [llength $slew_buffers] buffers on outputs over [format %.2f $slew_limit] ns that the slew repair passed over"
if {[llength $slew_buffers] > 0} {
  repair_design -slew_margin $::env(ROUTE_REPAIR_SLEW_MARGIN) -verbose
}

# Repair setup and hold
repair_timing -setup -setup_margin $::env(ROUTE_REPAIR_SETUP_MARGIN) -repair_tns 100 \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -setup_margin 0.0 -hold_margin $::env(ROUTE_REPAIR_HOLD_MARGIN) -verbose
report_figures "after the repair, with changed nets estimated"

# Split each slow clock net between its buffer and a copy near its far loads
# This comes after the repairs, which stop on EST-0104 once nets have changed under them from Tcl. The
# split nets are timed again only on their new wires. A buffer more than 200 um from a group of loads
# within 100 um of their centre is moved to that centre instead: the leaf net of u_fma.out_tag[3] to [7]
# in flow_s7 ran 650 um from its buffer to five registers within 30 um of each other, and their clock pins
# read 170 ps at the typical corner. Split in two, three of them kept the far buffer.
set clock_nets {}
set dbu [$block getDbUnitsPerMicron]
foreach entry $slow_clock_nets {
  lassign $entry name worst
  set net [$block findNet $name]
  set buffer [[$net getFirstOutput] getInst]

  # Find the centre of the loads and their widest distance from it
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y]
      incr sum_x $x
      incr sum_y $y
    }
  }
  set centre_x [expr {$sum_x / [llength $loads]}]
  set centre_y [expr {$sum_y / [llength $loads]}]
  set spread 0
  foreach load $loads {
    lassign $load x y
    set spread [expr {max($spread, abs($x - $centre_x) + abs($y - $centre_y))}]
  }
  lassign [$buffer getLocation] buffer_x buffer_y
  set distance [expr {abs($buffer_x - $centre_x) + abs($buffer_y - $centre_y)}]

  # Move the buffer to a close group of loads far from it, or split the net
  if {$spread < 100 * $dbu && $distance > 200 * $dbu} {
    $buffer setLocation $centre_x $centre_y
    $buffer setPlacementStatus PLACED
    puts [format "Routed repair: buffer of clock net %s moved %.0f um to its %d loads, register pins at %.3f ns" \
      $name [expr {double($distance) / $dbu}] [llength $loads] $worst]
    continue
  }
  set far [far_clock_loads $net]
  if {[llength $far] == 0 || [llength $far] == [llength $loads]} {
    continue
  }
  puts [format "Routed repair: clock net %s split, %d of %d loads moved, register pins at %.3f ns" \
    $name [llength $far] [llength $loads] $worst]
  lappend clock_nets {*}[split_clock_net $block $net $far]
}

# Split again the buffers that the copies took over the fanout limit
# Each copy hangs on its buffer's input, and on flow_s8 three of those nets then had 9 loads.
lappend clock_nets {*}[split_clock_fanout 8]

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
set changed_cells {}
set touched_nets {}
foreach name [dict keys $after] {
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    continue
  }
  set inst [$block findInst $name]
  lappend changed_cells $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] $net
    }
  }
}
set removed_cells 0
foreach name [dict keys $before] {
  if {![dict exists $after $name]} {
    incr removed_cells
  }
}
foreach name $clock_nets {
  dict set touched_nets $name [$block findNet $name]
}
foreach net [dict values $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Remove the wires that cross the changed cells
# A neighbour's Metal2 across a new or resized cell's pin would leave its net no access point.
set crossing [remove_wires_over $block $changed_cells 0.5]
puts "Routed repair: [llength $changed_cells] cells added, resized or moved, $removed_cells removed;\
  [dict size $touched_nets] nets rerouted for them and $crossing nets that cross them"

# Write the database with the changed nets open
# Their global routes come from a session that routes every net on these cells, and a third session
# routes them in detail, as in the route clean stage.
write_db $::env(RESULTS_DIR)/${stem}_repair_open.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/${stem}_repair_open.sdc
