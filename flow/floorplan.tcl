# Arowana-HME floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set notch_x $::env(HME_NOTCH_X)
set notch_y $::env(HME_NOTCH_Y)
set margin $::env(HME_CORE_MARGIN)
puts "Floorplan: box $::env(HME_BOX_WIDTH) x $::env(HME_BOX_HEIGHT) um, notch corner at ($notch_x, $notch_y)"

# Check the outline
# OpenROAD carries the L as a rectilinear die, so the notch holds no row, cell or grid.
if {[[$block getDieAreaPolygon] isRect]} {
  utl::error FLW 901 "The die is a rectangle, where the L is needed."
}

# Find a macro by master and hierarchical name
# Each unit name has two patterns: a numbered wrapper (u_param0) or a wrapper in a generate loop (g_param[0].u_param).
proc find_macro {master unit index} {
  set patterns [list "*${unit}${index}*u_macro" "*g_[string range $unit 2 end]?${index}?.${unit}.u_macro"]
  if {$unit eq "u_limb_state"} {
    lappend patterns "*g_state?${index}?.u_limb_state.u_macro"
  }
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set name [string map {\\ {} / .} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  set pattern [lindex $patterns 0]
  if {[llength $found] != 1} {
    utl::error FLW 902 "[llength $found] instances of $master match $pattern, where one is needed."
  }
  return [lindex $found 0]
}

# Place one macro at its lower-left corner
proc put_macro {master unit index x y orientation} {
  set inst [find_macro $master $unit $index]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "  %-48s %-4s at (%8.2f, %8.2f)" [$inst getName] $orientation $x $y]
}

set memory RM_IHPSG13_1P_64x64_c2_bm_bist
set memory_width 784.48
set memory_height 64.36
set channel 80.0
set back_gap 20.0

# Place the sequencer memories flush with the north edge, 60 um from the west edge
# Each pair faces its shared channel. The third parameter memory faces south, toward the datapath.
# The corridor of rows west of the stack gives each channel a second mouth, since no route crosses a macro.
puts "Sequencer memories"
set west_corridor 60.0
set west_x [expr {$core_left + $west_corridor}]
set y [expr {$core_top - $memory_height}]
put_macro $memory u_limb_state 0 $west_x $y R0
set west_channels [list [expr {$y - $channel}] $y]
set y [expr {$y - $channel - $memory_height}]
put_macro $memory u_limb_state 1 $west_x $y MX
set y [expr {$y - $back_gap - $memory_height}]
put_macro $memory u_param 0 $west_x $y R0
lappend west_channels [expr {$y - $channel}] $y
set y [expr {$y - $channel - $memory_height}]
put_macro $memory u_param 1 $west_x $y MX
set y [expr {$y - $back_gap - $memory_height}]
put_macro $memory u_param 2 $west_x $y R0
set west_bottom $y

# Place the coupling memories in the southeast corner, flush with the south edge
# Global routing takes a macro to block the layer above its top obstruction too, so no signal
# crosses a macro there, and every route leaves a channel at one of its ends. Nothing is placed
# below the stack, a corridor of rows east of it gives every channel a second mouth, and the
# channels are wider than in the west arm, because these pairs carry more nets. The Norton pair
# is nearest the notch.
puts "Coupling memories"
set south_channel 100.0
set east_corridor 60.0
set east_x [expr {$core_right - $east_corridor - $memory_width}]
set y $core_bottom
set south_channels {}
foreach unit {u_winding_state u_coupling u_norton} {
  put_macro $memory $unit 1 $east_x $y MX
  set channel_bottom [expr {$y + $memory_height}]
  set y [expr {$channel_bottom + $south_channel}]
  lappend south_channels $channel_bottom $y
  put_macro $memory $unit 0 $east_x $y R0
  set y [expr {$y + $memory_height + $back_gap}]
}

# Place the tables on the south edge, pins facing north
puts "Tables"
set table_gap 40.0
set exp_width 416.64
set divide_width 236.8
set table_height 118.78
set table_x [expr {$core_left + ($notch_x - $margin - $core_left - $exp_width - $table_gap - $divide_width) / 2.0}]
put_macro RM_IHPSG13_1P_256x32_c2_bm_bist u_exp.u_table {} $table_x $core_bottom MX
set divide_x [expr {$table_x + $exp_width + $table_gap}]
put_macro RM_IHPSG13_1P_256x16_c2_bm_bist u_divide.u_table {} $divide_x $core_bottom MX

# Cut rows around the macros
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# Keep every cell out of the corridors beside the stacks
# A corridor gives the channels a second mouth for signal routes, but a clock wire reaches it only around
# a stack. No register belongs there: an earlier run placed 99 context registers and 54 registers of the
# Norton lane in the corridors, none with a pin there, and their clocks arrived late.
set south_top [expr {$y - $back_gap}]
create_blockage -region [list $core_left $west_bottom [expr {$west_x - $halo}] $core_top]
create_blockage -region [list [expr {$east_x + $memory_width + $halo}] $core_bottom $core_right $south_top]
puts "Corridors: west x < [expr {$west_x - $halo}] above y $west_bottom, east x > [expr {$east_x + $memory_width + $halo}] below y $south_top"

# Keep the macro channels' mouths free in global placement
# Routes leave a channel mostly through its open end, so the placer must not fill it.
set mouth 30.0
set west_mouths [list [expr {$west_x - $halo - $mouth}] [expr {$west_x + $memory_width + $halo}]]
foreach {bottom top} $west_channels {
  foreach left $west_mouths {
    set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
      [expr {round(($left + $mouth) * $dbu)}] [expr {round($top * $dbu)}]]
    $blockage setSoft
  }
}
set south_mouths [list [expr {$east_x - $halo - $mouth}] [expr {$east_x + $memory_width + $halo}]]
foreach {bottom top} $south_channels {
  foreach left $south_mouths {
    set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
      [expr {round(($left + $mouth) * $dbu)}] [expr {round($top * $dbu)}]]
    $blockage setSoft
  }
}

# Leave room for hold buffers at macro inputs
# Every macro input needs about 0.4 ns of hold delay at the fast corner, placed next to its pin.
set input_density 50
foreach {bottom top} $west_channels {
  create_blockage -region [list $west_x $bottom [expr {$west_x + $memory_width}] $top] -max_density $input_density
}
foreach {bottom top} $south_channels {
  create_blockage -region [list $east_x $bottom [expr {$east_x + $memory_width}] $top] -max_density $input_density
}
set table_top [expr {$core_bottom + $table_height}]
create_blockage -region [list $table_x $table_top [expr {$divide_x + $divide_width}] [expr {$table_top + 40.0}]] \
  -max_density $input_density

# Cap the density at the inner corner
# The stream pins and the coupling unit's fan-in meet here.
set corner_reach 240.0
create_blockage -region [list [expr {$notch_x - $corner_reach}] [expr {$notch_y - $corner_reach}] \
  [expr {$notch_x + $corner_reach}] [expr {$notch_y + $corner_reach}]] -max_density 45

# Place pins at explicit positions
# Horizontal edges carry Metal2 pins on the 0.48 um track grid, vertical edges Metal3 pins on the 0.42 um grid.
# A pin is centred at its location, so it is set half its length inside the edge (inward is 1 or -1).
proc put_pins {names layer edge inward start step} {
  set position $start
  set inside [expr {$edge + 0.4 * $inward}]
  foreach name $names {
    if {$layer eq "Metal2"} {
      set x [expr {round($position / 0.48) * 0.48}]
      place_pin -pin_name $name -layer Metal2 -location [list $x $inside] -pin_size {0.2 0.8}
    } else {
      set y [expr {round($position / 0.42) * 0.42}]
      place_pin -pin_name $name -layer Metal3 -location [list $inside $y] -pin_size {0.8 0.2}
    }
    set position [expr {$position + $step}]
  }
}

# Expand a bus into bit names
proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Put the voltage stream on the vertical inner edge, from the corner upward
set pin_pitch 3.84
set corner_clearance 20.0
set volt_pins [concat volt_valid volt_first volt_ready [bits volt_data 64]]
put_pins $volt_pins Metal3 $notch_x -1 [expr {$notch_y + $corner_clearance}] $pin_pitch

# Put the Norton stream on the horizontal inner edge, from the corner eastward
set norton_pins [concat norton_valid norton_first norton_ready [bits norton_data 64]]
put_pins $norton_pins Metal2 $notch_y -1 [expr {$notch_x + $corner_clearance}] $pin_pitch

# Put the AHB-Lite slave and the fabric clock on the south edge, east of the tables
set ahb_pins [concat [bits ahb_haddr 16] ahb_hsel [bits ahb_htrans 2] ahb_hwrite [bits ahb_hsize 3] ahb_hready \
  fab_rst_n fab_clk ahb_hreadyout ahb_hresp [bits ahb_hrdata 32] [bits ahb_hwdata 32]]
set ahb_start [expr {$divide_x + $divide_width + 30.0}]
put_pins $ahb_pins Metal2 0.0 1 $ahb_start $pin_pitch

# Put the core clock, strobe, reset, test and scan pins on the west edge, below the sequencer memories
set west_pins [concat [bits scan_in 8] scan_en test_mode core_rst_n step_strobe core_clk [bits scan_out 8]]
set west_start [expr {0.40 * $notch_y}]
put_pins $west_pins Metal3 0.0 1 $west_start 7.56

# Check every pin was placed
set unplaced 0
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    puts "  unplaced pin [$term getName]"
    incr unplaced
  }
}
if {$unplaced > 0} {
  utl::error FLW 903 "$unplaced pins have no place."
}
puts "Floorplan: [llength [$block getBTerms]] pins placed"
