# Clock nets within the fanout limit

# Split every tree buffer that drives more loads than the limit
# The tree builder lets the root buffer of a branch drive 16 sub-branches, against the kit's limit of 8.
# A copy of the buffer on the same input takes the half of the loads on its side, so every sink keeps
# the same number of stages. Passes repeat until no buffer is over the limit, since a net can carry more
# than twice the limit after the port flops' buffers, and each copy adds a load to the net above it.
# Antenna diodes on a routed clock net are not counted, as the sign-off does not count them.
# Returns the names of the nets whose pins changed.
proc split_clock_fanout {limit} {
  set touched {}
  set pass 0
  while {1} {
    incr pass
    lassign [split_clock_fanout_pass $limit] split nets
    lappend touched {*}$nets
    puts "Clock fanout: pass $pass split $split buffers that drove more than $limit loads"
    if {$split == 0} {
      break
    }
    if {$pass == 10} {
      error "Clock fanout: buffers over the limit after $pass passes"
    }
  }
  return [lsort -unique $touched]
}

proc split_clock_fanout_pass {limit} {
  set block [ord::get_db_block]
  set touched {}
  set split 0
  foreach net [$block getNets] {
    set loads [clock_loads_over $net $limit]
    if {[llength $loads] == 0} {
      continue
    }

    # Order the loads along the wider side of their spread
    set placed {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend placed [list $iterm $x $y]
    }
    set xs [lmap entry $placed {lindex $entry 1}]
    set ys [lmap entry $placed {lindex $entry 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set placed [lsort -integer -index $axis $placed]
    set moved [lrange $placed [expr {[llength $placed] / 2}] end]

    lappend touched {*}[split_clock_net $block $net [lmap entry $moved {lindex $entry 0}]]
    incr split
  }
  return [list $split $touched]
}

# Return the loads of a tree buffer's net that has more than the limit, or nothing
proc clock_loads_over {net limit} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] <= $limit} {
    return {}
  }
  set buffer [$driver getInst]
  if {![string match clkbuf_* [$buffer getName]] || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    return {}
  }
  return $loads
}

# Move some loads of a clock net to a copy of its buffer
# The copy sits on the buffer's input, so every sink keeps the same number of stages.
# Returns the names of the nets whose pins changed.
proc split_clock_net {block net moved} {
  set buffer [[$net getFirstOutput] getInst]
  set master [$buffer getMaster]

  # Add the copy on the buffer's input, at the middle of its loads
  set input_net [[$buffer findITerm A] getNet]
  set suffix ""
  while {[$block findInst [$buffer getName]_split$suffix] ne "NULL" || [$block findNet [$net getName]_split$suffix] ne "NULL"} {
    set suffix [expr {$suffix eq "" ? 2 : $suffix + 1}]
  }
  set copy [odb::dbInst_create $block $master [$buffer getName]_split$suffix]
  set copy_net [odb::dbNet_create $block [$net getName]_split$suffix]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $input_net
  [$copy findITerm X] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach iterm $moved {
    lassign [[$iterm getInst] getLocation] x y
    $iterm disconnect
    $iterm connect $copy_net
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $copy setPlacementStatus PLACED
  return [list [$net getName] [$copy_net getName] [$input_net getName]]
}

# Find the loads of a clock net that lie away from its buffer
# Two clusters are grown from the two loads that lie farthest apart, and the one whose centre is farther
# from the buffer is returned.
proc far_clock_loads {net} {
  set buffer [[$net getFirstOutput] getInst]
  set placed {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend placed [list $iterm $x $y]
    }
  }
  set distance {{a b} {expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}}}
  set widest -1
  foreach first $placed {
    foreach second $placed {
      set span [apply $distance [lrange $first 1 2] [lrange $second 1 2]]
      if {$span > $widest} {
        set widest $span
        set centres [list [lrange $first 1 2] [lrange $second 1 2]]
      }
    }
  }
  for {set round 0} {$round < 5} {incr round} {
    set clusters {{} {}}
    foreach entry $placed {
      set side [expr {[apply $distance [lrange $entry 1 2] [lindex $centres 0]]
        <= [apply $distance [lrange $entry 1 2] [lindex $centres 1]] ? 0 : 1}]
      lset clusters $side [concat [lindex $clusters $side] [list $entry]]
    }
    foreach side {0 1} {
      set members [lindex $clusters $side]
      if {[llength $members] > 0} {
        lset centres $side [list [expr {[tcl::mathop::+ 0 {*}[lmap entry $members {lindex $entry 1}]] / [llength $members]}] \
          [expr {[tcl::mathop::+ 0 {*}[lmap entry $members {lindex $entry 2}]] / [llength $members]}]]
      }
    }
  }
  set buffer_location [$buffer getLocation]
  set far [expr {[apply $distance $buffer_location [lindex $centres 0]]
    > [apply $distance $buffer_location [lindex $centres 1]] ? 0 : 1}]
  return [lmap entry [lindex $clusters $far] {lindex $entry 0}]
}
