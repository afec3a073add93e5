# Rerouting on a routed database

# Route every net that has no wires
# A net that keeps its wires would be routed a second time over them by the detailed router (458,288
# violations at 30% of the first round in a trial), so the global routes of the nets with wires are removed
# first. The router also checks a net that it does not route against its own buffers' pins with its
# non-default rule's spacing, which gave 3,549 false Metal1 spacing hits on the tree's nets in a trial. The
# nets that keep their wires therefore lose the rule, and their wires keep its spacing.
# The open nets take their global routes from a guide file that write_full_guides made on the same cells.
# Global routing of the open nets alone sees the routed nets' tracks as free (925 nets at 2.6% usage in the
# ECO on flow_s5a), so their guides ran through full regions and the detailed router left long nets and
# clock nets two to seven times their length. Without a file the open nets are routed alone, as before.
proc route_open_nets {block name end_iteration {guides ""}} {
  if {$guides ne ""} {
    read_guides $guides
  } else {
    source $::env(FASTROUTE_TCL)
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    global_route -congestion_iterations 20 -allow_congestion -verbose \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_$name.rpt
  }
  set kept 0
  set open 0
  set rule_nets 0
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} {
      incr open [expr {[llength [$net getGuides]] > 0}]
      continue
    }
    $net clearGuides
    incr kept
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr rule_nets
    }
  }
  puts "Rerouting: $open open nets with global routes, $kept nets keep their wires, $rule_nets of them with a non-default rule"
  detailed_route -output_drc $::env(REPORTS_DIR)/${name}_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_$name.log \
    -droute_end_iter $end_iteration -verbose 1
}

# Write global routes of every net to a file
# The wires are removed first, since the global router takes only nets without wires, so this runs in a
# session that writes no database. The routes depend only on the cells and their nets, so one file serves
# every pass on the same cells. The settings are the global routing stage's.
proc write_full_guides {block file} {
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
    $net clearGuides
  }
  puts "Rerouting: global routes of $removed routed nets and the open ones"
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -congestion_iterations 20 -allow_congestion -verbose
  write_guides $file
}

# Width plus height of the box around a net's cell pins, in database units
proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {[llength $xs] == 0} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Remove the wires that cross new cells
# The router moves no net that keeps its wires, so a neighbour's Metal2 across a new cell's pin
# leaves the new net no access point without a short. Every local net (pins within the span) with a
# Metal1 or Metal2 shape, or a via onto Metal2, within the halo of a new cell is routed again with the
# changed nets. Longer nets keep their wires: rerouted among the routed wires, 888 nets wider than 200 um
# grew by 78,381 um in a trial, some to four times their length, while 570 local nets grew by 836 um.
# A long net that does block a pin is taken by the route clean passes from its violation.
# Returns the count of nets whose wires were removed.
proc remove_wires_over {block insts halo {span 50}} {
  set span [expr {round($span * [$block getDbUnitsPerMicron])}]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($halo * $dbu)}]
  set bin [expr {10 * $dbu}]
  set boxes {}
  set index {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $halo}]
    set y1 [expr {[$box yMin] - $halo}]
    set x2 [expr {[$box xMax] + $halo}]
    set y2 [expr {[$box yMax] + $halo}]
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
      for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
        dict lappend index $bx,$by [llength $boxes]
      }
    }
    lappend boxes [list $x1 $y1 $x2 $y2]
  }

  # Find the nets with a low shape in a box
  set low_layers {Metal1 Metal2}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set crossing {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || [pin_span $net] > $span} {
      continue
    }
    set found 0
    $iterator begin $wire
    while {!$found && [$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        set near {}
        for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
          for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
            if {[dict exists $index $bx,$by]} {
              lappend near {*}[dict get $index $bx,$by]
            }
          }
        }
        if {[llength $near] == 0} {
          continue
        }
        set layers [list [[odb::dbWirePathShape_layer_get $path_shape] getName]]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        }
        if {[lindex $layers 0] ni $low_layers && [lindex $layers end] ni $low_layers} {
          continue
        }
        foreach i $near {
          lassign [lindex $boxes $i] box_x1 box_y1 box_x2 box_y2
          if {$x2 >= $box_x1 && $x1 <= $box_x2 && $y2 >= $box_y1 && $y1 <= $box_y2} {
            set found 1
            break
          }
        }
        if {$found} {
          break
        }
      }
    }
    if {$found} {
      lappend crossing $net
    }
  }

  foreach net $crossing {
    odb::dbWire_destroy [$net getWire]
  }
  return [llength $crossing]
}

# Insert antenna diodes and remove their nets' wires
# The diodes are placed with every other cell locked, so that no routed wire loses its pin. The caller
# routes the open nets. Returns the count of nets with new diodes.
proc insert_routed_antennas {block {ratio_margin 0}} {
  set existing {}
  set locked {}
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_antennas -ratio_margin $ratio_margin
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set diodes {}
  set diode_nets {}
  foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]]} {
      continue
    }
    lappend diodes $inst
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
  if {[dict size $diode_nets] > 0} {
    set crossing [remove_wires_over $block $diodes 0.5]
    puts "Rerouting: $crossing nets whose wires cross the diodes"
  }
  return [dict size $diode_nets]
}

# Insert antenna diodes and route their nets again in one session, with open nets routed alone
proc repair_routed_antennas {block name end_iteration {ratio_margin 0}} {
  set count [insert_routed_antennas $block $ratio_margin]
  if {$count > 0} {
    route_open_nets $block $name $end_iteration
  }
  return $count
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

# Remove the wires of the local nets around every violation of a router report
# A diode or buffer inserted into a routed database sits under the wires of its neighbours, and the short
# between its net and a neighbour's came back each time the two nets alone were rerouted (111 violations
# through three passes). Rerouting every net whose pins lie within a small span and whose pin box comes
# within the halo of a violation gives the pair room. One pass took 123 such violations to 0 in a trial.
# A run of the stage that stayed at 103 reported the diode route's own 103 violations again, since its
# pass was not the first detailed route of its session.
# Returns the count of nets whose wires were removed.
proc remove_local_wires_near {block report halo span} {
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($halo * $dbu)}]
  set span [expr {round($span * $dbu)}]
  set file [open $report]
  set text [read $file]
  close $file
  set boxes {}
  foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    lappend boxes [list [expr {round($x1 * $dbu) - $halo}] [expr {round($y1 * $dbu) - $halo}] \
      [expr {round($x2 * $dbu) + $halo}] [expr {round($y2 * $dbu) + $halo}]]
  }
  set removed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x_low [tcl::mathfunc::min {*}$xs]
    set x_high [tcl::mathfunc::max {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set y_high [tcl::mathfunc::max {*}$ys]
    if {$x_high - $x_low > $span || $y_high - $y_low > $span} {
      continue
    }
    foreach box $boxes {
      lassign $box box_x1 box_y1 box_x2 box_y2
      if {$x_high < $box_x1 || $x_low > $box_x2 || $y_high < $box_y1 || $y_low > $box_y2} {
        continue
      }
      odb::dbWire_destroy $wire
      incr removed
      break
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
# pass's own report are taken in turn. A detailed route after the first in one session starts from the
# earlier markers and reports them again, so only a session's first pass counts its own violations.
# Returns the number of violations in the last report.
proc clean_violations {block report name end_iteration passes {guides ""}} {
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set count [report_violations $report]
    if {$count == 0} {
      return 0
    }
    set removed [remove_violating_wires $block $report]
    if {$removed == 0} {
      puts "Rerouting: pass $pass of $name finds no net to take in $count router violations"
      return $count
    }
    set local [remove_local_wires_near $block $report 1.5 50]
    puts "Rerouting: pass $pass of $name takes $removed nets in $count router violations and $local local nets around them"
    route_open_nets $block ${name}_$pass $end_iteration $guides
    set report $::env(REPORTS_DIR)/${name}_${pass}_drc.rpt
  }
  return [report_violations $report]
}
