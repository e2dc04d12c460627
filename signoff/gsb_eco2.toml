include = "signoff/gsb_eco2.limits.toml"
design = "eco/eco2/design.json"
patience = 3

[vars]
build = "build/gsb_eco2"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/gsb_eco2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gsb_eco2.sdc"]

[[timing.port]]
name = "st_ready"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "st_overflow"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and pass gsb_reset_sync"

[[allow]]
what = "latch"
names = ["u_scan_lockup7"]
reason = "DLLx1 lockup latch between the cfg_clk and clk flip-flops of scan chain 7"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_crossing.ctrl_req*", "u_cfg_crossing.ctrl_ack*", "u_cfg_crossing.count_req*", "u_cfg_crossing.count_ack*"]
reason = "four-phase request and acknowledge bits, each into a two-flop gsb_sync"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset$*"]
reason = "the core's domain reset into a two-flop gsb_sync on cfg_clk, read there as a level"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_crossing.hold_*"]
reason = "held CTRL, clears and counter snapshots, read only while the synchronized request stands"

[[allow]]
what = "unread_input"
names = ["st_req_addr[0]", "st_req_addr[1]", "st_req_addr[2]", "ld0_req_addr[0]", "ld0_req_addr[1]", "ld0_req_addr[2]", "ld1_req_addr[0]", "ld1_req_addr[1]", "ld1_req_addr[2]"]
reason = "stores and loads address one aligned word, so the byte address bits below it are ignored"

# ECO 2 on release 1.1's final database: only the crossing's handshake and clear cones change, and the scan links
# around its new flip-flops
[frozen]
start = "build/gsb_eco1/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the cells of the crossing's old cones, replaced by the cones of the patched netlist, and the new flip-flops, which are new sinks of the cfg_clk tree"
# written by scripts/frozen_except.py --write from the patch's lists of removed cells and new flops, which make
# compares with it
except = [
  "_33703_", "_33780_", "_43437_", "_43441_", "_54155_", "u_cfg_crossing.clear_age[0]$_SDFFE_PP0P_", "u_cfg_crossing.clear_age[1]$_SDFFE_PP0P_", "u_cfg_crossing.clear_age[2]$_SDFFE_PP0P_",
  "u_cfg_crossing.clear_age[3]$_SDFFE_PP0P_", "u_cfg_crossing.clear_age[4]$_SDFFE_PP0P_", "u_cfg_crossing.clear_age[5]$_SDFFE_PP0P_", "u_cfg_crossing.core_reset_synced$_DFF_P_", "u_cfg_crossing.u_core_reset_sync.stage1$_DFF_P_",
]

# the patch's own bounds: the new cones' 53 cells and the 8 new flops and no more, the old cones' exclusive cells and
# no more, no kept cell moved or resized
[[goal]]
figure = "cells_added"
max = 61

[[goal]]
figure = "cells_removed"
max = 5

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the patch routes 87 changed nets, four cfg_clk leaf nets and the changed scan links among them, and the route stage
# the 70 kept nets over the changed cells, 157 in all, and the router moved 4 more (161 in scan-eco2-1). ECO 1's
# router moved 39% more nets than it was given, so that share above the 157 is allowed
[[goal]]
figure = "nets_rerouted"
max = 220
