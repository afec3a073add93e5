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

# One shift period bounds the release of the resets
# test_mode takes the reset pins past their synchronizers to the synchronous resets of the whole block, about 7 ns of reset tree at the slow corner, and in this mode only the 25 MHz shift clock captures them.
set reset_bound 40.0
source constraints/hme_common.tcl
source /opt/signoff/sdc.tcl

# Scan ports
# Chain 0 starts on the fab_clk flops, so scan_in[0] counts from fab_clk.
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]
set core_scan_data [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -max 8.0 $core_scan_data
set_input_delay {*}$core_outside -min 0.0 $core_scan_data
set_input_delay {*}$fab_outside -max 8.0 [get_ports {scan_in[0]}]
set_input_delay {*}$fab_outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$core_outside -max 8.0 $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs

# Functional ports during shift
set_input_delay {*}$core_outside -max 8.0 [get_ports step_strobe]
set_input_delay {*}$core_outside -min 0.0 [get_ports step_strobe]
set_input_delay {*}$core_outside -max 8.0 $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs
set_output_delay {*}$core_outside -max 8.0 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs
set_input_delay {*}$fab_outside -max 8.0 $ahb_inputs
set_input_delay {*}$fab_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fab_outside -max 8.0 $ahb_outputs
set_output_delay {*}$fab_outside -min 0.0 $ahb_outputs

# Bridge crossings during shift
# The bridge keeps its functional exceptions. While scan_en selects the scan inputs, the synchronizers and the bridge fields capture nothing through their D inputs, and the two trees' latencies differ by about 2.5 ns.
source constraints/hme_crossings.tcl
