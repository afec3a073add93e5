# ECO revision on the routed base

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set base $::env(HME_ECO_BASE)
read_db $base/6_final.odb
set block [ord::get_db_block]

# Read the base's parasitics of each corner
foreach corner {slow fast} {
  read_spef -corner $corner $base/6_final_$corner.spef
}

# Read the ECO constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(HME_ECO_SDC)
source $::env(HME_ROOT)/flow/wire_rc.tcl

# Report setup, hold and slews
proc report_figures {label} {
  puts "ECO $label"
  puts [format "  setup at the slow corner  %.3f ns, %d endpoints below zero" \
    [sta::worst_slack -max -corner slow] [sta::endpoint_violation_count max]]
  puts [format "  hold at the fast corner   %.3f ns, %d endpoints below zero" \
    [sta::worst_slack -min -corner fast] [sta::endpoint_violation_count min]]
  puts [format "  hold at the slow corner   %.3f ns" [sta::worst_slack -min -corner slow]]
  puts [format "  transitions               %d pins over their limit, worst slack %.3f ns" \
    [sta::max_slew_violation_count] [sta::max_slew_check_slack]]
  report_check_types -max_capacitance -max_fanout -violators
}
report_figures "before the repair"
set setup_before [sta::worst_slack -max -corner slow]

# Remove the fill
remove_fillers

# Note every cell's master and place, and every net's pins
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set cells_before [cell_states $block]
set pins_before [net_pins $block]

# Hold the flops, macros and the clock tree
# Flops, clock gates and macros are held by leaving the repairs no other size for them. A dont_touch on
# them would also stop every buffer in front of their pins, and repair_design then stops with RSZ-3006.
set sequential {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isSequential]} {
      lappend sequential [$master getName]
    }
  }
}
set_dont_use [concat $::env(DONT_USE_CELLS) $sequential]
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
      dict set clock_cells [$inst getName] 1
    }
  }
}
puts "ECO: [dict size $clock_cells] clock tree cells held"

# Lock every existing instance
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

source $::env(HME_ROOT)/flow/reroute.tcl

# Read the base's wires over placement estimates
# The estimates serve only the nets that the repair changes. Without them the repair falls back to
# wire-load models (EST-0027) and buffers long nets as if they were short. Global-route estimates
# stopped the repair, since the routes read back from the guides did not reach every pin of some nets
# (RSZ-0074, GRT-0703).
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $base/6_final_$corner.spef
}

# Repair slews
# The margin allows for the wires of the changed nets, which are estimated until they are routed again.
repair_design -slew_margin $::env(HME_ECO_SLEW_MARGIN) -verbose
report_figures "after the slew repair"

# Find the cells of each size family
# A buffer's family also holds the delay cells, so that a buffer on a short path can become one.
proc size_families {dont_use} {
  set families {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[$master getType] ne "CORE" || [$master isSequential] || $name in $dont_use} continue
      if {![regexp {^(.*)_([0-9]+)$} $name -> stem drive]} continue
      if {[string match sg13g2_dlygate* $stem]} {
        set stem sg13g2_buf
        set drive 0
      }
      dict lappend families $stem [list $name $drive]
    }
  }
  return $families
}

# List the slower variants of each cell
# A variant is slower when it has a lower drive, and every delay cell is slower than any buffer.
proc slower_variants {families} {
  set variants {}
  dict for {stem members} $families {
    foreach member $members {
      lassign $member name drive
      set slower {}
      foreach other [lsort -integer -decreasing -index 1 $members] {
        if {[lindex $other 1] < $drive} {
          lappend slower [lindex $other 0]
        }
      }
      dict set variants $name $slower
    }
  }
  return $variants
}

# Count the short paths through each gate
# Gates shared by many short paths come first, so that one change serves them all.
proc hold_path_drivers {hold_target} {
  set counts {}
  foreach end [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || ![$pin is_driver]} continue
      set db_inst [sta::sta_to_db_inst $inst]
      if {$db_inst eq "NULL" || [[$db_inst getMaster] isSequential] || [[$db_inst getMaster] isBlock]} break
      if {[$db_inst isDoNotTouch]} continue
      dict incr counts [get_full_name $pin]
    }
  }
  return [lsort -integer -decreasing -stride 2 -index 1 $counts]
}

proc net_slew {pin} {
  set worst 0.0
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    set worst [expr {max($worst, [get_property $other slew_max])}]
  }
  return $worst
}

# Slow the short paths by slower variants
# Each gate takes the variant that brings its short paths nearest above the target, with setup and slews kept.
proc slow_short_paths {variants hold_target setup_margin slew_limit} {
  set resized 0
  set ranked [hold_path_drivers $hold_target]
  foreach {name count} $ranked {
    set hold [get_property [get_pins $name] slack_min]
    if {$hold >= $hold_target} continue
    set inst [[get_pins $name] instance]
    set inst_name [get_full_name $inst]
    set original [[sta::sta_to_db_inst $inst] getMaster]
    set original [$original getName]
    if {![dict exists $variants $original]} continue
    set setup_floor [expr {min($setup_margin, [get_property [get_pins $name] slack_max])}]
    set best $original
    set best_hold $hold
    foreach cell [dict get $variants $original] {
      replace_cell $inst_name $cell
      set pin [get_pins $name]
      set trial_hold [get_property $pin slack_min]
      if {[get_property $pin slack_max] < $setup_floor || [net_slew $pin] > $slew_limit} continue
      if {$best_hold < $hold_target ? $trial_hold > $best_hold : $trial_hold >= $hold_target && $trial_hold < $best_hold} {
        set best $cell
        set best_hold $trial_hold
      }
    }
    replace_cell $inst_name $best
    if {$best ne $original} {
      incr resized
      puts [format "  %s from %s to %s, hold %.3f to %.3f ns on %d short paths" $inst_name $original $best $hold $best_hold $count]
    }
  }
  puts "ECO: $resized of [expr {[llength $ranked] / 2}] gates on short paths slowed by a slower variant"
}

# Repair hold, slower variants first
set slew_limit [expr {0.8 * (1.0 - $::env(HME_ECO_SLEW_MARGIN) / 100.0)}]
set variants [slower_variants [size_families [concat $::env(DONT_USE_CELLS) $sequential]]]
slow_short_paths $variants $::env(HOLD_SLACK_MARGIN) $::env(SETUP_SLACK_MARGIN) $slew_limit
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_figures "after the hold repair"

# Legalize the new and resized cells
# Every other cell stays locked, so that detailed placement moves nothing else.
foreach inst $locked {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne [lindex [dict get $cells_before $name] 0]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Count the changes
set cells_after [cell_states $block]
set added {}
set resized {}
set moved {}
set removed {}
foreach name [dict keys $cells_after] {
  if {![dict exists $cells_before $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $cells_before $name] master x y orient
  lassign [dict get $cells_after $name] new_master new_x new_y new_orient
  if {$new_master ne $master} {
    lappend resized $name
  } elseif {[list $new_x $new_y $new_orient] ne [list $x $y $orient]} {
    lappend moved $name
  }
}
foreach name [dict keys $cells_before] {
  if {![dict exists $cells_after $name]} {
    lappend removed $name
  }
}

# Check that no macro, flop or clock tree cell changed
set frozen_changes {}
foreach name [concat $resized $moved $removed] {
  set master [[ord::get_db] findMaster [lindex [dict get $cells_before $name] 0]]
  if {[$master isBlock] || [$master isSequential] || [dict exists $clock_cells $name]} {
    lappend frozen_changes $name
  }
}

# Measure the hold buffers
# Hold repair names its buffers hold<N>. A cell that became a delay cell counts with them.
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]
      || ([string match sg13g2_dlygate* [$master getName]] && [$inst getName] in $resized)} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}

# Record the changes against their limits
set instances [dict size $cells_before]
set changes [expr {[llength $added] + [llength $resized] + [llength $moved] + [llength $removed]}]
set change_pct [expr {100.0 * $changes / $instances}]
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
set record [open $::env(REPORTS_DIR)/6_eco_changes.rpt w]
set lines [list "ECO changes on $base/6_final.odb"]
foreach {label value} [list \
  "instances of the base without fill" $instances \
  "added" [llength $added] \
  "resized" [llength $resized] \
  "moved" [llength $moved] \
  "removed" [llength $removed] \
  "changed share" [format "%.2f%% of instances, limit 4%%" $change_pct] \
  "hold buffers" [format "%d cells, %.0f of %.0f um2" $hold_count $hold_area $cell_area] \
  "hold buffer share" [format "%.2f%% of cell area, limit 10%%" $hold_pct] \
  "macros, flops and tree cells changed" [llength $frozen_changes]] {
  lappend lines [format "  %-38s %s" $label $value]
}
foreach line $lines {
  puts $line
  puts $record $line
}
close $record

# Stop on a limit
set setup_after [sta::worst_slack -max -corner slow]
set failures {}
if {$change_pct > 4.0} {
  lappend failures [format "%.2f%% of instances changed, more than 4%%" $change_pct]
}
if {$hold_pct > 10.0} {
  lappend failures [format "hold buffers are %.2f%% of cell area, more than 10%%" $hold_pct]
}
if {[llength $frozen_changes] > 0} {
  lappend failures "[llength $frozen_changes] macros, flops or tree cells changed: [lrange $frozen_changes 0 4]"
}
if {$setup_after < 0.0 && $setup_after < $setup_before - 0.001} {
  lappend failures [format "setup at the slow corner fell from %.3f to %.3f ns" $setup_before $setup_after]
}
foreach failure $failures {
  puts "ECO FAIL: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts [format "ECO: setup at the slow corner %.3f ns, against the base's %.3f ns" $setup_after $setup_before]

# Remove the wires of every changed net
set pins_after [net_pins $block]
set touched {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name [concat $resized $moved] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Route the changed nets again
puts "ECO: [dict size $touched] nets rerouted for the ECO"
route_open_nets $block 6_eco $::env(HME_ECO_ROUTE_END_ITERATION)

# Route the nets of the violations left among the changed nets again
set left [clean_violations $block $::env(REPORTS_DIR)/6_eco_drc.rpt 6_eco_clean $::env(REPAIR_ROUTE_END_ITERATION) 3]
puts "ECO: $left router violations left"

# Refill the rows and reconnect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Report the result on fresh parasitics
write_corner_spefs $::env(RESULTS_DIR)/6_eco
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_$corner.spef
}
report_figures "after routing"
