# Shared port and electrical constraints

# Port groups
set stream_inputs [get_ports {volt_valid volt_first volt_data[*] norton_ready}]
set stream_outputs [get_ports {volt_ready norton_valid norton_first norton_data[*]}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# Electrical limits
set_max_transition 1.2 [current_design]
set_max_fanout 8 [current_design]

# Derate cells and nets by 5%
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Bound the asynchronous resets
# Each reset pin enters both domains through two-flop synchronizers, and fab_rst_n also clears its own synchronizer at once. Neither has a clock edge to hold against, and the mode file's reset_bound limits the spread of the release.
set reset_ports [get_ports {core_rst_n fab_rst_n}]
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock fab_clk [get_ports fab_rst_n]
set_max_delay $reset_bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
