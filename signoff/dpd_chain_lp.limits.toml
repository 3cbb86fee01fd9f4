kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 3.0, fakeregfile_128x64 = 3.0 }

[[timing.clock]]
name = "dpd_clk"
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "dpd_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[goal]]
figure = "bench_throughput_pct"
min = 100

[[goal]]
figure = "bench_max_feedback_latency_cycles"
max = 9

[[goal]]
figure = "die_area_um2"
max = 20100

[[goal]]
figure = "power_mw"
max = 46.0
