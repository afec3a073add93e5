# Arowana-HME block limits, base revision

kind = "block"
kit = "ihp-sg13g2"

# the specification's estimate was about 32,000 cells, with this ceiling twice that;
# the first synthesis measured about 79,000 logic cells at 11 contexts, inside the size bar
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 1.2

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.04, 0.215]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 14.285
uncertainty_ns = [0.04, 0.429]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.04, 1.2]

# solver streams
[[timing.port]]
name = "volt_*"
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

[[timing.port]]
name = "norton_*"
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

# step strobe
[[timing.port]]
name = "step_strobe"
modes = ["func"]
input_ns = [0.0, 3.2]

# AHB-Lite on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]

# drivers and loads at every port, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# throughput of the sustained workload
[[goal]]
figure = "bench_limbs_per_step"
min = 32

[[goal]]
figure = "bench_norton_cycles"
max = 1350

# eleven 64x64, one 256x32 and one 256x16 macro
[[goal]]
figure = "macro_area_um2"
min = 632900

# outline at RTL freeze: 2,292.48 x 2,292.36 um box, northeast quarter notched, 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 5255200
