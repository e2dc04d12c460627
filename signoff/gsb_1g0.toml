include = "signoff/gsb_1g0.limits.toml"
design = "flow/gsb_1g0/design.json"
patience = 3

[vars]
build = "build/gsb_1g0"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/gsb_1g0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gsb_1g0.sdc"]

# the configuration's own clk budgets keep their share of the period, as the specification's do
[[timing.port]]
name = "st_ready"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "st_overflow"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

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

# the grade drops into the top in place of release 1.0
[frozen]
start = "build/gsb/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.0 GHz grade keeps the ports, pins, pin order and outline of release 1.0, and is placed and routed anew"
