# Wire parasitics by corner

# Take the kit flow's layer values
source $::env(PLATFORM_DIR)/setRC.tcl

# Scale the wire capacitance to the sign-off's corners
# The kit's extraction rules are nominal, and the sign-off times the slow corner at 1.12 and the fast corner
# at 0.88 times their capacitance. With nominal estimates every repair aimed at the typical wire, and the
# setup miss grew by 0.5 ns between the flow's extraction and the sign-off's. Each of the kit flow's
# commands is given again for each corner with its capacitance scaled.
# The slow corner also takes each layer's capacitance as this design extracts it. A fit of the slow SPEF of
# flow_s5a over its 12,250 routed nets of 200 um or more gave 1.14, 1.12, 1.29 and 2.28 times the kit
# flow's values on Metal2 to Metal5, since Metal5 signals run beside the supply straps. One factor of 1.15 on
# every layer had left long Metal4 and Metal5 nets (the pick's select lines, broadcast write data) up to
# 0.5 ns optimistic and at 1.6 ns of slew, and Metal2 and Metal3 paths up to 0.96 ns pessimistic.
# The fast corner, where hold is checked, keeps the sign-off's factor on every layer, which leaves its long
# wires faster than extracted.
set estimate_scale {
  slow {Metal1 1.12 Metal2 1.14 Metal3 1.12 Metal4 1.29 Metal5 2.28}
  fast {Metal1 0.88 Metal2 0.88 Metal3 0.88 Metal4 0.88 Metal5 0.88}
}
set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $platform_rc] "\n"]
close $platform_rc
foreach {corner scales} $estimate_scale {
  foreach line $rc_lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    set index [lsearch -exact $words -capacitance]
    set layer [lindex $words [expr {[lsearch -exact $words -layer] + 1}]]
    if {$index >= 0 && [dict exists $scales $layer]} {
      incr index
      lset words $index [expr {[lindex $words $index] * [dict get $scales $layer]}]
    } elseif {$index >= 0} {
      # Take the Metal3 factor for the layer-free signal and clock wires
      incr index
      lset words $index [expr {[lindex $words $index] * [dict get $scales Metal3]}]
    }
    {*}$words -corner $corner
  }
}

# Extract the routed wires into a nominal SPEF and one SPEF per corner
# Each adjust_rc scales the values as extracted, not as last adjusted.
proc write_corner_spefs {stem} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $stem.spef
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef ${stem}_slow.spef
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
  write_spef ${stem}_fast.spef
}

# Estimate clock wires on their routing layers
# Clock nets are routed on Metal4 and Metal5 (flow/fastroute.tcl), so their estimate takes the mean of
# those layers' values in place of the kit flow's clock wire.
foreach corner {slow fast} {
  set resistance 0.0
  set capacitance 0.0
  foreach layer {Metal4 Metal5} {
    set line [lsearch -inline -regexp $rc_lines "set_layer_rc\\s+-layer\\s+$layer\\s"]
    set words [regexp -all -inline {\S+} $line]
    set scale [dict get $estimate_scale $corner $layer]
    set resistance [expr {$resistance + [lindex $words [expr {[lsearch -exact $words -resistance] + 1}]] / 2.0}]
    set capacitance [expr {$capacitance + $scale * [lindex $words [expr {[lsearch -exact $words -capacitance] + 1}]] / 2.0}]
  }
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance -corner $corner
}
