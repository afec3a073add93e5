# Arowana-HME scan shift mode

# Clocks
# Both clock ports carry the 25 MHz shift clock, in phase, so the lockup latch between the two domains' flops is timed.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name fab_clk -period 40.0 [get_ports fab_clk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan shift on
# test_mode bypasses the reset synchronizers and scan_en selects every flop's scan input and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/hme_common.tcl
source /opt/signoff/sdc.tcl

# Scan ports
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 8.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 8.0 $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs

# Functional ports during shift
set_input_delay {*}$core_outside -max 8.0 [get_ports step_strobe]
set_input_delay {*}$core_outside -min 0.0 [get_ports step_strobe]
set_input_delay {*}$core_outside -max 8.0 $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs
set_output_delay {*}$core_outside -max 8.0 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs
set fab_outside [at_mean_arrival fab_clk]
set_input_delay {*}$fab_outside -max 8.0 $ahb_inputs
set_input_delay {*}$fab_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fab_outside -max 8.0 $ahb_outputs
set_output_delay {*}$fab_outside -min 0.0 $ahb_outputs
