# Hand-off view check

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

proc finish {} {
  global failures checks
  if {$failures > 0} {
    puts "HANDOFF CHECK FAIL: $failures of $checks checks failed"
    exit 1
  }
  puts "HANDOFF CHECK PASS: $checks checks"
  exit 0
}

foreach name {HME_HANDOFF_DIR HME_HANDOFF_VIEWS HME_CHECK_DB HME_TECH_LEF HME_CELL_LEFS} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    puts "HANDOFF CHECK FAIL: no views to check"
    exit 1
  }
}
set folder $::env(HME_HANDOFF_DIR)
puts "Checking the views in $folder against $::env(HME_CHECK_DB)"

# Check that every view is there
puts "Files"
set present {}
foreach view $::env(HME_HANDOFF_VIEWS) {
  set path $folder/$view
  if {![file exists $path]} {
    expect 0 "$view is missing"
  } elseif {[file size $path] == 0} {
    expect 0 "$view is empty"
  } else {
    expect 1 "$view holds [file size $path] bytes"
    lappend present $view
  }
}

proc head_of {path lines} {
  set file [open $path]
  set text {}
  for {set index 0} {$index < $lines && [gets $file line] >= 0} {incr index} {
    append text $line "\n"
  }
  close $file
  return $text
}

# Read the database of record
# It is read into a database of its own, since the netlist is linked in the session's database.
puts "Database"
set record [odb::dbDatabase_create]
if {[catch {odb::read_db $record $::env(HME_CHECK_DB)} message] || [$record getChip] eq "NULL"} {
  puts "FAIL: the database cannot be read: $message"
  puts "HANDOFF CHECK FAIL: no database"
  exit 1
}
set block [[$record getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set logic_count 0
foreach inst [$block getInsts] {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr logic_count
      break
    }
  }
}
set port_names [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set box [$block getDieArea]
set width [expr {double([$box xMax]) / $dbu}]
set height [expr {double([$box yMax]) / $dbu}]
set points [[$block getDieAreaPolygon] getPoints]
set notch_x $width
set notch_y $height
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  if {[$point x] > [$box xMin] && [$point x] < [$box xMax] && [$point y] > [$box yMin] && [$point y] < [$box yMax]} {
    set notch_x [expr {double([$point x]) / $dbu}]
    set notch_y [expr {double([$point y]) / $dbu}]
  }
}
puts [format "  %d instances with signal pins, %d ports, box %.2f by %.2f um, notch from (%.2f, %.2f)" \
  $logic_count [llength $port_names] $width $height $notch_x $notch_y]

# Check the text views
puts "Layout, parasitics and modes"
if {"hme.gds" in $present} {
  set file [open $folder/hme.gds rb]
  binary scan [read $file 4] H8 header
  close $file
  expect {$header eq "00060002"} "hme.gds starts with a GDSII header record"
}
foreach corner {slow typ fast} {
  if {"hme_$corner.spef" in $present} {
    expect {[regexp {\*DESIGN\s+"hme"} [head_of $folder/hme_$corner.spef 20]]} "hme_$corner.spef is a SPEF of hme"
  }
}
foreach mode {func shift} {
  if {"hme_$mode.sdc" in $present} {
    set file [open $folder/hme_$mode.sdc]
    set text [read $file]
    close $file
    expect {[regexp {create_clock -name core_clk} $text] && [regexp {create_clock -name fab_clk} $text]} \
      "hme_$mode.sdc creates core_clk and fab_clk"
    expect {![regexp -line {^\s*source\s} $text]} "hme_$mode.sdc sources no other file"
  }
}

# Read the netlist and count its instances
# The netlist is linked on the LEF masters alone, so the missing Liberty cells are not reported.
puts "Netlist"
if {"hme.v" in $present} {
  suppress_message ORD 2011
  read_lef $::env(HME_TECH_LEF)
  foreach lef $::env(HME_CELL_LEFS) {
    read_lef $lef
  }
  if {[catch {read_verilog $folder/hme.v; link_design hme} message]} {
    expect 0 "hme.v reads and links: $message"
  } else {
    set netlist_count [llength [[ord::get_db_block] getInsts]]
    expect {$netlist_count == $logic_count} \
      "hme.v holds $netlist_count instances, the database $logic_count with signal pins"
  }
}

# Read the abstract into a database of its own
puts "Abstract"
if {"hme.lef" in $present} {
  set abstract [odb::dbDatabase_create]
  if {[catch {odb::read_lef $abstract $::env(HME_TECH_LEF); odb::read_lef $abstract $folder/hme.lef} message] \
    || [$abstract findMaster hme] eq "NULL"} {
    expect 0 "hme.lef reads and holds the block hme: $message"
  } else {
    set master [$abstract findMaster hme]
    set lef_units [[$abstract getTech] getDbUnitsPerMicron]
    expect {[$master getType] eq "BLOCK"} "hme.lef gives hme as a block"
    expect {abs([$master getWidth] / double($lef_units) - $width) < 0.001 && abs([$master getHeight] / double($lef_units) - $height) < 0.001} \
      [format "hme.lef is %.2f by %.2f um, as the box" [expr {[$master getWidth] / double($lef_units)}] [expr {[$master getHeight] / double($lef_units)}]]
    set pin_names [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    expect {$pin_names eq $port_names} "hme.lef has the database's [llength $port_names] ports as pins"

    # Check the pin layers
    set pin_layers {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          dict lappend pin_layers [$mterm getName] [[$shape getTechLayer] getName]
        }
      }
    }
    foreach supply {VDD VSS} {
      expect {[dict exists $pin_layers $supply] && [lsort -unique [dict get $pin_layers $supply]] eq "TopMetal1"} \
        "$supply pins are on TopMetal1"
    }
    set misplaced 0
    dict for {name layers} $pin_layers {
      if {$name ni {VDD VSS} && [lsort -unique $layers] ni {Metal2 Metal3}} {
        incr misplaced
      }
    }
    expect {$misplaced == 0} "signal pins are on Metal2 or Metal3 ($misplaced elsewhere)"

    # Check that the notch lies outside the block
    set in_notch 0
    set overlap_area 0.0
    set obstructed {}
    foreach shape [$master getObstructions] {
      set layer [[$shape getTechLayer] getName]
      set x0 [expr {[$shape xMin] / double($lef_units)}]
      set y0 [expr {[$shape yMin] / double($lef_units)}]
      set x1 [expr {[$shape xMax] / double($lef_units)}]
      set y1 [expr {[$shape yMax] / double($lef_units)}]
      if {$layer eq "OVERLAP"} {
        set overlap_area [expr {$overlap_area + ($x1 - $x0) * ($y1 - $y0)}]
        continue
      }
      if {$layer ni $obstructed} {
        lappend obstructed $layer
      }
      if {$x1 > $notch_x + 0.001 && $y1 > $notch_y + 0.001} {
        incr in_notch
      }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape xMin] / double($lef_units) > $notch_x + 0.001 && [$shape yMin] / double($lef_units) > $notch_y + 0.001} {
            incr in_notch
          }
        }
      }
    }
    expect {$in_notch == 0} "no obstruction or pin in the notch ($in_notch found)"
    set l_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
    expect {abs($overlap_area - $l_area) < 1.0} [format "the OVERLAP outline covers %.0f um2, the L %.0f um2" $overlap_area $l_area]
    expect {[lsort $obstructed] eq {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}} \
      "obstructions lie on Metal1 to Metal5 and TopMetal1 ([join $obstructed {, }])"
  }
}

# Read each model and check its corner, pins and arcs
puts "Models"
set stream_ports {volt_valid volt_first volt_ready norton_valid norton_first norton_ready}
foreach port $port_names {
  if {[string match {volt_data*} $port] || [string match {norton_data*} $port]} {
    lappend stream_ports $port
  }
}
set conditions {slow {1.08 125} typ {1.2 25} fast {1.32 -40}}
foreach corner {slow typ fast} {
  set view hme_$corner.lib
  if {$view ni $present} {
    continue
  }
  set text [head_of $folder/$view 40]
  lassign [dict get $conditions $corner] voltage temperature
  expect {[regexp {nom_voltage\s*:\s*([-0-9.]+)} $text -> value] && $value == $voltage
    && [regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> value] && $value == $temperature} \
    "$view is at $voltage V and $temperature C"
  if {[catch {read_liberty $folder/$view} message]} {
    expect 0 "$view reads: $message"
    continue
  }
  set cell [get_lib_cells -quiet hme_$corner/hme]
  if {$cell eq ""} {
    expect 0 "$view holds the cell hme"
    continue
  }
  set missing 0
  foreach port [list core_clk fab_clk {*}$stream_ports] {
    if {[get_lib_pins -quiet hme_$corner/hme/$port] eq ""} {
      incr missing
    }
  }
  expect {$missing == 0} "$view has core_clk, fab_clk and the [llength $stream_ports] stream pins ($missing missing)"
  set related {}
  foreach arcs [$cell timing_arc_sets] {
    if {[$arcs from] ne "NULL" && [$arcs to] ne "NULL" && [[$arcs from] name] eq "core_clk"} {
      lappend related [[$arcs to] name]
    }
  }
  set untimed 0
  foreach port $stream_ports {
    if {$port ni $related} {
      incr untimed
    }
  }
  expect {$untimed == 0} "$view times every stream pin against core_clk ($untimed without an arc)"
}

finish
