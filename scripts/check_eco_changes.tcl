# ECO change check

set failures 0
set checks 0

# Record one result
proc expect {condition message} {
  global failures checks
  incr checks
  if {[uplevel 1 [list expr $condition]]} {
    puts "  ok    $message"
  } else {
    puts "  FAIL  $message"
    incr failures
  }
}

# Record a list of changes that must be empty
# Only the first ten are printed, since a broken ECO can change thousands of cells.
proc expect_none {changes ok_message} {
  global failures checks
  incr checks
  if {[llength $changes] == 0} {
    puts "  ok    $ok_message"
    return
  }
  incr failures
  foreach change [lrange $changes 0 9] {
    puts "  FAIL  $change"
  }
  if {[llength $changes] > 10} {
    puts "  FAIL  [expr {[llength $changes] - 10}] more of these"
  }
}

proc give_up {message} {
  puts "FAIL: $message"
  puts "ECO CHANGES FAIL: $message"
  exit 1
}

# Limits of the ECO
set change_limit_pct 4.0
set hold_limit_pct 10.0

# Count hold buffers as the hold share check does
source [file join [file dirname [info script]] hold_buffers.tcl]

# Read the base
if {![info exists ::env(HME_BASE_DB)]} {
  give_up "no base database to read (set HME_BASE_DB)"
}
if {![file readable $::env(HME_BASE_DB)]} {
  give_up "the base $::env(HME_BASE_DB) cannot be read"
}
puts "Reading the base $::env(HME_BASE_DB)"
if {[catch {read_db $::env(HME_BASE_DB)} message]} {
  give_up "the base cannot be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "the base holds no block"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Note every counted cell's master and place
# Fill and tap cells are left out of every count. The ECO removes the fill and fills the rows again,
# so each fill cell would count as changed, and the taps belong to the rows rather than the logic.
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    dict set states [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Note every port's pin placement and shapes
proc port_shapes {block} {
  set ports [dict create]
  foreach term [$block getBTerms] {
    set pins {}
    foreach pin [$term getBPins] {
      set boxes {}
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        lappend boxes [list [expr {$layer eq "NULL" ? "via" : [$layer getName]}] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lappend pins [list [$pin getPlacementStatus] [lsort $boxes]]
    }
    dict set ports [$term getName] [lsort $pins]
  }
  return $ports
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Sort the base's macros, flops and clock tree cells
# Clock gates are sequential masters, so they are taken out before the flops.
puts "Sorting the base's cells"
set base_cells [cell_states $block]
set base_ports [port_shapes $block]
set frozen [dict create]
set class_counts [dict create macro 0 flop 0 clock 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set class macro
  } elseif {[regexp {^sg13g2_s?lgcp_} [$master getName]]} {
    set class clock
  } elseif {[$master isSequential]} {
    set class flop
  } elseif {[drives_clock $inst]} {
    set class clock
  } else {
    continue
  }
  dict set frozen [$inst getName] $class
  dict incr class_counts $class
}
puts "  [dict size $base_cells] cells, [dict get $class_counts macro] macros, [dict get $class_counts flop] flops and\
  latches, [dict get $class_counts clock] clock tree cells, [dict size $base_ports] ports"

# Find the other sizes of a master with the same pins
proc other_sizes {master_name} {
  set db [ord::get_db]
  if {![regexp {^(.*)_([0-9]+)$} $master_name -> stem]} {
    return {}
  }
  set pins {}
  foreach mterm [[$db findMaster $master_name] getMTerms] {
    lappend pins [$mterm getName]
  }
  set sizes {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {$name eq $master_name || ![regexp {^(.*)_([0-9]+)$} $name -> other_stem] || $other_stem ne $stem} continue
      set other_pins {}
      foreach mterm [$master getMTerms] {
        lappend other_pins [$mterm getName]
      }
      if {[lsort $other_pins] eq [lsort $pins]} {
        lappend sizes $master
      }
    }
  }
  return $sizes
}

proc resize {inst} {
  foreach master [other_sizes [[$inst getMaster] getName]] {
    set old_name [[$inst getMaster] getName]
    if {[$inst swapMaster $master]} {
      return "$old_name to [$master getName]"
    }
  }
  return ""
}

# Plant a bad ECO in a copy of the base
# One flop moves by three sites, one clock buffer takes another size, and enough other gates take
# another size to pass the changed share by half a point.
if {[info exists ::env(HME_PLANT_DB)]} {
  foreach inst [$block getInsts] {
    if {[dict exists $frozen [$inst getName]] && [dict get $frozen [$inst getName]] eq "flop"
        && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      set step [expr {3 * [[[$inst getMaster] getSite] getWidth]}]
      $inst setLocation [expr {$x + $step}] $y
      puts "moved flop [$inst getName] by [expr {$step / $dbu}] um"
      break
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $frozen [$inst getName]] && [dict get $frozen [$inst getName]] eq "clock"
        && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set change [resize $inst]
      if {$change ne ""} {
        puts "resized clock buffer [$inst getName] from $change"
        break
      }
    }
  }
  set needed [expr {int(ceil(($change_limit_pct + 0.5) / 100.0 * [dict size $base_cells])) - 2}]
  set resized 0
  foreach inst [$block getInsts] {
    if {$resized >= $needed} break
    if {[dict exists $frozen [$inst getName]] || ![is_logic [$inst getMaster]]} continue
    if {[resize $inst] ne ""} {
      incr resized
    }
  }
  puts "resized $resized other gates"
  write_db $::env(HME_PLANT_DB)
  puts "wrote $::env(HME_PLANT_DB)"
  exit 0
}

# Read the ECO into a database of its own
if {![info exists ::env(HME_ECO_DB)]} {
  give_up "no ECO database to read (set HME_ECO_DB)"
}
if {![file readable $::env(HME_ECO_DB)]} {
  give_up "the ECO $::env(HME_ECO_DB) cannot be read"
}
puts "Reading the ECO $::env(HME_ECO_DB)"
set eco_db [odb::dbDatabase_create]
if {[catch {odb::read_db $eco_db $::env(HME_ECO_DB)} message]} {
  give_up "the ECO cannot be read: $message"
}
if {[$eco_db getChip] eq "NULL" || [[$eco_db getChip] getBlock] eq "NULL"} {
  give_up "the ECO holds no block"
}
set eco_block [[$eco_db getChip] getBlock]

# Compare every cell with the base
puts "Comparing cells"
set eco_cells [cell_states $eco_block]
set added {}
set resized {}
set moved {}
set removed {}
set frozen_changes [dict create macro {} flop {} clock {}]
set class_labels {macro macro flop "flop or latch" clock "clock tree cell"}

proc place_text {x y orient} {
  global dbu
  return [format "(%.2f, %.2f) %s" [expr {$x / $dbu}] [expr {$y / $dbu}] $orient]
}

dict for {name state} $base_cells {
  lassign $state master x y orient
  if {![dict exists $eco_cells $name]} {
    lappend removed $name
    set change removed
  } else {
    lassign [dict get $eco_cells $name] new_master new_x new_y new_orient
    if {$new_master ne $master} {
      lappend resized $name
      set change "resized from $master to $new_master"
    } elseif {[list $new_x $new_y $new_orient] ne [list $x $y $orient]} {
      lappend moved $name
      set change "moved from [place_text $x $y $orient] to [place_text $new_x $new_y $new_orient]"
    } else {
      continue
    }
  }
  if {[dict exists $frozen $name]} {
    set class [dict get $frozen $name]
    dict lappend frozen_changes $class "[dict get $class_labels $class] $name $change"
  }
}
dict for {name state} $eco_cells {
  if {![dict exists $base_cells $name]} {
    lappend added $name
  }
}

# Compare every port with the base
puts "Comparing ports"
set eco_ports [port_shapes $eco_block]
set port_changes {}
dict for {name pins} $base_ports {
  if {![dict exists $eco_ports $name]} {
    lappend port_changes "port $name removed"
  } elseif {[dict get $eco_ports $name] ne $pins} {
    lappend port_changes "port $name has other pin shapes or placement"
  }
}
dict for {name pins} $eco_ports {
  if {![dict exists $base_ports $name]} {
    lappend port_changes "port $name added"
  }
}

# Measure the hold buffers of both revisions
puts "Measuring hold buffers"
set base_hold [measure_hold_buffers $block]
set eco_hold [measure_hold_buffers $eco_block]

proc hold_share {figures} {
  set cell_area [dict get $figures cell_area]
  return [expr {$cell_area > 0 ? 100.0 * [dict get $figures hold_area] / $cell_area : 100.0}]
}

# Count the cells that the ECO turned into delay cells
# The hold share check does not count them as hold buffers, so they are only reported.
set delay_count 0
set delay_area 0.0
foreach name $resized {
  set master [[$eco_block findInst $name] getMaster]
  if {[string match sg13g2_dlygate* [$master getName]]} {
    incr delay_count
    set delay_area [expr {$delay_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  }
}

# Print the changes against their limits
set instances [dict size $base_cells]
set changes [expr {[llength $added] + [llength $resized] + [llength $moved] + [llength $removed]}]
set change_pct [expr {$instances > 0 ? 100.0 * $changes / $instances : 100.0}]
set base_hold_pct [hold_share $base_hold]
set eco_hold_pct [hold_share $eco_hold]
set frozen_count 0
dict for {class items} $frozen_changes {
  incr frozen_count [llength $items]
}
puts "ECO changes"
puts [format "  %-46s %-34s %s" item measured limit]
foreach {label value limit} [list \
  "base instances, without fill and taps" $instances "" \
  "added" [llength $added] "" \
  "resized" [llength $resized] "" \
  "moved" [llength $moved] "" \
  "removed" [llength $removed] "" \
  "changed share" [format "%.2f%%" $change_pct] [format "%.0f%%" $change_limit_pct] \
  "hold buffers in the base" [format "%d, %.2f%% of cell area" [dict get $base_hold hold] $base_hold_pct] \
    [format "%.0f%%" $hold_limit_pct] \
  "hold buffers in the ECO" [format "%d, %.2f%% of cell area" [dict get $eco_hold hold] $eco_hold_pct] \
    [format "%.0f%%" $hold_limit_pct] \
  "gates resized into delay cells, not counted" [format "%d, %.0f um2" $delay_count $delay_area] "" \
  "macros, flops and clock tree cells changed" $frozen_count 0 \
  "ports changed" [llength $port_changes] 0] {
  puts [string trimright [format "  %-46s %-34s %s" $label $value $limit]]
}

puts "Checks"
expect {[dict get $class_counts flop] > 0} \
  "the base has flops or latches ([dict get $class_counts flop]), so its masters carry the sequential flag"
expect {[dict get $class_counts clock] > 0} \
  "the base has clock tree cells ([dict get $class_counts clock]) on nets of type CLOCK"
expect_none [dict get $frozen_changes macro] \
  "no macro moved, resized or removed ([dict get $class_counts macro] in the base)"
expect_none $port_changes "no port changed its pins ([dict size $base_ports] in the base)"
expect_none [dict get $frozen_changes flop] \
  "no flop or latch moved, resized or removed ([dict get $class_counts flop] in the base)"
expect_none [dict get $frozen_changes clock] \
  "no clock tree cell moved, resized or removed ([dict get $class_counts clock] in the base)"
expect {$instances > 0 && $change_pct <= $change_limit_pct} \
  [format "%.2f%% of the base's instances changed, at most %.0f%%" $change_pct $change_limit_pct]
expect {$base_hold_pct <= $hold_limit_pct} \
  [format "hold buffers are %.2f%% of cell area in the base, at most %.0f%%" $base_hold_pct $hold_limit_pct]
expect {$eco_hold_pct <= $hold_limit_pct} \
  [format "hold buffers are %.2f%% of cell area in the ECO, at most %.0f%%" $eco_hold_pct $hold_limit_pct]

if {$failures > 0} {
  puts "ECO CHANGES FAIL: $failures of $checks checks failed"
  exit 1
}
puts "ECO CHANGES PASS: $checks checks"
