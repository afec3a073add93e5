# Wire parasitics by corner

# Take the kit flow's layer values
source $::env(PLATFORM_DIR)/setRC.tcl

# Scale the wire capacitance to the sign-off's corners
# The kit's extraction rules are nominal, and the sign-off times the slow corner at 1.12 and the fast corner
# at 0.88 times their capacitance. With nominal estimates every repair aimed at the typical wire, and the
# setup miss grew by 0.5 ns between the flow's extraction and the sign-off's. Each of the kit flow's
# commands is given again for each corner with its capacitance scaled.
# The slow corner's estimate carries 15% more on top. On the first database routed with the designed clock
# tree, nets that the global routes estimated at over 30 fF extracted at 1.07 to 1.21 times that estimate,
# and the 20 worst setup endpoints read 0.30 to 0.90 ns worse extracted than estimated, mostly on long nets
# driven by small gates. Short nets extract below their estimate, so the fast corner, where hold is
# checked, keeps the sign-off's figure.
set estimate_scale {slow 1.288 fast 0.88}
set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $platform_rc] "\n"]
close $platform_rc
foreach {corner scale} $estimate_scale {
  foreach line $rc_lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    set index [lsearch -exact $words -capacitance]
    if {$index >= 0} {
      incr index
      lset words $index [expr {[lindex $words $index] * $scale}]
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
    set resistance [expr {$resistance + [lindex $words [expr {[lsearch -exact $words -resistance] + 1}]] / 2.0}]
    set capacitance [expr {$capacitance + [lindex $words [expr {[lsearch -exact $words -capacitance] + 1}]] / 2.0}]
  }
  set scale [dict get $estimate_scale $corner]
  set_wire_rc -clock -resistance $resistance -capacitance [expr {$capacitance * $scale}] -corner $corner
}
