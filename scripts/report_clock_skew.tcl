# Clock arrival report

# Clock arrival of a pin at the latest corner, or nothing
proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF" || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

proc mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

# Value at a fraction of a sorted list
proc quantile {sorted fraction} {
  set index [expr {int(round($fraction * ([llength $sorted] - 1)))}]
  return [lindex $sorted $index]
}


# Tell a register or latch from its master name
proc is_register_master {name} {
  return [expr {[string match sg13g2_*df* $name] || [string match sg13g2_dl* $name]}]
}

# Loads of a net whose instances are registers, followed through combinational cells up to a depth
proc register_loads {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_register_master $master] || [[$inst getMaster] isBlock]} {
      lappend found $iterm
      continue
    }
    if {$depth == 0 || ([string match *lgcp* $master] && [[$iterm getMTerm] getName] ne "CLK")} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[register_loads [$output getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

# STA pin of a database pin
proc sta_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Report each clock's insertion delay, register spread, macro offsets and port registers
# Returns a dict of the figures, keyed by clock and figure.
proc report_clock_skew_summary {} {
  set figures [dict create]
  foreach clock {core_clk fab_clk} {
    set registers [all_registers -clock $clock -edge_triggered]
    set pins [get_pins -of_objects $registers -filter "is_clock"]
    set arrivals {}
    set unknown 0
    foreach pin $pins {
      if {[string match *lockup* [get_full_name $pin]] || [string match RM_IHPSG13* [get_property [$pin instance] ref_name]]} {
        continue
      }
      set arrival [clock_arrival $pin]
      if {$arrival eq ""} {
        incr unknown
        continue
      }
      lappend arrivals $arrival
    }
    if {[llength $arrivals] == 0} {
      puts "CLOCK $clock FAIL no register has a clock arrival"
      dict set figures $clock failed 1
      continue
    }
    set sorted [lsort -real $arrivals]
    set average [mean $arrivals]
    set early [lindex $sorted 0]
    set late [lindex $sorted end]
    set late_count 0
    foreach arrival $arrivals {
      if {$arrival > $average + 0.3 || $arrival < $average - 0.3} {
        incr late_count
      }
    }
    puts [format "CLOCK %s registers %d unknown %d insertion min %.3f mean %.3f max %.3f" \
      $clock [llength $arrivals] $unknown $early $average $late]
    puts [format "CLOCK %s spread %.3f (1%% to 99%%: %.3f), %d registers more than 0.3 ns from the mean" \
      $clock [expr {$late - $early}] [expr {[quantile $sorted 0.99] - [quantile $sorted 0.01]}] $late_count]
    dict set figures $clock insertion $average
    dict set figures $clock spread [expr {$late - $early}]
    dict set figures $clock outside $late_count
    dict set figures $clock unknown $unknown
    dict set figures $clock registers [llength $arrivals]
    if {$clock eq "core_clk"} {
      report_tap_arrivals $average
    }

    # Macros against their capture flops
    if {$clock ne "core_clk"} {
      continue
    }
    foreach macro [get_cells -quiet -filter "ref_name =~ RM_IHPSG13*"] {
      # The test clock pin is tied off, so the macro's clock is A_CLK alone
      set clock_pin [get_pins -quiet [get_full_name $macro]/A_CLK]
      if {[llength $clock_pin] != 1} {
        continue
      }
      set macro_arrival [clock_arrival $clock_pin]
      if {$macro_arrival eq ""} {
        continue
      }
      set capture {}
      set block [ord::get_db_block]
      foreach output [[$block findInst [string map {[ \\[ ] \\]} [get_full_name $macro]]] getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach load [register_loads [$output getNet] 0] {
          set inst [$load getInst]
          foreach candidate [$inst getITerms] {
            if {[[$candidate getMTerm] getName] eq "CLK"} {
              set arrival [clock_arrival [sta_pin $candidate]]
              if {$arrival ne ""} {
                lappend capture $arrival
              }
            }
          }
        }
      }
      if {[llength $capture] == 0} {
        puts [format "MACRO %s clock %.3f, no capture flop found" [get_full_name $macro] $macro_arrival]
        continue
      }
      set offset [expr {[mean $capture] - $macro_arrival}]
      puts [format "MACRO %s clock %.3f capture flops %d mean %.3f offset %.3f" \
        [get_full_name $macro] $macro_arrival [llength $capture] [mean $capture] $offset]
      set offsets [expr {[dict exists $figures $clock offsets] ? [dict get $figures $clock offsets] : {}}]
      dict set figures $clock offsets [concat $offsets $offset]
    }
  }

  # Registers on the budgeted port paths
  # Test, scan and reset inputs reach every register and have no budget. Inputs pass through at most a few
  # gates before their first flop, and outputs come straight from flops.
  set block [ord::get_db_block]
  set port_registers {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {[regexp {^(test_mode|scan_|core_rst_n|fab_rst_n|core_clk|fab_clk)} $name] || [$term getNet] eq "NULL"} {
      continue
    }
    if {[$term getIoType] eq "INPUT"} {
      foreach load [register_loads [$term getNet] 6] {
        lappend port_registers [[$load getInst] getName]
      }
    } else {
      foreach iterm [[$term getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set inst [$iterm getInst]
          while {![is_register_master [[$inst getMaster] getName]]} {
            set input ""
            foreach candidate [$inst getITerms] {
              if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
                set input $candidate
              }
            }
            if {$input eq ""} {
              break
            }
            set driver ""
            foreach candidate [[$input getNet] getITerms] {
              if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
              }
            }
            if {$driver eq ""} {
              break
            }
            set inst $driver
          }
          lappend port_registers [$inst getName]
        }
      }
    }
  }
  set port_names {}
  foreach name $port_registers {
    dict set port_names [string map {\\ {}} $name] 1
  }
  foreach clock {core_clk fab_clk} {
    set arrivals {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
      if {![dict exists $port_names [get_full_name $cell]]} {
        continue
      }
      set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
      if {[llength $clock_pin] != 1} {
        continue
      }
      set arrival [clock_arrival $clock_pin]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    set average [mean $arrivals]
    set worst 0.0
    foreach arrival $arrivals {
      set worst [expr {max($worst, abs($arrival - $average))}]
    }
    puts [format "PORTS %s registers %d mean %.3f farthest from the mean %.3f" \
      $clock [llength $arrivals] $average $worst]
    dict set figures $clock port_skew $worst
  }
  return $figures
}

# Report the registers behind each tap against the clock's mean
proc report_tap_arrivals {clock_mean} {
  foreach tap [get_cells -quiet clock_tap_*] {
    set name [get_full_name $tap]
    if {[string match *_macro $name]} {
      continue
    }
    set arrivals {}
    set output [[[ord::get_db_block] findInst $name] findITerm X]
    foreach load [register_loads [$output getNet] 12] {
      if {[[$load getMTerm] getName] ne "CLK"} {
        continue
      }
      set arrival [clock_arrival [sta_pin $load]]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    set sorted [lsort -real $arrivals]
    puts [format "TAP %s registers %d mean %+.3f from the clock mean, min %.3f max %.3f" $name \
      [llength $arrivals] [expr {[mean $arrivals] - $clock_mean}] [lindex $sorted 0] [lindex $sorted end]]
  }
}
