# pusch_rx sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0

# clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# port budgets by interface
[[timing.port]]
name = "elem_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "llr_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
output_ns = [0.0, 0.355]

[[timing.port]]
name = "ctx_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# throughput at L = 2 and 6 PRB
[[goal]]
figure = "bench_subframe_cycles"
max = 2080

[[goal]]
figure = "bench_drain_cycles"
max = 992

# outline fixed at RTL freeze: 5:1 at 54% utilization, die 518.40 x 103.68 um
[[goal]]
figure = "die_area_um2"
min = 53700
max = 53800
