kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram_32x46 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[goal]]
figure = "bench_hit_latency_cycles"
max = 7

[[goal]]
figure = "die_area_um2"
max = 65692
