# Layout wire and shape check

# Usage: openroad -no_splash -exit scripts/check_layout.tcl, with HME_CHECK_DB naming a placed or routed
# database. With HME_PLANT_DB set as well, the script writes a copy with shapes that break every check.

set failures 0
set checks 0
set skipped 0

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

proc not_applicable {message} {
  global skipped
  incr skipped
  puts "  n/a   $message"
}

# Read the flow settings
set settings {}
if {[catch {open flow/config.mk} config]} {
  puts "FAIL: flow/config.mk cannot be read"
  puts "LAYOUT CHECK FAIL: no flow settings"
  exit 1
}
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??:?=\s*(\S.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config
foreach name {HME_BOX_WIDTH HME_BOX_HEIGHT HME_NOTCH_X HME_NOTCH_Y} {
  if {![dict exists $settings $name]} {
    puts "FAIL: flow/config.mk does not set $name"
    puts "LAYOUT CHECK FAIL: no flow settings"
    exit 1
  }
}

# Read the database
if {![info exists ::env(HME_CHECK_DB)] || ![file readable $::env(HME_CHECK_DB)]} {
  puts "FAIL: no database to check (set HME_CHECK_DB)"
  puts "LAYOUT CHECK FAIL: no database"
  exit 1
}
puts "Checking $::env(HME_CHECK_DB)"
if {[catch {read_db $::env(HME_CHECK_DB)} message]} {
  puts "FAIL: the database cannot be read: $message"
  puts "LAYOUT CHECK FAIL: no database"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL: the database holds no block"
  puts "LAYOUT CHECK FAIL: no block"
  exit 1
}
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set notch_x [expr {round([dict get $settings HME_NOTCH_X] * $dbu)}]
set notch_y [expr {round([dict get $settings HME_NOTCH_Y] * $dbu)}]

# Signal routing layers and the chip's own layer, from the specification
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set chip_layer TopMetal2
foreach name [concat $signal_layers TopMetal1 $chip_layer] {
  if {[$tech findLayer $name] eq "NULL"} {
    puts "FAIL: the technology has no layer $name"
    puts "LAYOUT CHECK FAIL: unknown layers"
    exit 1
  }
}

# Plant bad shapes in a copy
# Each shape breaks one check: signal metal and vias in the notch, a signal route up to TopMetal2,
# a grid stripe and a pin on TopMetal2, a supply stripe, a fill and a pin in the notch.
if {[info exists ::env(HME_PLANT_DB)]} {
  set um $dbu
  proc find_via {bottom top} {
    foreach via [[[ord::get_db] getTech] getVias] {
      if {[[$via getBottomLayer] getName] eq $bottom && [[$via getTopLayer] getName] eq $top} {
        return $via
      }
    }
    error "no via from $bottom to $top"
  }
  # Take two signal nets, and clear their wires on a routed database
  set free_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} {
      lappend free_nets $net
      if {[llength $free_nets] == 2} break
    }
  }
  lassign $free_nets notch_net top_net
  foreach net $free_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set encoder [odb::dbWireEncoder]

  set wire [odb::dbWire_create $notch_net]
  $encoder begin $wire
  $encoder newPath [$tech findLayer Metal3] ROUTED
  $encoder addPoint [expr {$notch_x + 20 * $um}] [expr {$notch_y + 20 * $um}]
  $encoder addPoint [expr {$notch_x + 60 * $um}] [expr {$notch_y + 20 * $um}]
  $encoder addTechVia [find_via Metal3 Metal4]
  $encoder addPoint [expr {$notch_x + 60 * $um}] [expr {$notch_y + 50 * $um}]
  $encoder end
  puts "planted a Metal3 and Metal4 wire with a via in the notch on [$notch_net getName]"

  set wire [odb::dbWire_create $top_net]
  $encoder begin $wire
  $encoder newPath [$tech findLayer Metal5] ROUTED
  $encoder addPoint [expr {200 * $um}] [expr {200 * $um}]
  $encoder addPoint [expr {240 * $um}] [expr {200 * $um}]
  $encoder addTechVia [find_via Metal5 TopMetal1]
  $encoder addPoint [expr {240 * $um}] [expr {260 * $um}]
  $encoder addTechVia [find_via TopMetal1 $chip_layer]
  $encoder addPoint [expr {280 * $um}] [expr {260 * $um}]
  $encoder end
  puts "planted a TopMetal1 and TopMetal2 route on [$top_net getName]"

  set supply [$block findNet VDD]
  set swire [odb::dbSWire_create $supply ROUTED]
  odb::dbSBox_create $swire [$tech findLayer $chip_layer] [expr {100 * $um}] [expr {100 * $um}] \
    [expr {120 * $um}] [expr {400 * $um}] STRIPE
  odb::dbSBox_create $swire [$tech findLayer Metal5] [expr {$notch_x + 100 * $um}] [expr {$notch_y + 100 * $um}] \
    [expr {$notch_x + 400 * $um}] [expr {$notch_y + 105 * $um}] STRIPE
  puts "planted a TopMetal2 stripe and a Metal5 stripe in the notch on VDD"

  odb::dbFill_create $block 0 0 [$tech findLayer Metal2] [expr {$notch_x + 30 * $um}] [expr {$notch_y + 300 * $um}] \
    [expr {$notch_x + 32 * $um}] [expr {$notch_y + 302 * $um}]
  puts "planted a Metal2 fill in the notch"

  set term [lindex [$block getBTerms] 0]
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin [$tech findLayer Metal3] [expr {$notch_x + 500 * $um}] [expr {$notch_y + 500 * $um}] \
    [expr {$notch_x + 501 * $um}] [expr {$notch_y + 501 * $um}]
  $pin setPlacementStatus PLACED
  puts "planted a Metal3 pin of [$term getName] in the notch"

  set term [lindex [$block getBTerms] 1]
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin [$tech findLayer $chip_layer] [expr {300 * $um}] [expr {300 * $um}] \
    [expr {302 * $um}] [expr {302 * $um}]
  $pin setPlacementStatus PLACED
  puts "planted a TopMetal2 pin of [$term getName]"

  write_db $::env(HME_PLANT_DB)
  puts "wrote $::env(HME_PLANT_DB)"
  exit 0
}

# Tell whether a box in database units reaches into the notch
proc in_notch {left bottom right top} {
  global notch_x notch_y
  return [expr {$right > $notch_x && $top > $notch_y}]
}

proc box_text {left bottom right top} {
  global dbu
  return [format "(%.2f %.2f) (%.2f %.2f)" [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
    [expr {$right / double($dbu)}] [expr {$top / double($dbu)}]]
}

puts "Outline"
set corner_found 0
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  if {[$point getX] == $notch_x && [$point getY] == $notch_y} {
    set corner_found 1
  }
}
expect {$corner_found} "the notch corner ([dict get $settings HME_NOTCH_X], [dict get $settings HME_NOTCH_Y]) is a vertex of the die"

# Decode signal wires
# Every point of a path, every via and every patch is tested with half the wire width around it.
# The notch is a quadrant, so a straight segment whose two ends lie outside it cannot cross it.
puts "Signal wires"
set decoder [odb::dbWireDecoder]
set wired_nets 0
set vertices {}
set via_layers {}
set notch_wires {}
set off_layers {}
set chip_layer_wires 0
set via_extent {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  if {!$supply} {
    incr wired_nets
  }
  set name [$net getName]
  $decoder begin $wire
  set layer NULL
  set x 0
  set y 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
    set shapes {}
    if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_JUNCTION
        || $opcode == $::odb::dbWireDecoder_SHORT || $opcode == $::odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
      continue
    }
    if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set layer [$decoder getLayer]
      if {$opcode == $::odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set halo [expr {[$layer getWidth] / 2}]
      } else {
        lassign [$decoder getPoint_ext] x y extension
        set halo [expr {max([$layer getWidth] / 2, $extension)}]
      }
      lappend shapes [$layer getName] [expr {$x - $halo}] [expr {$y - $halo}] [expr {$x + $halo}] [expr {$y + $halo}]
    } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set via_name [$via getName]
      if {![dict exists $via_extent $via_name]} {
        set box [$via getBBox]
        dict set via_extent $via_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      }
      lassign [dict get $via_extent $via_name] via_left via_bottom via_right via_top bottom_layer top_layer
      dict incr via_layers "$bottom_layer-$top_layer"
      foreach via_layer [list $bottom_layer $top_layer] {
        lappend shapes $via_layer [expr {$x + $via_left}] [expr {$y + $via_bottom}] [expr {$x + $via_right}] [expr {$y + $via_top}]
      }
      set layer [$decoder getLayer]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      # Take a patch at its reference point
      # The decoder returns a patch's offsets only through reference arguments, which Tcl cannot pass.
      # A router patch spans well under a micron, so the point stands for the shape.
      lappend shapes [$layer getName] $x $y $x $y
    }
    foreach {shape_layer left bottom right top} $shapes {
      dict incr vertices $shape_layer
      if {[in_notch $left $bottom $right $top]} {
        lappend notch_wires "$name on $shape_layer at [box_text $left $bottom $right $top]"
      }
      if {$shape_layer eq $chip_layer} {
        incr chip_layer_wires
      }
      if {!$supply && $shape_layer ni $signal_layers} {
        lappend off_layers "$name on $shape_layer"
      }
    }
  }
}
puts "  $wired_nets signal nets with wires; shapes by layer: $vertices; vias: $via_layers"
if {$wired_nets == 0} {
  not_applicable "no wire in the notch, no signal metal outside Metal1 to Metal5: the database has no signal wires at all (not routed)"
} else {
  expect {[llength $notch_wires] == 0} "no net wire or via in the notch ([llength $notch_wires] found: [lrange $notch_wires 0 2])"
  expect {[llength $off_layers] == 0} \
    "signal wires only on [lindex $signal_layers 0] to [lindex $signal_layers end] ([llength $off_layers] shapes elsewhere: [lrange [lsort -unique $off_layers] 0 2])"
}

puts "Special wires"
set swire_boxes 0
set notch_swires {}
set chip_layer_swires 0
set swire_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr swire_boxes
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      foreach layer $layers {
        dict incr swire_layers $layer
      }
      if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend notch_swires "[$net getName] on [join $layers -] at [box_text [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
      }
      if {$chip_layer in $layers} {
        incr chip_layer_swires
      }
    }
  }
}
puts "  $swire_boxes special wire shapes by layer: $swire_layers"
if {$swire_boxes == 0} {
  not_applicable "no special wire in the notch: the database has no special wires at all (no grid yet)"
} else {
  expect {[llength $notch_swires] == 0} "no special wire or via in the notch ([llength $notch_swires] found: [lrange $notch_swires 0 2])"
}

puts "Pins, fill and blockages"
set pin_boxes 0
set notch_pins {}
set chip_layer_pins {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      incr pin_boxes
      if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend notch_pins "[$term getName] at [box_text [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
      }
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $chip_layer} {
        lappend chip_layer_pins [$term getName]
      }
    }
  }
}
expect {$pin_boxes > 0} "the block has pin shapes ($pin_boxes)"
expect {[llength $notch_pins] == 0} "no pin in the notch ([llength $notch_pins] found: [lrange $notch_pins 0 2])"

set fills 0
set notch_fills {}
set chip_layer_fills 0
foreach fill [$block getFills] {
  incr fills
  set box [$fill getRect]
  if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend notch_fills "[[$fill getTechLayer] getName] at [box_text [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
  }
  if {[[$fill getTechLayer] getName] eq $chip_layer} {
    incr chip_layer_fills
  }
}
puts "  $fills fill shapes"
expect {[llength $notch_fills] == 0} "no fill in the notch ([llength $notch_fills] found: [lrange $notch_fills 0 2])"

# Judge blockages by layer only outside the notch
# OpenROAD blocks the notch of a rectilinear die on every layer, TopMetal2 included, and those
# blockages are what keeps the notch clear.
set chip_layer_obstructions 0
set notch_obstructions 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] >= $notch_x && [$box yMin] >= $notch_y} {
    incr notch_obstructions
    continue
  }
  if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $chip_layer} {
    incr chip_layer_obstructions
  }
}
puts "  $notch_obstructions routing blockages inside the notch, [expr {[llength [$block getObstructions]] - $notch_obstructions}] elsewhere"


# Check the cells' own abstracts
set chip_layer_masters {}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set boxes [$master getObstructions]
  foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
      lappend boxes {*}[$pin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $chip_layer} {
      lappend chip_layer_masters $name
      break
    }
  }
}
puts "  [dict size $masters] cell and macro masters in use"

puts "Layers"
set chip_layer_total [expr {$chip_layer_wires + $chip_layer_swires + [llength $chip_layer_pins] + $chip_layer_fills + $chip_layer_obstructions + [llength $chip_layer_masters]}]
expect {$chip_layer_total == 0} \
  "no shape of the block on $chip_layer (wires $chip_layer_wires, special wires $chip_layer_swires, pins [llength $chip_layer_pins], fill $chip_layer_fills, blockages $chip_layer_obstructions, masters [llength $chip_layer_masters]: [lrange $chip_layer_masters 0 2])"

if {$failures > 0} {
  puts "LAYOUT CHECK FAIL: $failures of $checks checks failed, $skipped not applicable"
  exit 1
}
puts "LAYOUT CHECK PASS: $checks checks, $skipped not applicable"
