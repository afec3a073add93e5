# Timing repair after the clock tree

# Read the constraints again with the tree built
# The port budgets then count from the mean clock arrival at the registers, and the clocks are propagated.
set ::clock_tree_built 1
read_sdc $::env(HME_FUNC_SDC)
set block [ord::get_db_block]

# Clock the macros ahead of their capture flops
# Each pair of macros, or lone macro, gets a buffer of its own at the middle of their clock pins. Its input
# starts on the tap's input net and moves one tree buffer at a time, down the tap's own tree while the macros
# lead their capture flops by more than the planned offset, or up the branch while they lead by less. The
# tree's nets gain one load each, instead of the wire along a channel to two clock pins.
set macro_offset 0.7
source $::env(HME_ROOT)/scripts/report_clock_skew.tcl
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set tap_macros [dict create]
foreach entry $::clock_taps {
  lassign $entry macro_name pin tap_name
  dict lappend tap_macros $tap_name [list $macro_name $pin]
}

# Lead of the macros over their capture flops with the macro buffer on a net
proc macro_lead {buffer net capture_mean macro_pin} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  estimate_parasitics -placement
  return [expr {$capture_mean - [clock_arrival $macro_pin]}]
}

estimate_parasitics -placement
dict for {tap_name macros} $tap_macros {
  set capture {}
  set pins {}
  set x 0
  set y 0
  foreach macro $macros {
    lassign $macro macro_name pin
    set inst [$block findInst $macro_name]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [register_loads [$output getNet] 0] {
        set arrival [clock_arrival [sta_pin [[$load getInst] findITerm CLK]]]
        if {$arrival ne ""} {
          lappend capture $arrival
        }
      }
    }
    set clock_pin [$inst findITerm $pin]
    lappend pins $clock_pin
    set box [$clock_pin getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set capture_mean [mean $capture]

  # Nets up the tap's branch, from its input net to the root
  set upward {}
  set net [[[$block findInst $tap_name] findITerm A] getNet]
  while {$net ne ""} {
    lappend upward $net
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }

  # Nets down the tap's own tree, each time through the tree buffer nearest the macros' clock pins
  set centre_x [expr {$x / [llength $pins]}]
  set centre_y [expr {$y / [llength $pins]}]
  set downward {}
  set net [[[$block findInst $tap_name] findITerm X] getNet]
  while {$net ne ""} {
    lappend downward $net
    set next ""
    set nearest 1e12
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match clkbuf* [$inst getName]]} {
        continue
      }
      lassign [instance_centre $inst] inst_x inst_y
      set distance [expr {abs($inst_x - $centre_x) + abs($inst_y - $centre_y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set next [[$inst findITerm X] getNet]
      }
    }
    set net $next
  }

  set buffer [odb::dbInst_create $block $buffer_master "${tap_name}_macro"]
  set output [odb::dbNet_create $block "${tap_name}_macro_clock"]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  foreach clock_pin $pins {
    $clock_pin connect $output
  }
  place_at $buffer $centre_x $centre_y
  global_connect
  set macro_pin [sta_pin [lindex $pins 0]]

  # Try the tap's input first, then go down the tap's tree while the lead is too large, or up while too small
  set chosen [lindex $upward 0]
  set lead [macro_lead $buffer $chosen $capture_mean $macro_pin]
  if {$lead > $macro_offset + 0.1} {
    set candidates $downward
  } elseif {$lead < $macro_offset - 0.1} {
    set candidates [lrange $upward 1 end]
  } else {
    set candidates {}
  }
  foreach net $candidates {
    set previous_lead $lead
    set previous $chosen
    set lead [macro_lead $buffer $net $capture_mean $macro_pin]
    set chosen $net
    if {abs($lead - $macro_offset) > abs($previous_lead - $macro_offset)} {
      set lead [macro_lead $buffer $previous $capture_mean $macro_pin]
      set chosen $previous
      break
    }
    if {abs($lead - $macro_offset) <= 0.1} {
      break
    }
  }
  puts [format "Clock tree: %s on %s leads %d capture flops by %.3f ns" \
    "${tap_name}_macro" [$chosen getName] [llength $capture] $lead]
}
detailed_placement

# Hold the tree's buffers to the fanout limit
source $::env(HME_ROOT)/flow/clock_fanout.tcl
split_clock_fanout 8
estimate_parasitics -placement
report_clock_skew_summary
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold at both corners
repair_timing_helper

# Legalize the repair
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
