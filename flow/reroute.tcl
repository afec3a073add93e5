# Rerouting on a routed database

# Route every net that has no wires
# Global routing takes only the nets without wires. The routes read back from the guides of a routed
# database did not reach every pin of some nets, and incremental global routing stopped on them (RSZ-0074,
# GRT-0703), so the routes are made afresh here. Detailed routing routes every net that has a global route,
# and a net that keeps its wires would be routed a second time over them (458,288 violations at 30% of the
# first round in a trial), so the global routes of the nets with wires are removed first. The router also
# checks a net that it does not route against its own buffers' pins with its non-default rule's spacing,
# which gave 3,549 false Metal1 spacing hits on the tree's nets in a trial. The nets that keep their wires
# therefore lose the rule, and their wires keep its spacing.
proc route_open_nets {block name end_iteration} {
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -congestion_iterations 20 -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_$name.rpt
  set kept 0
  set rule_nets 0
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    $net clearGuides
    incr kept
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr rule_nets
    }
  }
  puts "Rerouting: $kept nets keep their wires, $rule_nets of them with a non-default rule"
  detailed_route -output_drc $::env(REPORTS_DIR)/${name}_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_$name.log \
    -droute_end_iter $end_iteration -verbose 1
}

# Insert antenna diodes and route their nets again
# The diodes are placed with every other cell locked, so that no routed wire loses its pin.
proc repair_routed_antennas {block name end_iteration} {
  set existing {}
  set locked {}
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set violations [repair_antennas]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set diode_nets {}
  foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set diode_nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $diode_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "Rerouting: [dict size $diode_nets] nets with new antenna diodes"
  if {[dict size $diode_nets] == 0} {
    return 0
  }
  route_open_nets $block $name $end_iteration
  return [dict size $diode_nets]
}

# Remove the wires of every net in a router violation
# The nets that meet in the first detailed route's open violations are routed again with the changed nets,
# since a net that keeps its wires is never moved. The report escapes brackets as the database does, so
# its names are looked up as they stand. Returns their count.
proc remove_violating_wires {block report} {
  set nets {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
      if {[string match net:* $source]} {
        dict set nets [string range $source 4 end] 1
      }
    }
  }
  close $file
  set removed 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  return $removed
}

# Count the violations in a router report
proc report_violations {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# Route the nets of a router report's violations again, until none is left
# Rerouting the nets of one report can leave violations among the nets that it moved, so the nets of each
# pass's own report are taken in turn. Returns the number of violations in the last report.
proc clean_violations {block report name end_iteration passes} {
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set count [report_violations $report]
    if {$count == 0} {
      return 0
    }
    set removed [remove_violating_wires $block $report]
    puts "Rerouting: pass $pass of $name takes $removed nets in $count router violations"
    if {$removed == 0} {
      return $count
    }
    route_open_nets $block ${name}_$pass $end_iteration
    set report $::env(REPORTS_DIR)/${name}_${pass}_drc.rpt
  }
  return [report_violations $report]
}
