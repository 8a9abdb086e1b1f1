kind = "block"
kit = "asap7"
cells = 140000

[timing]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.01875]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[[goal]]
figure = "bench_beat_rate_pct"
min = 100

[[goal]]
figure = "die_area_um2"
max = 21367
