# Clock arrival at the port registers

# Registers of one clock on the paths from its data inputs and to its data outputs
# Clock, reset, test and scan ports start no port path of their own.
proc port_register_pins {clock} {
  set inputs {}
  foreach port [all_inputs] {
    if {![regexp {^(core_clk|fab_clk|core_rst_n|fab_rst_n|test_mode|scan_en|scan_in)} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set pins {}
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [$end pin]
  }
  foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [[[$end path] start_path] pin]
  }
  set clock_pins {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "direction == input"] {
      if {[get_property $clock_pin is_clock] && [lsearch -exact [get_full_name [get_property $clock_pin clocks]] $clock] >= 0} {
        dict set clock_pins [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return [dict values $clock_pins]
}

proc clock_arrival {pin} {
  get_property $pin arrival_max_rise
}

proc report_port_arrivals {clock label} {
  set arrivals [lmap pin [port_register_pins $clock] {clock_arrival $pin}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "Port clocks %s: %d %s port registers, clock arrival %.3f to %.3f ns, mean %.3f ns" $label \
    [llength $arrivals] $clock [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
  return $mean
}

# Hang the late port flops on an earlier net of their own branch
# The port budgets count from the mean clock arrival at the port registers, and the sign-off holds every
# port register to 0.5 ns of that mean. Flops near the notch sat more than a nanosecond late, because their
# branches cross the east macro stack several times through its open ends. Each group of late flops on one
# leaf net is given a new buffer at its centre, fed from the nearest net up the same branch whose driver
# output reaches the buffer without crossing a macro and arrives early enough to bring the group to the mean.
# Clock gates stay where they are, since their flops follow them. Returns the names of the changed nets.
proc balance_port_registers {clock limit} {
  set block [ord::get_db_block]
  set boxes [macro_boxes]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
  # Delay of a size-4 buffer with eight flops, and of a driven wire per micron, at the slow corner
  set buffer_delay 0.30
  set wire_delay 0.0004
  set dbu [$block getDbUnitsPerMicron]

  set pins [port_register_pins $clock]
  set arrivals [lmap pin $pins {clock_arrival $pin}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set groups [dict create]
  foreach pin $pins arrival $arrivals {
    if {$arrival <= $mean + $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[clock_driving_inst $inst]} {
      continue
    }
    dict lappend groups [[$iterm getNet] getName] $iterm
  }

  set touched {}
  set added 0
  set moved 0
  set index 0
  dict for {net_name iterms} $groups {
    set net [$block findNet $net_name]
    for {set first 0} {$first < [llength $iterms]} {incr first 8} {
      set group [lrange $iterms $first [expr {$first + 7}]]
      set xs [lmap iterm $group {lindex [inst_center [$iterm getInst]] 0}]
      set ys [lmap iterm $group {lindex [inst_center [$iterm getInst]] 1}]
      set center [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]

      # Walk up the branch through buffers
      set source ""
      set candidate $net
      set driver [net_driver $candidate]
      while {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set candidate [[[$driver getInst] findITerm A] getNet]
        set driver [net_driver $candidate]
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set driver_point [inst_center [$driver getInst]]
        if {![l_route_free $driver_point $center $boxes]} {
          continue
        }
        set length [expr {[distance $driver_point $center] / double($dbu)}]
        set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        set estimate [expr {[clock_arrival $driver_pin] + $wire_delay * $length + $buffer_delay}]
        if {$estimate <= $mean + $limit / 2.0} {
          set source $candidate
          break
        }
      }
      if {$source eq ""} {
        continue
      }

      while {[$block findInst clkbuf_port_$index] ne "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block $buffer_master clkbuf_port_$index]
      set output [odb::dbNet_create $block clknet_port_$index]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm X] connect $output
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
        incr moved
      }
      $buffer setLocation {*}$center
      $buffer setPlacementStatus PLACED
      lappend touched [$source getName] [$output getName] $net_name
      incr added
    }
  }
  puts "Port clocks: $moved late port flops moved to $added buffers on earlier nets"
  return [lsort -unique $touched]
}
