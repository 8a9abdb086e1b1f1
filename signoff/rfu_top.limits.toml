kind = "block"
kit = "asap7"
cells = 60000

[timing]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.01875]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.0273]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "req*"
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]

[[timing.port]]
name = "rsp*"
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[[goal]]
figure = "bench_hit_latency_cycles"
max = 7

[[goal]]
figure = "bench_beat_rate_pct"
min = 100

[[goal]]
figure = "die_area_um2"
max = 233890
