include = "signoff/pac_slice.limits.toml"
name    = "pac_slice_lp"
design  = "build/pac_slice_lp/src/designs/pac_slice.json"

# Release 1.4's slice: release 1.0's function, outline and pins, with the
# clock gates of the power patch and a tree built for power.

[files]
synth = "build/pac_slice_lp/synth.v"
def   = "build/pac_slice_lp/eco.def"
gds   = "build/pac_slice_lp/final.gds"

# ------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pac_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pac_slice_shift.sdc"]

# ------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------

# The top side of each crossing takes 60% of the 890.3 ps period.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.534]
output_ns = [0.0, 0.534]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# ------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------

# The PDK's model ORs each write into the old word, and its Liberty
# carries clock-pin energy far above the budget that power adds.
[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]
lib   = { typical = "build/macros/fakeregfile_32x46.lib" }

# Only simulated here: the slice is tested in place by the top's testbench.
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# ------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched by placement after synthesis; scan_out is tied low in the RTL"

# ------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------

[power]
workload = "test=workload,cases=workload"

# ------------------------------------------------------------------------
# Targets of the power recovery
# ------------------------------------------------------------------------

# The logic's power on the workload, at the figure that the layout after
# the clock tree predicted: 3.24 mW estimated on the tree's placement,
# scaled by release 1.0's sign-off over its own estimate at the same stage
# (4.358 / 4.447), is 3.18 mW (Rajkot-PAC run log, record R26). Release
# 1.0's slice drew 4.36 mW.
[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"
max    = 3.18
