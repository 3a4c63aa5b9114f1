# Nubrel-TAE sign-off limits, from the specification

kind = "block"
kit  = "asap7"

# Planned size: a ceiling of twice the estimate of about 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Static IR drop is judged at SS, with the macros' stated power
[power]
corner                     = "SS"
macro_mw.fakeram7_256x34   = 3.0
macro_mw.fakeram_256x64    = 2.0

# Clocks: setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name           = "clk_fs"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "clk_div2"
modes          = ["func"]
period_ns      = 1.882
uncertainty_ns = [0.008, 0.0565]

[[timing.clock]]
name           = "clk_div4"
modes          = ["func"]
period_ns      = 3.764
uncertainty_ns = [0.008, 0.113]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# Port budgets, against the mean clock arrival at the block's registers
[[timing.port]]
name     = "ing_*"
modes    = ["func"]
input_ns = [0.0, 1.70]

[[timing.port]]
name      = "egr_*"
modes     = ["func"]
output_ns = [0.0, 1.51]

[[timing.port]]
name     = "div_sync"
modes    = ["func"]
input_ns = [0.0, 0.42]

# Throughput, latency and refresh, from the workload run's FIGURE lines
[[goal]]
figure = "bench_samples_per_cycle"
min    = 4.0

[[goal]]
figure = "bench_latency_cycles"
max    = 12

[[goal]]
figure = "bench_refresh_cycles"
max    = 3500

# Outline at RTL freeze: 54% starting utilization at 4:1 gives 313.20 x 78.30 um
[[goal]]
figure = "die_area_um2"
max    = 24524

[[goal]]
figure = "die_aspect_ratio"
value  = "die_width_um / die_height_um"
min    = 3.96
max    = 4.04
