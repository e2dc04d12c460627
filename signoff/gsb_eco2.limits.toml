kind = "block"
kit = "asap7"
cells = 66000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_64x64 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = "st_req_*"
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "ld*_req_*"
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "ld*_rsp_*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "l1w_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[goal]]
figure = "bench_store_rate"
min = 1.0

[[goal]]
figure = "bench_drain_rate"
min = 0.5

[[goal]]
figure = "bench_load_rate"
min = 1.5

[[goal]]
figure = "bench_load_latency"
max = 6

[[goal]]
figure = "bench_fill_latency"
min = 2
max = 2

[[goal]]
figure = "die_area_um2"
min = 18100
max = 18200

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01
