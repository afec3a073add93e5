# Cell area by class

# Usage: openroad -no_splash -exit scripts/report_area_classes.tcl, with HME_CHECK_DB naming the database.
# With HME_BASE_DB naming an earlier database as well, the script also reports the growth from it by class.

set class_order {logic scan_flop scan_replace scan_chain clock_tree clock_gate hold rebuffer resize placement wire
  load_slew max_cap fanout port tie antenna other}
set class_labels {
  logic        "synthesized logic"
  scan_flop    "scan flops"
  scan_replace "scan flop replacement"
  scan_chain   "scan chain cells"
  clock_tree   "clock tree buffers and inverters"
  clock_gate   "clock gates"
  hold         "hold buffers"
  rebuffer     "timing repair buffers"
  resize       "resized cells"
  placement    "global placement repair buffers"
  wire         "repair_design wire repeaters"
  load_slew    "repair_design slew buffers"
  max_cap      "repair_design capacitance buffers"
  fanout       "repair_design fanout buffers"
  port         "port buffers"
  tie          "tie cells"
  antenna      "antenna diodes"
  other        "other"
}

# Tell whether a master counts as cell area
# Macros, fill, pads, end caps and tap cells are left out, as in the hold share check.
proc cell_kind {master} {
  if {[$master isBlock]} {
    return macro
  }
  if {[$master isFiller] || [$master getType] eq "CORE_SPACER"} {
    return fill
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    return tap
  }
  if {[$master isPad] || [$master isEndCap]} {
    return pad
  }
  return cell
}

proc output_is_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Class of a cell by its name and master
# The tree builder names its buffers clkbuf_*, its dummy loads clkload<N>, the balancing chains delaybuf_*
# and cloned gates clone_*. The project's tree stage names its taps and macro buffers clock_tap_*, and the
# fanout split <buffer>_split*; earlier databases also hold clkbuf_mouth_* and clkbuf_port_*.
# Timing-driven global placement keeps the buffers of its own repair_design runs as
# place<N>. repair_design names its buffers wire<N>, load_slew<N>, max_cap<N> and fanout<N>, and
# repair_timing its own rebuffer<N>. With -repair_clock_nets the tree builder inserts wire<N> on clock
# nets as well, so those count as clock tree.
proc cell_class {inst master_name} {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
    return antenna
  }
  if {[string match sg13g2_tie* $master_name]} {
    return tie
  }
  if {[regexp {^sg13g2_s?lgcp_} $master_name]} {
    return clock_gate
  }
  if {[regexp {^hold[0-9]+$} $name] && [regexp {^sg13g2_(dlygate|buf)} $master_name]} {
    return hold
  }
  if {[regexp {^(clkbuf_|clkload[0-9]|delaybuf_|clock_tap_)} $name]} {
    return clock_tree
  }
  if {[regexp {^rebuffer[0-9]+$} $name]} {
    return rebuffer
  }
  if {[regexp {^(wire|load_slew|max_cap|fanout)[0-9]+$} $name -> kind]} {
    return [expr {[output_is_clock $inst] ? "clock_tree" : $kind}]
  }
  if {[regexp {^place[0-9]+$} $name]} {
    return placement
  }
  if {[regexp {^(input|output)[0-9]+$} $name]} {
    return port
  }
  if {[regexp {^scan_(enable_[0-9]+_buffer_|in_buffer_|out_buffer_|lockup_latch$)} $name]} {
    return scan_chain
  }
  if {[string match sg13g2_sdf* $master_name]} {
    return scan_flop
  }
  return logic
}

# Read every cell of a block into a dict of name, master, area and class
proc read_cells {block} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set cells [dict create]
  set excluded [dict create macro {0 0.0} fill {0 0.0} tap {0 0.0} pad {0 0.0}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    set kind [cell_kind $master]
    if {$kind ne "cell"} {
      lassign [dict get $excluded $kind] count sum
      dict set excluded $kind [list [incr count] [expr {$sum + $area}]]
      continue
    }
    set master_name [$master getName]
    dict set cells [$inst getName] [list $master_name $area [cell_class $inst $master_name]]
  }

  # Take the core area from its outline, since the macros cut the rows
  set points [[$block getCoreAreaPolygon] getPoints]
  set count [$points size]
  set twice 0
  for {set index 0} {$index < $count} {incr index} {
    set this [$points get $index]
    set next [$points get [expr {($index + 1) % $count}]]
    set twice [expr {$twice + wide([$this getX]) * [$next getY] - wide([$next getX]) * [$this getY]}]
  }
  return [list $cells $excluded [expr {abs($twice) / 2.0 / ($dbu * $dbu)}]]
}

proc add_to {table_name class count area} {
  upvar 1 $table_name table
  if {![dict exists $table $class]} {
    dict set table $class {0 0.0}
  }
  lassign [dict get $table $class] old_count old_area
  dict set table $class [list [expr {$old_count + $count}] [expr {$old_area + $area}]]
}

# Print the cell area of one database by class
proc report_classes {label figures} {
  global class_order class_labels
  lassign $figures cells excluded core_area
  set table [dict create]
  set total 0.0
  dict for {name entry} $cells {
    lassign $entry master_name area class
    add_to table $class 1 $area
    set total [expr {$total + $area}]
  }
  puts "Cell area by class in $label"
  puts [format "  %-36s %8s %12s" class cells um2]
  set sum 0.0
  foreach class $class_order {
    if {[dict exists $table $class]} {
      lassign [dict get $table $class] count area
      puts [format "  %-36s %8d %12.1f" [dict get $class_labels $class] $count $area]
      set sum [expr {$sum + $area}]
    }
  }
  puts [format "  %-36s %8d %12.1f" total [dict size $cells] $sum]
  puts "Outside the cell area"
  foreach {kind title} {macro macros fill "fill cells" tap "tap cells" pad "pads and end caps"} {
    lassign [dict get $excluded $kind] count area
    puts [format "  %-36s %8d %12.1f" $title $count $area]
  }
  set macro_area [lindex [dict get $excluded macro] 1]
  if {$core_area > 0} {
    puts [format "  utilization over the core: %.1f%% of %.0f um2 with macros, %.1f%% without" \
      [expr {100.0 * ($total + $macro_area) / $core_area}] $core_area [expr {100.0 * $total / $core_area}]]
  }
  return $total
}

# Leading part of a name, for the cells that no class takes
proc name_prefix {name} {
  regexp {^[^0-9\[.]*} $name prefix
  return [expr {$prefix eq "" ? $name : $prefix}]
}

# Read the base into a database of its own
set base_figures {}
if {[info exists ::env(HME_BASE_DB)]} {
  if {![file readable $::env(HME_BASE_DB)]} {
    puts "FAIL: the base $::env(HME_BASE_DB) cannot be read"
    exit 1
  }
  puts "Reading the base $::env(HME_BASE_DB)"
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $::env(HME_BASE_DB)
  set base_figures [read_cells [[$base_db getChip] getBlock]]
  odb::dbDatabase_destroy $base_db
}

# Read the database
if {![info exists ::env(HME_CHECK_DB)] || ![file readable $::env(HME_CHECK_DB)]} {
  puts "FAIL: no database to report (set HME_CHECK_DB)"
  exit 1
}
puts "Reading $::env(HME_CHECK_DB)"
read_db $::env(HME_CHECK_DB)
set block [ord::get_db_block]
set figures [read_cells $block]

if {$base_figures ne ""} {
  set base_total [report_classes "the base [file tail $::env(HME_BASE_DB)]" $base_figures]
}
set total [report_classes [file tail $::env(HME_CHECK_DB)] $figures]

# Check the sum against the resizer's design area
# The resizer's figure leaves out only the fill, so every other cell outside the classes is added back.
set outside 0.0
dict for {kind entry} [lindex $figures 1] {
  if {$kind ne "fill"} {
    set outside [expr {$outside + [lindex $entry 1]}]
  }
}
set design_area [expr {[rsz::design_area] * 1e12}]
puts [format "  check: classes and cells outside them but fill sum to %.1f um2, the resizer's design area is %.1f um2" \
  [expr {$total + $outside}] $design_area]
if {abs($total + $outside - $design_area) > 1.0} {
  puts "FAIL: the classes do not add up to the design area"
  exit 1
}
if {$base_figures eq ""} {
  exit 0
}

# Sort every change from the base into a class
# New cells take their own class and removed ones are taken off theirs. A cell that kept its name and
# changed from a plain to a scan flop counts the scan flop of the same size as replacement, and every
# other change of master counts as resizing.
set cells [lindex $figures 0]
set base_cells [lindex $base_figures 0]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set growth [dict create]
set other_prefixes [dict create]
set changed 0
dict for {name entry} $cells {
  lassign $entry master_name area class
  if {![dict exists $base_cells $name]} {
    if {$class in {logic scan_flop}} {
      set class other
      add_to other_prefixes [name_prefix $name] 1 $area
    }
    add_to growth $class 1 $area
    continue
  }
  lassign [dict get $base_cells $name] base_master base_area
  if {$base_master eq $master_name} {
    continue
  }
  incr changed
  set scan_master [regsub {^sg13g2_df} $base_master sg13g2_sdf]
  set scan_cell [$db findMaster $scan_master]
  if {[string match sg13g2_sdf* $master_name] && $scan_master ne $base_master && $scan_cell ne "NULL"} {
    set scan_area [expr {[$scan_cell getWidth] * [$scan_cell getHeight] / ($dbu * $dbu)}]
    add_to growth scan_replace 1 [expr {$scan_area - $base_area}]
    add_to growth resize 0 [expr {$area - $scan_area}]
  } else {
    add_to growth resize 1 [expr {$area - $base_area}]
  }
}
set removed 0
dict for {name entry} $base_cells {
  if {[dict exists $cells $name]} {
    continue
  }
  lassign $entry master_name area class
  if {$class eq "scan_flop"} {
    set class logic
  }
  add_to growth $class -1 [expr {-$area}]
  incr removed
}

# Print the growth
puts "Growth by class from [file tail $::env(HME_BASE_DB)] to [file tail $::env(HME_CHECK_DB)]"
puts "  $changed cells changed master and $removed were removed. The cells column gives new less removed"
puts "  cells, and for replacement and resizing the cells that changed master."
puts [format "  %-36s %8s %12s %8s" class cells um2 "% base"]
set sum 0.0
foreach class $class_order {
  if {[dict exists $growth $class]} {
    lassign [dict get $growth $class] count area
    puts [format "  %-36s %8d %12.1f %8.2f" [dict get $class_labels $class] $count $area [expr {100.0 * $area / $base_total}]]
    set sum [expr {$sum + $area}]
  }
}
puts [format "  %-36s %8s %12.1f %8.2f" total "" $sum [expr {100.0 * $sum / $base_total}]]
puts [format "  check: classes sum to %.1f um2, the cell area grew by %.1f um2 (%.1f%%)" $sum \
  [expr {$total - $base_total}] [expr {100.0 * ($total - $base_total) / $base_total}]]
if {[dict size $other_prefixes] > 0} {
  puts "New cells in no class, by name prefix"
  foreach prefix [lsort [dict keys $other_prefixes]] {
    lassign [dict get $other_prefixes $prefix] count area
    puts [format "  %-36s %8d %12.1f" $prefix $count $area]
  }
}
if {abs($sum - ($total - $base_total)) > 0.01} {
  puts "FAIL: the classes do not add up to the growth"
  exit 1
}
