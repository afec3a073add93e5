# Placement after global placement

# Drop the density caps
# The detailed placer takes a partial blockage for a full one and cannot legalize the cells that global placement put under it.
set block [ord::get_db_block]
set dropped 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0.0} {
    odb::dbBlockage_destroy $blockage
    incr dropped
  }
}
puts "Placement: dropped $dropped density caps ahead of detailed placement"

# Pull cells out of the notch
# Global placement can leave a few cells over the notch, where the die has no rows, and the detailed placer gives up on those that lie more than its search window away from a row.
set dbu [$block getDbUnitsPerMicron]
set notch_x [expr {round(($::env(HME_NOTCH_X) - $::env(HME_CORE_MARGIN)) * $dbu)}]
set notch_y [expr {round(($::env(HME_NOTCH_Y) - $::env(HME_CORE_MARGIN)) * $dbu)}]
set pulled 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  if {[$box xMax] <= $notch_x || [$box yMax] <= $notch_y} {
    continue
  }
  if {$x - $notch_x < $y - $notch_y} {
    $inst setLocation [expr {$notch_x - [$box getDX]}] $y
  } else {
    $inst setLocation $x [expr {$notch_y - [$box getDY]}]
  }
  incr pulled
}
puts "Placement: pulled $pulled cells out of the notch"

# Set a cell just outside the macro edge nearest one of its pins
set halo 10.0
proc place_at_macro_pin {inst macro_pin halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin [$macro_pin getBBox]
  set macro [[$macro_pin getInst] getBBox]
  set width [[$inst getMaster] getWidth]
  set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
  set below [expr {[$pin yMin] - [$macro yMin]}]
  set above [expr {[$macro yMax] - [$pin yMax]}]
  set gap [expr {round(($halo + 1.0) * $dbu)}]
  if {$below < $above} {
    set y [expr {[$macro yMin] - $gap - [[$inst getMaster] getHeight]}]
  } else {
    set y [expr {[$macro yMax] + $gap}]
  }
  $inst setLocation $x $y
}

# Move tie cells to the macro pins they hold
# Each macro's unused test inputs are tied by cells of their own, and global placement spreads
# those out of the capped channel, often to the far side of the macro, where the router cannot
# reach them. Each tie cell that drives pins of one macro only is set just outside its first pin.
set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set macro_pin {}
  set other 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} {
        continue
      }
      if {[[[$load getInst] getMaster] isBlock]} {
        if {$macro_pin eq ""} {
          set macro_pin $load
        }
      } else {
        incr other
      }
    }
  }
  if {$macro_pin eq "" || $other > 0} {
    continue
  }
  place_at_macro_pin $inst $macro_pin $halo
  incr moved
}
puts "Placement: moved $moved tie cells to their macro pins"

# Share tie cells between nearby pins
# Synthesis gives every flop without a reset a tie cell of its own on RESET_B, 15,145 tie cells of
# 110,000 um2 in the run of record. One tie cell now drives up to 8 pins, the kit's fanout limit, within
# a 40 um square of the placement.
set tie_limit 8
set tie_reach [expr {round(40 * $dbu)}]
set tie_groups [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match sg13g2_tie* $master_name] || [string match scan_* [$inst getName]]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  if {$output eq ""} {
    continue
  }
  # A tie on a port, such as a scan output that synthesis holds low, or on a macro pin keeps its own cell
  set kept [expr {[llength [[$output getNet] getBTerms]] > 0}]
  foreach load [[$output getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      set kept 1
    }
  }
  if {$kept} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend tie_groups [list $master_name [expr {$x / $tie_reach}] [expr {$y / $tie_reach}]] $output
}
set removed 0
dict for {key outputs} $tie_groups {
  set keeper ""
  set count 0
  foreach output $outputs {
    set net [$output getNet]
    set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
    if {$keeper eq "" || $count + [llength $loads] > $tie_limit} {
      set keeper $net
      set count [llength $loads]
      continue
    }
    foreach load $loads {
      $load disconnect
      $load connect $keeper
    }
    incr count [llength $loads]
    odb::dbInst_destroy [$output getInst]
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "Placement: removed $removed tie cells whose pins now share a tie cell"

# Move the read capture flops to their macro pins
# A macro's read data arrives 5.15 ns after its clock at the slow corner and its outputs drive at most
# 64 fF, so each flop that takes a data output straight into D is set just outside that pin. Global
# placement had left them up to 330 um away, and the routed output wires reached 180 fF.
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    set flop [$load getInst]
    if {![[$flop getMaster] isSequential] || [[$load getMTerm] getName] ne "D" || [$flop isFixed]} {
      continue
    }
    place_at_macro_pin $flop $iterm $halo
    incr moved
  }
}
puts "Placement: moved $moved read capture flops to their macro pins"

# Stitch the scan chains by location
source $::env(HME_ROOT)/flow/scan_stitch.tcl
