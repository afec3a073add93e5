# Timing repair after the clock tree

# Read the constraints again with the tree built
# The port budgets then count from the mean clock arrival at the registers, and the clocks are propagated.
set ::clock_tree_built 1
read_sdc $::env(HME_FUNC_SDC)

source $::env(HME_ROOT)/flow/clock_pockets.tcl

# Take the macros off the balancing delay
# The tree builder balances the macros' branches against the registers' with chains of delay buffers.
# Those chains put the coupling macros' clock 2.3 ns after their capture flops' at the slow corner, and
# every read of those macros then missed setup by up to 1.5 ns. Each macro clock pin is moved to the net
# ahead of its chain, so that the macros hang on an earlier branch than the registers, as the macro read
# and input hold budgets assume. Delay buffers left without loads are removed.
set block [ord::get_db_block]
set moved_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set source $net
    set driver [net_driver $source]
    while {$driver ne "" && [string match delaybuf_* [[$driver getInst] getName]]} {
      set source [[[$driver getInst] findITerm A] getNet]
      set driver [net_driver $source]
    }
    if {$source ne $net} {
      $iterm disconnect
      $iterm connect $source
      incr moved_pins
    }
  }
}
set removed_buffers 0
set removed 1
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && [llength [net_loads $output]] > 0} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
  incr removed_buffers $removed
}
puts "Clock tree: $moved_pins macro clock pins moved ahead of their delay chains, $removed_buffers delay buffers removed"

# Enter the macro stacks' pockets at their mouths
enter_clock_pockets

# Bring the late port registers to the mean
source $::env(HME_ROOT)/flow/port_clocks.tcl
estimate_parasitics -placement
# Each pass takes the mean again, since moving the late flops lowers it.
report_port_arrivals core_clk "before balancing"
foreach pass {1 2 3} {
  balance_port_registers core_clk 0.3
  estimate_parasitics -placement
  report_port_arrivals core_clk "after pass $pass"
}

# Hold the tree's buffers to the fanout limit
source $::env(HME_ROOT)/flow/clock_fanout.tcl
split_clock_fanout 8
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold at both corners
repair_timing_helper

# Legalize the repair
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
