# IN-list filter, flat top level
kind = "block"
kit = "asap7"
cells = 100000                  # twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2.4               # 3% at 1.25 times the workload power, since static drop is linear in current

# Added to each macro's own Liberty power. The kit's fakeram_256x64 gives 2.9 mW at 1 GHz on the
# workload, so 0.1 mW more makes the 3.0 mW of a set bank reading every cycle. The kit's
# fakeregfile_64x64 already gives 5.6 mW (1.345 pJ on each edge of both clocks), above the 1.5 mW
# of a reorder buffer, and nothing can be taken off it, so it is counted as Liberty states it.
[power]
macro_mw.fakeram_256x64 = 0.1

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0              # crossings and the asynchronous reset

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func", "bypass", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tck"
modes = ["func", "bypass", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk", "tck"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets by interface
[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "bypass", "mbist"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
load_ff = 4.0                   # the page decoder abuts

[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "bypass", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["pwr_*"]
modes = ["func", "bypass", "mbist"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["tap_*"]
modes = ["func", "bypass", "mbist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "bypass", "mbist"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# Sustained rate of the workload run, from its line 'FIGURE values_per_cycle N'
[[goal]]
figure = "bench_values_per_cycle"
min = 2.5

# Outline fixed for 54% utilization of the L by the routed design (20,418 um2 of cells, taps and
# macros), with the L taking 85% of its bounding box
[[goal]]
figure = "die_area_um2"
max = 44600
