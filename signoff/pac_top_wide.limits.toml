# Rajkot-PAC top level on the wide-word profile store (release 1.6): the specification's limits
kind = "block"
kit = "asap7"

# planned size of the top's own logic 11,000 cells; ceiling twice that
cells = 22000

[limits]
# 2% static drop in all, 1.5% of it from the top's feed points to the slice pins and top cells
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# the 128x64 profile macro holds the 256x32's 8,192 bits with one write a
# dump beat instead of two, so it carries the 256x32's budget, an estimate
macro_mw.fakeram7_128x64 = 2.0

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8903
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# functional ports
[[timing.port]]
name = "sym_strobe"
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.490]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# throughput of the workload run
[[goal]]
figure = "bench_cycles_per_kchip"
max = 2250

[[goal]]
figure = "bench_dropped_bins"
max = 0

# outline: four slices in a row with channels of at most 10 um, over a
# south strip of the top's own logic and the 21.6 um profile macros
[[goal]]
figure = "die_area_um2"
max = 43000
