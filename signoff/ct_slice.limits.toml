kind = "block"
kit = "asap7"
cells = 50000                        # twice the 25,000 cells of synthesis at 10 ways

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram_256x64 = 3.5
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeregfile_128x64 = 2.5

[timing]
max_delay_ns = 1.0                   # crossings and asynchronous inputs

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["slow_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# PORTS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["clk", "pclk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_cycles_per_kop"      # FIGURE cycles_per_kop: cycles per 1000 operations, sustained workload
max = 2000

[[goal]]
figure = "bench_hit_latency_cycles"  # FIGURE hit_latency_cycles: worst lookup hit without contention
max = 7

# OUTLINE, FIXED AT RTL FREEZE
[[goal]]
figure = "die_area_um2"              # 278.91 x 187.38 um: core 274.59 x 183.06 at 54%, 1.5:1, 2.16 um margin
min = 52260
max = 52264
