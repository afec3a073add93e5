# Buffers on drivers that the slew repair passes over

# Put a buffer beside every cell output that is still over the slew limit
# On flow_e1 repair_design counted 102 slew violations where the sign-off counts 168 pins, and left the
# nets of size-1 flops among others as they were (191 fF at 1.20 ns against 0.8 ns). Flops may not be
# resized, so each such net gets a buffer next to its driver that drives all of its loads. The buffers are
# named from the prefix, which differs between rounds. Returns the new buffers.
proc buffer_slow_outputs {block limit buffer_cell {prefix eco_slew}} {
  set buffers {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin] == 0} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $limit} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set dbu [$block getDbUnitsPerMicron]
      set name ${prefix}_[llength $buffers]
      insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name
      lappend buffers $name
    }
  }
  return $buffers
}
