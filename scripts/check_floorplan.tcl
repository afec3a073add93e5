# Floorplan and scan check

# Usage: openroad -no_splash -exit scripts/check_floorplan.tcl, with HME_CHECK_DB naming the placed database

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

# Read the flow settings
set settings {}
set config [open flow/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??:?=\s*(\S.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config
foreach name {HME_BOX_WIDTH HME_BOX_HEIGHT HME_NOTCH_X HME_NOTCH_Y HME_CORE_MARGIN MAX_ROUTING_LAYER MIN_ROUTING_LAYER} {
  if {![dict exists $settings $name]} {
    puts "FAIL: flow/config.mk does not set $name"
    exit 1
  }
}
set box_width [dict get $settings HME_BOX_WIDTH]
set box_height [dict get $settings HME_BOX_HEIGHT]
set notch_x [dict get $settings HME_NOTCH_X]
set notch_y [dict get $settings HME_NOTCH_Y]

# Read the database
if {![info exists ::env(HME_CHECK_DB)] || ![file exists $::env(HME_CHECK_DB)]} {
  puts "FAIL: no database to check (set HME_CHECK_DB)"
  exit 1
}
puts "Checking $::env(HME_CHECK_DB)"
read_db $::env(HME_CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Convert a box to microns
proc microns {box} {
  global dbu
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# Tell whether a box reaches into the notch
proc in_notch {box} {
  global notch_x notch_y
  lassign $box left bottom right top
  return [expr {$right > $notch_x + 0.001 && $top > $notch_y + 0.001}]
}

puts "Outline"
set die [microns [$block getDieArea]]
expect {abs([lindex $die 2] - $box_width) < 0.01 && abs([lindex $die 3] - $box_height) < 0.01} \
  "die box is [lindex $die 2] x [lindex $die 3] um, as set ($box_width x $box_height)"
expect {![[$block getDieAreaPolygon] isRect]} "die is rectilinear, not a rectangle"
set rows_in_notch 0
foreach row [$block getRows] {
  if {[in_notch [microns [$row getBBox]]]} {
    incr rows_in_notch
  }
}
expect {$rows_in_notch == 0} "no row in the notch ($rows_in_notch found)"

puts "Utilization over the L"
set core [microns [$block getCoreArea]]
lassign $core core_left core_bottom core_right core_top
set core_notch_x [expr {$notch_x - [dict get $settings HME_CORE_MARGIN]}]
set core_notch_y [expr {$notch_y - [dict get $settings HME_CORE_MARGIN]}]
set l_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) - ($core_right - $core_notch_x) * ($core_top - $core_notch_y)}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
puts [format "  %d cells, %.0f um2; %d macros, %.0f um2; L core %.0f um2" $cells $cell_area [llength $macros] $macro_area $l_area]
expect {[llength $macros] == 13} "13 macros ([llength $macros] found)"
expect {$utilization >= 45.0 && $utilization <= 65.0} [format "utilization over the L is %.1f%% (45 to 65%%)" $utilization]

# Print the starting figure from the synthesized netlist
# The first floorplan database holds the synthesized cells without ABC's buffers, the area that
# the box is sized from.
if {[info exists ::env(HME_START_DB)]} {
  set start_path $::env(HME_START_DB)
} else {
  set start_path [file join [file dirname $::env(HME_CHECK_DB)] 2_1_floorplan.odb]
}
if {[file readable $start_path]} {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $start_path
  set start_cells 0
  set start_area 0.0
  foreach inst [[[$start_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller]} {
      set start_area [expr {$start_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
      incr start_cells
    }
  }
  odb::dbDatabase_destroy $start_db
  puts [format "  starting utilization over the L is %.1f%% from %d synthesized cells of %.0f um2 in %s (not judged here)" \
    [expr {100.0 * ($start_area + $macro_area) / $l_area}] $start_cells $start_area $start_path]
} else {
  puts "  starting utilization not computed: no synthesized floorplan database at $start_path"
}

puts "Keep-outs"
set placed_in_notch {}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  if {[in_notch [microns [$inst getBBox]]]} {
    lappend placed_in_notch [$inst getName]
  }
}
expect {$unplaced == 0} "every instance is placed ($unplaced not)"
expect {[llength $placed_in_notch] == 0} "no instance in the notch ([llength $placed_in_notch] found: [lrange $placed_in_notch 0 4])"
set southwest_macros {}
foreach inst $macros {
  lassign [microns [$inst getBBox]] left bottom right top
  if {$left < $notch_x && $bottom < $notch_y && $top < $notch_y} {
    lappend southwest_macros [[$inst getMaster] getName]
  }
}
expect {[lsort $southwest_macros] eq {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}} \
  "the southwest quadrant holds the two tables and no other macro ([llength $southwest_macros] there)"

puts "Macros"
# Name the edge that carries a macro's signal pins
proc pin_edge {inst} {
  switch [$inst getOrient] {
    R0 - MY { return south }
    MX - R180 { return north }
    R90 - MYR90 { return east }
    R270 - MXR90 { return west }
    default { return other }
  }
}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  lassign [microns [$inst getBBox]] left bottom right top
  set edge [pin_edge $inst]
  if {[string match *256x* $master]} {
    expect {$edge eq "north" && abs($bottom - $core_bottom) < 0.01} "$name sits on the south edge, pins facing north"
    continue
  }
  if {$left < $notch_x} {
    set region "west arm's north part"
    set flush [expr {$left - $core_left <= 100.0 && $bottom > $notch_y && $edge in {north south}}]
  } else {
    set region "south arm's east part"
    set flush [expr {$core_right - $right <= 100.0 && $top < $notch_y && $edge in {north south}}]
  }
  expect {$flush} "$name lies flat in the $region"

  # The strip in front of the pins must be a channel free of macros
  switch $edge {
    south { set front [list $left [expr {$bottom - 60.0}] $right $bottom] }
    north { set front [list $left $top $right [expr {$top + 60.0}]] }
    east { set front [list $right $bottom [expr {$right + 60.0}] $top] }
    west { set front [list [expr {$left - 60.0}] $bottom $left $top] }
    default { set front [list $left $bottom $right $top] }
  }
  set blocked {}
  foreach other $macros {
    if {$other eq $inst} continue
    lassign [microns [$other getBBox]] other_left other_bottom other_right other_top
    if {$other_left < [lindex $front 2] && $other_right > [lindex $front 0] && $other_bottom < [lindex $front 3] && $other_top > [lindex $front 1]} {
      lappend blocked [$other getName]
    }
  }
  expect {$edge ne "other" && [llength $blocked] == 0} "$name ([$inst getOrient]) faces a channel of 60 um or more to the $edge"
}

set stack_bottom $core_top
foreach inst $macros {
  lassign [microns [$inst getBBox]] left bottom right top
  if {$left >= $notch_x && $bottom < $stack_bottom} {
    set stack_bottom $bottom
  }
}
expect {abs($stack_bottom - $core_bottom) < 0.01} [format "the south arm's stack is flush with the south edge (bottom edge %.2f um)" $stack_bottom]
set stack_top $core_bottom
foreach inst $macros {
  lassign [microns [$inst getBBox]] left bottom right top
  if {$right <= $notch_x && $top > $stack_top} {
    set stack_top $top
  }
}
expect {abs($stack_top - $core_top) < 0.01} [format "the west arm's stack is flush with the north edge (top edge %.2f um)" $stack_top]

puts "Pins"
# Name the edge that a pin lies on
proc pin_side {box} {
  global notch_x notch_y box_width box_height
  lassign $box left bottom right top
  if {$left < 0.001} { return west }
  if {$bottom < 0.001} { return south }
  if {abs($right - $notch_x) < 0.001 && $bottom >= $notch_y} { return notch_vertical }
  if {abs($top - $notch_y) < 0.001 && $left >= $notch_x} { return notch_horizontal }
  if {abs($right - $box_width) < 0.001} { return east }
  if {abs($top - $box_height) < 0.001} { return north }
  return inside
}
set wrong {}
set sides {}
foreach term [$block getBTerms] {
  set name [$term getName]
  set net [$term getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    volt_* { set wanted notch_vertical }
    norton_* { set wanted notch_horizontal }
    ahb_* - fab_* { set wanted south }
    default { set wanted west }
  }
  set pins [$term getBPins]
  if {[llength $pins] == 0} {
    lappend wrong "$name (no pin)"
    continue
  }
  set side [pin_side [microns [[lindex $pins 0] getBBox]]]
  dict incr sides $side
  if {$side ne $wanted} {
    lappend wrong "$name ($side)"
  }
}
puts "  pins by edge: $sides"
expect {[llength $wrong] == 0} "every signal pin is on its edge ([llength $wrong] not: [lrange $wrong 0 4])"

puts "Layers"
expect {[dict get $settings MIN_ROUTING_LAYER] eq "Metal2" && [dict get $settings MAX_ROUTING_LAYER] eq "Metal5"} \
  "signals route on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
set pin_layers {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      dict set pin_layers [$term getSigType] [[$box getTechLayer] getName] 1
    }
  }
}
set signal_layers [lsort [dict keys [dict get $pin_layers SIGNAL]]]
expect {[llength [lsearch -all -inline -not -regexp $signal_layers {^Metal[2-5]$}]] == 0} "signal pins on $signal_layers"
foreach supply {POWER GROUND} {
  set layers [expr {[dict exists $pin_layers $supply] ? [dict keys [dict get $pin_layers $supply]] : {}}]
  expect {$layers eq "TopMetal1"} "[string tolower $supply] pins on [expr {$layers eq {} ? {no layer} : $layers}]"
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      dict set supply_layers [[$box getTechLayer] getName] 1
    }
  }
}
set supply_layers [lsort [dict keys $supply_layers]]
expect {"Metal5" in $supply_layers && "TopMetal1" in $supply_layers && "TopMetal2" ni $supply_layers} \
  "supply grid on $supply_layers, TopMetal2 empty"
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr wired
  }
}
# Leave the layers of a routed database to the layout check, which decodes every wire
if {$wired == 0} {
  expect {$wired == 0} "no signal net is routed yet ($wired are), so none lies above [dict get $settings MAX_ROUTING_LAYER]"
} else {
  puts "  $wired signal nets are routed: scripts/check_layout.tcl judges their layers"
}

puts "Scan"
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain_flops [$inst getName]
  }
}
expect {$scan_flops > 0 && [llength $plain_flops] == 0} \
  "every flop is a scan flop ($scan_flops scan, [llength $plain_flops] plain: [lrange $plain_flops 0 2])"
puts "  chains are stitched after global placement, and are not checked here"

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL: $failures of $checks checks failed"
  exit 1
}
puts "FLOORPLAN CHECK PASS: $checks checks"
