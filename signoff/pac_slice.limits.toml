# Rajkot-PAC correlator slice: the specification's limits
kind = "block"
kit = "asap7"

# planned size 25,000 cells; ceiling twice that
cells = 50000

[limits]
# 2% static drop in all, 0.5% of it inside the slice
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_32x46 = 1.2

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8903
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# outline at RTL freeze: 56% utilization of the frozen netlist and its
# twelve macros, 1.5 times as tall as wide, with the core margin
[[goal]]
figure = "die_area_um2"
max = 7850
