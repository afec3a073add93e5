# Clock entry into the macro stacks

# The macros block Metal1 to Metal4, so a clock wire into a channel between two macros, or into the strip
# between a stack and the core edge, must pass the channel's or the strip's open end. The tree builder and
# the placement estimate draw straight wires across the macros. On the tree database global routing found
# such clock nets at three to four times their estimate, which spread the latency by 3.8 ns at the slow
# corner and left hold misses of 1.2 ns at the fast corner that only global routing showed. After the tree,
# every clock load that no L-shaped wire from its driver can reach without crossing a macro is driven
# through a buffer at an open end, so that the estimate, the repair and the router see about the same wire.

proc clock_driving_inst {inst} {
  regexp {^sg13g2_(slgcp|lgcp|buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Every net of both clocks, from the clock ports through gates and buffers
proc clock_network_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set pending {}
  foreach port {core_clk fab_clk} {
    lappend pending [[$block findBTerm $port] getNet]
  }
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {![clock_driving_inst $inst]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Open ends of the channels and strips of every macro stack
# A stack is a column of macros with the same left and right edges. A channel between two of its macros
# opens on the stack's side away from the near core edge, and the strip beside the near core edge opens
# at the stack's end away from the core edge. Each open end is given by a point just outside it.
proc stack_mouths {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set near_edge [expr {100 * $dbu}]
  set outside [expr {10 * $dbu}]
  set stacks [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend stacks "[$box xMin] [$box xMax]" [list [$box yMin] [$box yMax]]
  }
  set mouths {}
  dict for {columns spans} $stacks {
    if {[llength $spans] < 2} {
      continue
    }
    lassign $columns left right
    set spans [lsort -integer -index 0 $spans]
    if {$left - [$core xMin] < $near_edge} {
      set mouth_x [expr {$right + $outside}]
      set strip_x [expr {([$core xMin] + $left) / 2}]
    } else {
      set mouth_x [expr {$left - $outside}]
      set strip_x [expr {($right + [$core xMax]) / 2}]
    }
    for {set index 1} {$index < [llength $spans]} {incr index} {
      set gap_bottom [lindex $spans [expr {$index - 1}] 1]
      set gap_top [lindex $spans $index 0]
      lappend mouths [list $mouth_x [expr {($gap_bottom + $gap_top) / 2}]]
    }
    if {[$core yMax] - [lindex $spans end 1] < $near_edge} {
      lappend mouths [list $strip_x [expr {[lindex $spans 0 0] - $outside}]]
    } else {
      lappend mouths [list $strip_x [expr {[lindex $spans end 1] + $outside}]]
    }
  }
  return $mouths
}

proc macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# True if a horizontal or vertical segment passes through a macro
proc segment_blocked {x1 y1 x2 y2 boxes} {
  set low_x [expr {min($x1, $x2)}]
  set high_x [expr {max($x1, $x2)}]
  set low_y [expr {min($y1, $y2)}]
  set high_y [expr {max($y1, $y2)}]
  foreach box $boxes {
    lassign $box left bottom right top
    if {$high_x > $left && $low_x < $right && $high_y > $bottom && $low_y < $top} {
      return 1
    }
  }
  return 0
}

# True if one of the two L-shaped wires between two points avoids every macro
proc l_route_free {from to boxes} {
  lassign $from x1 y1
  lassign $to x2 y2
  if {![segment_blocked $x1 $y1 $x2 $y1 $boxes] && ![segment_blocked $x2 $y1 $x2 $y2 $boxes]} {
    return 1
  }
  if {![segment_blocked $x1 $y1 $x1 $y2 $boxes] && ![segment_blocked $x1 $y2 $x2 $y2 $boxes]} {
    return 1
  }
  return 0
}

# Pin position of a clock load, moved just outside the edge of a macro
proc load_point {iterm} {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    return [inst_center $inst]
  }
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  set edges [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - 1}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + 1}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - 1}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + 1}]]]
  lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Hang loads on a new buffer at an open end and return its net
proc add_mouth_buffer {net loads mouth name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
  # Name the net apart from the buffer, since a Verilog netlist cannot give a wire and a cell one name
  regsub {^clkbuf_} $name clknet_ net_name
  set mouth_net [odb::dbNet_create $block $net_name]
  $mouth_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $mouth_net
  foreach load $loads {
    $load disconnect
    $load connect $mouth_net
  }
  $buffer setLocation {*}$mouth
  $buffer setPlacementStatus PLACED
  return $mouth_net
}

# Drive every clock load that its driver cannot reach by an L-shaped wire through an open end
# Each such load goes behind the open end that both L-wires can pass with the least length. A load that
# no single open end serves waits for a buffer at the open end nearest its driver, whose net is then
# taken in turn. Returns the nets whose pins changed.
proc enter_clock_pockets {} {
  set mouths [stack_mouths]
  set boxes [macro_boxes]
  set pending [clock_network_nets]
  set touched {}
  set added 0
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [net_driver $net]
    if {$driver eq ""} {
      set bterm [lindex [$net getBTerms] 0]
      set box [$bterm getBBox]
      set driver_point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
      set driver_point [inst_center [$driver getInst]]
    }
    set groups [dict create]
    set stranded {}
    foreach load [net_loads $net] {
      set load_point [load_point $load]
      if {[l_route_free $driver_point $load_point $boxes]} {
        continue
      }
      set best -1
      set best_length 0
      set index 0
      foreach mouth $mouths {
        if {[l_route_free $driver_point $mouth $boxes] && [l_route_free $mouth $load_point $boxes]} {
          set length [expr {[distance $driver_point $mouth] + [distance $mouth $load_point]}]
          if {$best < 0 || $length < $best_length} {
            set best $index
            set best_length $length
          }
        }
        incr index
      }
      if {$best >= 0} {
        dict lappend groups $best $load
      } else {
        lappend stranded $load
      }
    }
    dict for {mouth loads} $groups {
      lappend touched [$net getName] [[add_mouth_buffer $net $loads [lindex $mouths $mouth] clkbuf_mouth_${added}] getName]
      incr added
    }
    if {[llength $stranded] > 0} {
      set nearest ""
      foreach mouth $mouths {
        if {[l_route_free $driver_point $mouth $boxes]
            && ($nearest eq "" || [distance $driver_point $mouth] < [distance $driver_point $nearest])} {
          set nearest $mouth
        }
      }
      if {$nearest eq "" || $nearest eq $driver_point} {
        error "Clock pockets: no open end leads from the driver of [$net getName] to [llength $stranded] loads"
      }
      set exit_net [add_mouth_buffer $net $stranded $nearest clkbuf_mouth_${added}]
      lappend touched [$net getName] [$exit_net getName]
      lappend pending $exit_net
      incr added
    }
  }
  puts "Clock pockets: [llength $mouths] open ends, $added buffers at them"
  return [lsort -unique $touched]
}
