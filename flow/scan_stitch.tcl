# Scan chain stitching

set block [ord::get_db_block]
set chain_count 8

# Find the instance that drives a net
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Trace a clock net back to its port through clock gates and buffers
proc scan_clock_root {net} {
  set name [$net getName]
  if {[info exists ::scan_clock_roots($name)]} {
    return $::scan_clock_roots($name)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  set inst [scan_driver $net]
  if {$inst ne "NULL"} {
    set master [[$inst getMaster] getName]
    if {[string match *gcp* $master]} {
      set root [scan_clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[string match *buf* $master]} {
      set root [scan_clock_root [[$inst findITerm A] getNet]]
    } else {
      error "Scan stitching: clock net $name is driven by [$inst getName] ($master), which the stitching does not trace"
    }
  }
  set ::scan_clock_roots($name) $root
  return $root
}

# Tell the first stage of a synchronizer by its name
proc scan_first_stage {inst} {
  set name [string map {\\ {}} [$inst getName]]
  return [regexp {(^|\.)(first_stage\[|stages\[0\])} $name]
}

# Order flops {inst x y} in a serpentine over rows of equal height
proc scan_snake {flops rows flip_rows flip_x} {
  set ys [lmap flop $flops {lindex $flop 2}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set height [expr {([tcl::mathfunc::max {*}$ys] - $bottom + 1) / double($rows)}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {min($rows - 1, int(($y - $bottom) / $height))}]
    if {$flip_rows} {
      set row [expr {$rows - 1 - $row}]
    }
    set along [expr {(($row % 2 == 0) != $flip_x) ? $x : 100000000 - $x}]
    lappend keyed [list [expr {$row * 100000000 + $along}] $flop]
  }
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

# Pick the serpentine whose ends lie closest to the given entry and exit points
# The row count minimizes the mean step, (width * rows / flops) + height / (3 * rows), for flops spread evenly over the band.
proc scan_best_snake {flops entry exit} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set rows [expr {max(1, round(sqrt([llength $flops] * $height / (3.0 * $width))))}]
  set best {}
  foreach flip_rows {0 1} {
    foreach flip_x {0 1} {
      set order [scan_snake $flops $rows $flip_rows $flip_x]
      lassign [lindex $order 0] first first_x first_y
      lassign [lindex $order end] last last_x last_y
      set cost [expr {abs($first_x - [lindex $entry 0]) + abs($first_y - [lindex $entry 1])
                      + abs($last_x - [lindex $exit 0]) + abs($last_y - [lindex $exit 1])}]
      if {$best eq "" || $cost < $best_cost} {
        set best $order
        set best_cost $cost
      }
    }
  }
  return $best
}

# Move a synchronizer's first stage off the end of a run
proc scan_settle_end {order} {
  set last [expr {[llength $order] - 1}]
  set position $last
  while {$position >= 0 && [scan_first_stage [lindex $order $position 0]]} {
    incr position -1
  }
  if {$position < 0} {
    error "Scan stitching: a run holds nothing but synchronizer first stages"
  }
  if {$position != $last} {
    set moved [lindex $order $position]
    set order [lreplace $order $position $position]
    lappend order $moved
    puts "Scan stitching: moved [[lindex $moved 0] getName] to the end of its run, past a synchronizer first stage"
  }
  return $order
}

# Disconnect a pin, and remove the tie cell that drove it once nothing else loads that tie
proc scan_detach {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} return
  $iterm disconnect
  foreach driver [$net getITerms] {
    set inst [$driver getInst]
    if {[$driver isOutputSignal] && [string match *tie* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      return
    }
  }
}

# Find the center of an instance or a port
proc scan_point {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place a new cell at a point, for the detailed placer to legalize
proc scan_add_cell {master_name name point} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "Scan stitching: the library has no $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  return $inst
}

# Drive input pins from a net through a tree of buffers, eight pins a buffer
# Eight is the kit's default fanout limit. The pins come in chain order, so each group of eight lies close together,
# and repair_design no longer buffers one net of 13,000 loads, which cost it about two minutes. From the third level
# up a buffer drives buffers that lie up to a millimetre apart. The repairs left those nets at 1.8 ns of slew on
# the routed wires with size-4 buffers, so those levels take size 16.
proc scan_buffer_tree {net pins name} {
  set level 0
  while {[llength $pins] > 8} {
    set inputs {}
    set master [lindex {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_16} [expr {min($level, 2)}]]
    for {set index 0} {$index < [llength $pins]} {incr index 8} {
      set group [lrange $pins $index [expr {$index + 7}]]
      set xs [lmap pin $group {lindex [scan_point [$pin getInst]] 0}]
      set ys [lmap pin $group {lindex [scan_point [$pin getInst]] 1}]
      set center [list [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      set buffer [scan_add_cell $master "${name}_buffer_${level}_[expr {$index / 8}]" $center]
      set output [odb::dbNet_create [ord::get_db_block] "${name}_${level}_[expr {$index / 8}]"]
      [$buffer findITerm X] connect $output
      foreach pin $group {
        $pin connect $output
      }
      lappend inputs [$buffer findITerm A]
    }
    set pins $inputs
    incr level
  }
  foreach pin $pins {
    $pin connect $net
  }
}

# Collect the scan flops by their scan pins, with location and clock root
set fab_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
  foreach pin {SCD SCE} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} continue
    set drivers [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match *tie* [[[$iterm getInst] getMaster] getName]]} {
        incr drivers
      }
    }
    if {$drivers > 0} {
      error "Scan stitching: $pin of [$inst getName] is already driven by net [$net getName]"
    }
  }
  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  set flop [list $inst {*}[scan_point $inst]]
  if {$root eq "fab_clk"} {
    lappend fab_flops $flop
  } elseif {$root eq "core_clk"} {
    lappend core_flops $flop
  } else {
    error "Scan stitching: [$inst getName] is clocked from '$root', neither core_clk nor fab_clk"
  }
}
set fab_count [llength $fab_flops]
set flop_count [expr {$fab_count + [llength $core_flops]}]
puts "Scan stitching: $flop_count scan flops, $fab_count on fab_clk"

# Share the flops out so that chain lengths differ by one at most
set base_length [expr {$flop_count / $chain_count}]
set longer [expr {$flop_count % $chain_count}]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$base_length + ($chain < $longer)}]
}

# Give the fab_clk flops to the band that holds their center
set core_flops [lsort -integer -index 2 [lsort -integer -index 1 $core_flops]]
set fab_y [expr {round([::tcl::mathop::+ 0 {*}[lmap flop $fab_flops {lindex $flop 2}]] / double(max(1, $fab_count)))}]
set below 0
foreach flop $core_flops {
  if {[lindex $flop 2] >= $fab_y} break
  incr below
}
set fab_chain [expr {min($chain_count - 1, $below * $chain_count / max(1, [llength $core_flops]))}]
if {$fab_count > [lindex $lengths $fab_chain]} {
  error "Scan stitching: $fab_count fab_clk flops do not fit one chain of [lindex $lengths $fab_chain]"
}
puts "Scan stitching: the fab_clk flops lead chain $fab_chain"

# Keep the fab_clk run on the chain that the constraints time against fab_clk
if {$fab_count > 0 && $fab_chain != 0} {
  error "Scan stitching: the fab_clk flops fall to chain $fab_chain, but the constraints time scan_in\[0\] against fab_clk"
}

# Find the scan ports and the buffered scan enable
set scan_en_net [[$block findBTerm scan_en] getNet]
while {[llength [$scan_en_net getITerms]] == 1} {
  set load [[lindex [$scan_en_net getITerms] 0] getInst]
  if {![string match *buf* [[$load getMaster] getName]]} break
  set scan_en_net [[$load findITerm X] getNet]
}
puts "Scan stitching: scan enable net [$scan_en_net getName]"
set core_area [$block getCoreArea]

# Find the tie behind each scan_out, through any buffers
set out_ties {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "Scan stitching: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set out_net [$out_port getNet]
  set driver [scan_driver $out_net]
  while {$driver ne "NULL" && [string match *buf* [[$driver getMaster] getName]]} {
    set out_net [[$driver findITerm A] getNet]
    set driver [scan_driver $out_net]
  }
  if {$driver eq "NULL" || ![string match *tie* [[$driver getMaster] getName]]} {
    error "Scan stitching: scan_out\[$chain\] is not tied, so it cannot be taken for chain $chain"
  }
  if {[llength [$out_net getITerms]] + [llength [$out_net getBTerms]] != 2} {
    error "Scan stitching: the tie [$driver getName] behind scan_out\[$chain\] drives other pins too"
  }
  lappend out_ties [list $driver $out_net]
}

# Build each chain from its band of core flops
set results_dir $::env(RESULTS_DIR)
set description [open $results_dir/scan_chains.txt w]
puts $description "# Scan chains as stitched after global placement, written by flow/scan_stitch.tcl for reports only"
set start 0
set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set core_length [expr {[lindex $lengths $chain] - ($chain == $fab_chain ? $fab_count : 0)}]
  set band [lrange $core_flops $start [expr {$start + $core_length - 1}]]
  incr start $core_length

  # Order the band, with the fab_clk run first in its chain
  set entry [scan_point $in_port]
  set lockup ""
  set fab_run {}
  if {$chain == $fab_chain && $fab_count > 0} {
    set band_center [list [expr {[::tcl::mathop::+ 0 {*}[lmap flop $band {lindex $flop 1}]] / max(1, [llength $band])}] \
                          [expr {[::tcl::mathop::+ 0 {*}[lmap flop $band {lindex $flop 2}]] / max(1, [llength $band])}]]
    set fab_run [scan_settle_end [scan_best_snake $fab_flops $entry $band_center]]
    set entry [lrange [lindex $fab_run end] 1 2]
  }
  set order [concat $fab_run [scan_settle_end [scan_best_snake $band $entry [scan_point $out_port]]]]

  # Buffer scan_in at its port
  lassign [scan_point $in_port] port_x port_y
  set in_point [list [expr {min(max($port_x, [$core_area xMin]), [$core_area xMax])}] \
                     [expr {min(max($port_y, [$core_area yMin]), [$core_area yMax])}]]
  set in_buffer [scan_add_cell sg13g2_buf_1 "scan_in_buffer_$chain" $in_point]
  [$in_buffer findITerm A] connect [$in_port getNet]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$in_buffer findITerm X] connect $previous

  # Link every flop's scan input to the output before it
  set domains {}
  set entries {}
  set enable_pins {}
  set position 0
  set wire 0
  set here $in_point
  foreach flop $order {
    lassign $flop inst x y
    set wire [expr {$wire + abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    set here [list $x $y]
    set domain [scan_clock_root [[$inst findITerm CLK] getNet]]
    if {[llength $domains] > 0 && [lindex $domains end] ne $domain} {
      if {$lockup ne "" || [lindex $domains end] ne "fab_clk"} {
        error "Scan stitching: chain $chain passes from [lindex $domains end] to $domain at [$inst getName] without a lockup latch"
      }

      # Pass from fab_clk to core_clk through a latch that is open while fab_clk is low
      set boundary [lindex $order [expr {$position - 1}] 0]
      set point [scan_point $boundary]
      set lockup [scan_add_cell sg13g2_dllrq_1 scan_lockup_latch $point]
      set tie [scan_add_cell sg13g2_tiehi scan_lockup_tie $point]
      set high [odb::dbNet_create $block scan_lockup_high]
      [$tie findITerm L_HI] connect $high
      [$lockup findITerm RESET_B] connect $high
      [$lockup findITerm GATE_N] connect [[$boundary findITerm CLK] getNet]
      [$lockup findITerm D] connect $previous
      set previous [odb::dbNet_create $block scan_lockup_out]
      [$lockup findITerm Q] connect $previous
      lappend entries "lockup [$lockup getName] sg13g2_dllrq_1 on [[[$boundary findITerm CLK] getNet] getName] after [$boundary getName]"
    }
    if {[lindex $domains end] ne $domain} {
      lappend domains $domain
    }
    foreach pin {SCD SCE} {
      scan_detach [$inst findITerm $pin]
    }
    [$inst findITerm SCD] connect $previous
    lappend enable_pins [$inst findITerm SCE]
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "scan_q_[$inst getId]"]
    }
    set previous [$q getNet]
    lappend entries "$position [$inst getName] $domain"
    incr position
  }

  # Replace the tie on scan_out by a buffer from the last flop
  lassign [lindex $out_ties $chain] driver out_net
  set tie_point [list [[$driver getBBox] xMin] [[$driver getBBox] yMin]]
  odb::dbInst_destroy $driver
  set out_buffer [scan_add_cell sg13g2_buf_1 "scan_out_buffer_$chain" $tie_point]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm X] connect $out_net

  # Report the chain
  set first [[lindex $order 0 0] getName]
  set last [[lindex $order end 0] getName]
  set crossing [expr {$lockup eq "" ? "" : ", lockup [$lockup getName]"}]
  set wire [expr {$wire + abs([lindex $tie_point 0] - [lindex $here 0]) + abs([lindex $tie_point 1] - [lindex $here 1])}]
  puts [format "Scan chain %d: %d flops, first %s, last %s, domains %s%s, %.1f mm of links" $chain [llength $order] \
    $first $last [join $domains { > }] $crossing [expr {$wire / 1.0e6}]]
  puts $description "chain $chain length [llength $order] first $first last $last domains [join $domains { > }]"
  puts $description [join $entries "\n"]
  incr stitched [llength $order]

  # Buffer the chain's scan enable
  scan_buffer_tree $scan_en_net $enable_pins "scan_enable_${chain}"
}
close $description

# Stop on any flop left out of the chains or off the scan enable tree
set unstitched 0
foreach flop [concat $fab_flops $core_flops] {
  set inst [lindex $flop 0]
  set net [[$inst findITerm SCE] getNet]
  while {$net ne "NULL" && $net ne $scan_en_net} {
    set driver [scan_driver $net]
    if {$driver eq "NULL" || ![string match *buf* [[$driver getMaster] getName]]} {
      set net "NULL"
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  if {[[$inst findITerm SCD] getNet] eq "NULL" || $net eq "NULL"} {
    puts "Scan stitching: [$inst getName] is not stitched"
    incr unstitched
  }
}
if {$unstitched > 0 || $stitched != $flop_count} {
  error "Scan stitching: $unstitched flops unstitched, $stitched of $flop_count in chains"
}

# Connect the supplies of the new cells
global_connect
puts "Scan stitching: $stitched flops in $chain_count chains, chain description in $results_dir/scan_chains.txt"
