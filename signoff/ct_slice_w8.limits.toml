kind = "block"
kit = "asap7"
cells = 45400                        # twice the 22,700 cells expected of synthesis at 8 ways

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# MACRO POWER FOR IR
# The requirements' figures at 1.0 GHz, scaled with the clock to 1.2 GHz.
[power]
macro_mw.fakeram_256x128 = 7.2
macro_mw.fakeram_256x64 = 4.2
macro_mw.fakeram7_256x32 = 2.4
macro_mw.fakeregfile_128x64 = 3.0

[timing]
max_delay_ns = 0.833                 # crossings and asynchronous inputs: one clk period, in both modes

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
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
# Request and response keep the share of the period that the requirements give them at 1.0 GHz,
# since the neighbours beside the block run on the same clock. The slow path keeps its 550 ps: its
# receiver sits across the pipeline, and that wire does not speed up.
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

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

# OUTLINE OF THE 8-WAY DERIVATIVE, FIXED AT ITS FIRST ROUTED PASS
[[goal]]
figure = "die_area_um2"              # 254.61 x 171.18 um: core 250.29 x 166.86 at 54%, 1.5:1, 2.16 um margin
min = 43582
max = 43586

# POWER OF THE 8-WAY DERIVATIVE
# The workload's power at 833 ps, with the macro power for IR above included (96.6 mW for 18 macros).
[[goal]]
figure = "power_mw"
max = 140
