include = "signoff/hme.limits.toml"
design = "design.json"
patience = 4

# The ECO's work folder and the base's; other folders are judged with -D flow=FOLDER -D base=FOLDER
[vars]
flow = "flow"
base = "flow"

# The RTL is the base's, so synthesis is too
[files]
synth = "build/$base/results/ihp-sg13g2/hme/design/1_2_yosys.v"
odb = "build/$flow/results/ihp-sg13g2/hme/eco/6_final.odb"
gds = "build/$flow/results/ihp-sg13g2/hme/eco/6_final.gds"

# The kit's extra DRC rules run on one core and take over an hour on this die;
# a release run of a block this size leaves them out too
[decks]
extra_rules = false

# The ECO's constraints carry 60 ps of hold uncertainty and the 0.8 ns transition limit
[[mode]]
name = "func"
sdc = ["constraints/hme_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hme_eco_shift.sdc"]

# The ECO may only resize and buffer the routed base
[frozen]
start = "build/$base/results/ihp-sg13g2/hme/design/6_final.odb"
keep = ["logic", "ports", "pins", "outline", "clock_tree"]

# At most 4% of the base's instances are added, resized, moved or removed
# The base's count is the ECO's placed cells less those that it added, with those that it removed.
[[goal]]
figure = "eco_changed_share"
value = "(cells_added + cells_resized + cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed)"
max = 0.04

[[goal]]
figure = "eco_cells_added"
value = "cells_added"

[[goal]]
figure = "eco_cells_resized"
value = "cells_resized"

[[goal]]
figure = "eco_cells_moved"
value = "cells_moved"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Every port in scan shift, at a fifth of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Scan ports in functional mode, at the solver streams' budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones at the floorplan and the chains are stitched after global placement"

# Reset pins in functional modes
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "each reset pin enters both clock domains through two-flop synchronizers, and fab_rst_n clears its own synchronizer at once"

# Bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.acknowledge"]
reason = "four-phase request and acknowledge, each held until the other side answers"

# Bridge bundled data
[[crossing]]
scheme = "qualified"
from = ["u_bridge.core_address", "u_bridge.core_write_data", "u_bridge.core_byte_mask", "u_bridge.core_write", "u_bridge.fab_read_data"]
reason = "request fields are loaded before the request rises and read data before the acknowledge rises, and both hold until the handshake returns"

# Transfer type bit 0
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave starts a transfer on NONSEQ and SEQ alike and answers IDLE and BUSY alike with a zero-wait OKAY, so only bit 1 of the transfer type is read"

# Scan lockup latch
[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "the one chain that holds the fab_clk flops passes into the core_clk flops through a lockup latch that holds the last fab_clk bit for half a shift cycle"

# Default arms that no input reaches
[[coverage.exclude]]
module = "hme_context"
text = ["default: operand_c = FP_ZERO;"]
reason = "the operation list takes c only from the ten sources that the case lists, and a program counter past issue 35 decodes to an operation with c = +0"

[[coverage.exclude]]
module = "hme_coupling"
text = ["default: host_target = TARGET_NONE;"]
reason = "the host register block sets host_select only to the values 0 to 3"
