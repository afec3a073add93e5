# Hand-off views

set from $::env(HME_HANDOFF_FROM)
set out $::env(HME_HANDOFF_DIR)
set step $::env(HME_HANDOFF_STEP)
puts "Hand-off: step $step, from $from into $out"

# Libraries of one corner
# The flow reads only slow and fast, so the corners' libraries are named here. Every corner reads the kit
# flow's copies of the standard cells, which the flow and the sign-off read too, and the memories' views
# that the flow configuration names.
proc corner_libraries {corner} {
  set cell_libraries $::env(PLATFORM_DIR)/lib
  set cell_files {slow sg13g2_stdcell_slow_1p08V_125C.lib typ sg13g2_stdcell_typ_1p20V_25C.lib
    fast sg13g2_stdcell_fast_1p32V_m40C.lib}
  set memory_files $::env(ADDITIONAL_[string toupper $corner]_LIBS)
  return [list $cell_libraries/[dict get $cell_files $corner] {*}$memory_files]
}

switch $step {
  views {
    read_db $from/6_final.odb
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Find the notch from the die outline
    # The die is the box less its northeast quarter, so the one vertex inside the box is the notch corner.
    set box [$block getDieArea]
    set points [[$block getDieAreaPolygon] getPoints]
    set notch {}
    for {set index 0} {$index < [$points size]} {incr index} {
      set point [$points get $index]
      if {[$point x] > [$box xMin] && [$point x] < [$box xMax] && [$point y] > [$box yMin] && [$point y] < [$box yMax]} {
        set notch [list [$point x] [$point y] [$box xMax] [$box yMax]]
      }
    }
    if {$notch eq ""} {
      error "Hand-off: the die outline has no notch corner"
    }
    lassign [lmap value [list {*}$notch [$box xMin] [$box yMin]] {expr {double($value) / $dbu}}] \
      notch_x notch_y right top left bottom
    puts [format "Hand-off: box %.2f by %.2f um, notch from (%.2f, %.2f)" [expr {$right - $left}] [expr {$top - $bottom}] \
      $notch_x $notch_y]

    # Write the abstract
    set lef $::env(RESULTS_DIR)/hme_abstract.lef
    write_abstract_lef $lef
    set file [open $lef]
    set text [read $file]
    close $file

    # Cover the L on every layer that the block uses, and keep the notch outside it
    # write_abstract_lef takes the obstructions that the database keeps over the notch of the rectilinear
    # die, so its abstract obstructs the notch on every layer, and with -bloat_occupied_layers it covers
    # the whole box on every layer, TopMetal2 included. The obstructions are therefore written again: a layer
    # with any shape outside the notch is covered over the two rectangles of the L, a layer with shapes only
    # in the notch is dropped, and the L is given on the OVERLAP layer, which marks the notch as outside
    # the block for placement.
    set start [string first "\n  OBS\n" $text]
    set stop [string first "\nEND hme" $text]
    if {$start < 0 || $stop < $start} {
      error "Hand-off: no obstructions in the abstract"
    }
    set used {}
    set layer ""
    foreach line [split [string range $text $start $stop] "\n"] {
      if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        continue
      }
      if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
        if {($x0 < $notch_x || $y0 < $notch_y) && $layer ni $used} {
          lappend used $layer
        }
      }
    }
    set rectangles [format "      RECT %.3f %.3f %.3f %.3f ;\n      RECT %.3f %.3f %.3f %.3f ;\n" \
      $left $bottom $right $notch_y $left $notch_y $notch_x $top]
    set obstructions "\n  OBS\n    LAYER OVERLAP ;\n$rectangles"
    foreach layer $used {
      append obstructions "    LAYER $layer ;\n$rectangles"
    }
    append obstructions "  END"
    set file [open $out/hme.lef w]
    puts -nonewline $file "[string range $text 0 [expr {$start - 1}]]$obstructions[string range $text $stop end]"
    close $file
    puts "Hand-off: hme.lef covers the L on [join $used {, }]"

    # Write the netlist without the fill
    # Fill cells have supply pins only. Antenna diodes stay, since the SPEF and the GDS hold their pins.
    set fill {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
          }
        }
        if {!$signal} {
          lappend fill [$master getName]
        }
      }
    }
    set kept 0
    set left_out 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] in $fill} {
        incr left_out
      } else {
        incr kept
      }
    }
    write_verilog -remove_cells $fill $out/hme.v
    puts "Hand-off: hme.v holds $kept instances, $left_out fill cells left out"
  }

  constraints {
    # Time the mode at every corner
    # The port budgets refer to the register nearest the mean clock arrival, so the routed wires are read first.
    define_corners slow typ fast
    foreach corner {slow typ fast} {
      foreach library [corner_libraries $corner] {
        read_liberty -corner $corner $library
      }
    }
    read_db $from/6_final.odb
    foreach corner {slow typ fast} {
      read_spef -corner $corner $out/hme_$corner.spef
    }

    # Read the mode as the sign-off reads it
    # SIGNOFF_MODE holds scan_en low in the functional mode in place of the flow's bound on the scan inputs.
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) 1
    cd $::env(HME_ROOT)
    read_sdc $::env(HME_HANDOFF_SDC)
    write_sdc -no_timestamp $out/hme_$::env(HME_HANDOFF_MODE).sdc
    puts "Hand-off: hme_$::env(HME_HANDOFF_MODE).sdc written from [file tail $::env(HME_HANDOFF_SDC)]"
  }

  model {
    set corner $::env(HME_HANDOFF_CORNER)

    # Read this corner's libraries alone
    # With slow and fast loaded together, the fast model gave norton_data[0] a clock-to-output of 3.57 ns,
    # against 1.45 ns from a session of its own, which would hide hold misses at the chip.
    foreach library [corner_libraries $corner] {
      read_liberty $library
    }
    read_db $from/6_final.odb

    # Derive the model's constraints from the functional mode
    # The driving cell on the inputs would be counted into every arc of the model, and the port delays,
    # loads and clock uncertainty are the chip's to set, so those commands are left out.
    set file [open $out/hme_func.sdc]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file
    set sdc $::env(RESULTS_DIR)/hme_model.sdc
    set file [open $sdc w]
    set dropped 0
    foreach line [split $text "\n"] {
      if {[regexp {^\s*(set_driving_cell|set_load|set_input_delay|set_output_delay|set_clock_uncertainty)\s} $line]} {
        incr dropped
      } else {
        puts $file $line
      }
    }
    close $file
    puts "Hand-off: model constraints leave out $dropped port and uncertainty commands"
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # Write the model on the corner's wires
    read_spef $out/hme_$corner.spef
    report_worst_slack -max
    report_worst_slack -min
    write_timing_model -library_name hme_$corner -cell_name hme $out/hme_$corner.lib
    puts "Hand-off: hme_$corner.lib written"
  }

  default {
    error "Hand-off: unknown step $step"
  }
}
