# Clock tree set-up before the builder

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Centre of an instance, in database units
proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place an instance at a point, on the row grid below and left of it
proc place_at {inst x y} {
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  $inst setLocation [expr {($x / $site_width) * $site_width}] [expr {($y / $row_height) * $row_height}]
  $inst setPlacementStatus PLACED
}

# Find the macro channels and the macros that face the open logic
# A channel lies between two macros of one stack with the same x extent. Its mouth is the end away from the
# core edge that the stack stands next to.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set halo [expr {10 * $dbu}]
set reach [expr {60 * $dbu}]
set taps {}
foreach lower $macros {
  set low [$lower getBBox]
  foreach upper $macros {
    set high [$upper getBBox]
    set gap [expr {[$high yMin] - [$low yMax]}]
    if {[$high xMin] != [$low xMin] || [$high xMax] != [$low xMax] || $gap < 40 * $dbu || $gap > 150 * $dbu} {
      continue
    }
    lappend taps [list [list [$low xMin] [$low yMax] [$low xMax] [$high yMin]] [list $lower $upper]]
  }
}
foreach macro $macros {
  set in_channel 0
  foreach tap $taps {
    if {$macro in [lindex $tap 1]} {
      set in_channel 1
    }
  }
  if {$in_channel} {
    continue
  }
  # A macro outside a channel faces its capture flops across its pin edge
  set box [$macro getBBox]
  if {[$macro getOrient] in {R0 MY}} {
    set region [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin]]
  } else {
    set region [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]]
  }
  lappend taps [list $region [list $macro]]
}

# Move each clock gate whose registers lie in one channel or one macro's capture strip among them
# The gate's clock pin then hangs on that tap, and its own tree stays inside the channel. Each register of a
# context or pipeline gate lies across the array, since the datapath is placed bit by bit, and copying the
# gates beside their registers would have taken about 7,000 copies, so those gates stay where the placer put
# them and the builder gives each its own tree.
proc inside_region {inst region} {
  lassign $region x_low y_low x_high y_high
  lassign [instance_centre $inst] x y
  return [expr {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high}]
}
set moved_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  foreach tap $taps {
    set region [lindex $tap 0]
    set inside 0
    set x 0
    set y 0
    foreach load $loads {
      if {[inside_region $load $region]} {
        incr inside
        lassign [instance_centre $load] load_x load_y
        incr x $load_x
        incr y $load_y
      }
    }
    # A few registers of a channel's gate sit just outside its mouth
    if {$inside > 0 && $inside >= 0.9 * [llength $loads]} {
      place_at $inst [expr {$x / $inside}] [expr {$y / $inside}]
      incr moved_gates
      break
    }
  }
}
puts "Clock tree: $moved_gates clock gates moved among their registers in a channel or capture strip"

# Drive each channel's sinks, and each lone macro's capture flops, from a tap at the open side
# The tree then reaches the tap without crossing a macro, and the builder makes the channel's own tree
# inside the channel. The macros join the tap's input after the builder, which puts them ahead of their
# capture flops by the tap and the tree below it.
set core_clock [$block findNet core_clk]
set tap_master [[ord::get_db] findMaster sg13g2_buf_8]
set ::clock_taps {}
set tap_index 0
foreach tap $taps {
  lassign $tap region tap_macros
  lassign $region x_low y_low x_high y_high
  set sinks {}
  foreach iterm [$core_clock getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    if {[inside_region [$iterm getInst] $region]} {
      lappend sinks $iterm
    }
  }
  set left_room [expr {$x_low - [$core xMin]}]
  set right_room [expr {[$core xMax] - $x_high}]
  if {$right_room > $left_room} {
    set tap_x [expr {$x_high + $halo + 2 * $dbu}]
  } else {
    set tap_x [expr {$x_low - $halo - 8 * $dbu}]
  }
  set tap_y [expr {($y_low + $y_high) / 2}]
  incr tap_index
  set name "clock_tap_$tap_index"
  set buffer [odb::dbInst_create $block $tap_master $name]
  [$buffer findITerm A] connect $core_clock
  set output [odb::dbNet_create $block "${name}_clock"]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $output
  }
  place_at $buffer $tap_x $tap_y
  set macro_names {}
  foreach macro $tap_macros {
    # The test clock pin A_BIST_CLK stays tied off
    set clock_pin [$macro findITerm A_CLK]
    $clock_pin disconnect
    lappend ::clock_taps [list [$macro getName] [[$clock_pin getMTerm] getName] $name]
    lappend macro_names [$macro getName]
  }
  puts [format "Clock tree: %s at (%.1f, %.1f) drives %d sinks for %s" $name \
    [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}] [llength $sinks] [join $macro_names ", "]]
}

# Connect the taps' supplies and legalize the taps and the moved gates
global_connect
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
