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

# Put a buffer among the loads that a net's wire leaves over the slew limit
# On the ECO of rel6 one net ran 500 um from an sg13g2_buf_8 and kept 7 load pins at up to 0.94 ns through
# two rounds. Its driver's own slew was within the limit, so buffer_slow_outputs passed it over, and
# repair_design left it. The loads over the limit move to a buffer at their centre, and the driver keeps
# the rest. Returns the new buffers.
proc buffer_slow_loads {block limit buffer_cell {prefix eco_load}} {
  set buffers {}
  set dbu [$block getDbUnitsPerMicron]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set slow_pins {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin] == 0} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $limit} {
        continue
      }
      lappend slow_pins $pin
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    if {$driver eq "" || [llength $slow_pins] == 0 || [[$driver getInst] isDoNotTouch]} {
      continue
    }

    # Keep a driver with a slow output to buffer_slow_outputs
    set driver_pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {[llength $driver_pin] == 0 || [get_property $driver_pin slew_max] > $limit} {
      continue
    }
    set count [llength $slow_pins]
    set name ${prefix}_[llength $buffers]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -load_pins $slow_pins \
      -location [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]] -buffer_name $name
    lappend buffers $name
  }
  return $buffers
}
