# ECO revision on the routed base

source $::env(SCRIPTS_DIR)/load.tcl

# Time the typical corner too
# The flow's corners are slow and fast, and the stepping asks for hold at the typical corner as well.
# Its wires are the nominal extraction.
set ::env(CORNERS) "slow fast typ"
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set hold_corners {fast typ slow}

proc read_corner_spefs {stem} {
  foreach {corner suffix} {slow _slow fast _fast typ {}} {
    read_spef -corner $corner $stem$suffix.spef
  }
}

# Report setup, hold and slews
proc report_figures {label} {
  puts "ECO $label"
  puts [format "  setup at the slow corner  %.3f ns, %d endpoints below zero" \
    [sta::worst_slack -max -corner slow] [sta::endpoint_violation_count max]]
  foreach corner $::hold_corners {
    set short [find_timing_paths -path_delay min -corner $corner -slack_max 0.0 -group_path_count 1000000 -endpoint_path_count 1]
    puts [format "  hold at the %-4s corner   %.3f ns, %d endpoints below zero" $corner \
      [sta::worst_slack -min -corner $corner] [llength $short]]
  }
  puts [format "  transitions               %d pins over their limit, worst slack %.3f ns" \
    [sta::max_slew_violation_count] [sta::max_slew_check_slack]]
  report_check_types -max_capacitance -max_fanout -violators
}

# Read the base, or the ECO's final views for the report after routing
set step [expr {[info exists ::env(HME_ECO_STEP)] ? $::env(HME_ECO_STEP) : "repair"}]
if {$step in {report round}} {
  set base $::env(RESULTS_DIR)
} else {
  set base $::env(HME_ECO_BASE)
}
read_db $base/6_final.odb
set block [ord::get_db_block]
read_corner_spefs $base/6_final

# Read the ECO constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(HME_ECO_SDC)
source $::env(HME_ROOT)/flow/wire_rc.tcl
if {$step eq "report"} {
  report_figures "after routing, on fresh extraction"
  report_check_types -max_slew -violators
  exit
}
report_figures "before the repair"
set setup_before [sta::worst_slack -max -corner slow]

# Leave a routed ECO that meets its targets as it is
# A later round then writes no open database, and make keeps the final views of the round before.
if {$step eq "round"} {
  set met [expr {$setup_before >= 0.0 && [sta::max_slew_violation_count] == 0}]
  foreach corner $hold_corners {
    set met [expr {$met && [sta::worst_slack -min -corner $corner] >= 0.0}]
  }
  if {$met} {
    set record [open $::env(REPORTS_DIR)/6_round_changes.rpt w]
    puts $record "ECO round on $base/6_final.odb: setup, hold and transitions met, nothing changed"
    close $record
    puts "ECO: setup, hold and transitions met, so the round changes nothing"
    exit
  }
}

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
read_corner_spefs $base/6_final

# Repair the routed base, or, in the second round, the routed ECO on its own extracted wires
set stem [expr {$step eq "round" ? "6_round" : "6_repair"}]
if {$step eq "round"} {
  source $::env(HME_ROOT)/eco/second_round.tcl
} else {
  source $::env(HME_ROOT)/eco/first_round.tcl
}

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
set record [open $::env(REPORTS_DIR)/${stem}_changes.rpt w]
set lines [list "ECO changes on $base/6_final.odb"]
set figures [list \
  "instances before the round without fill" $instances \
  "added" [llength $added] \
  "resized" [llength $resized] \
  "moved" [llength $moved] \
  "removed" [llength $removed] \
  "changed share" [format "%.2f%% of instances, limit 4%%" $change_pct] \
  "macros, flops and tree cells changed" [llength $frozen_changes]]
if {$step eq "repair"} {
  lappend figures \
    "hold buffers" [format "%d cells, %.0f of %.0f um2" $hold_count $hold_area $cell_area] \
    "hold buffer share" [format "%.2f%% of cell area, limit 10%%" $hold_pct] \
    "hold program" [format "%d segments, %d path rows, %d left to the tool, %.1f s" [dict size $segments] $program_rows $program_dropped $solve_seconds] \
    "hold endpoints below zero, base" [lindex $hold_counts 0] \
    "fixed by the program's resizes" [format "%d (%d gates)" [expr {[lindex $hold_counts 0] - $after_resize}] $lp_resized] \
    "fixed by the program's delay cells" [format "%d (%d cells)" [expr {$after_resize - $after_cells}] $lp_cells] \
    "fixed by repair_timing" [expr {$after_cells - $after_repair}] \
    "hold endpoints below zero, left" $after_repair
}
foreach {label value} $figures {
  lappend lines [format "  %-40s %s" $label $value]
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

# Remove the wires that cross the new, resized and moved cells
# The router never moves a net that keeps its wires, so a neighbour's Metal2 over a new pin would leave it no
# access point without a short.
set changed_insts [lmap name [concat $added $resized $moved] {$block findInst $name}]
set crossing [remove_wires_over $block $changed_insts 0.5]
puts "ECO: [dict size $touched] changed nets and $crossing nets across changed cells rerouted"

# Write the repaired database with the changed nets open
# Their global routes are made on every net of this database in a session of its own, and the route
# clean steps route them.
write_db $::env(RESULTS_DIR)/${stem}_open.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/${stem}_open.sdc
