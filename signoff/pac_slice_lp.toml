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

# Activity over the dwells of the workload alone, from the edge of its
# first beat to one cycle past its last, as the run prints them, so that
# power and drop are those of acquisition and not of the profile readback
# after it
[power]
workload = "test=workload,cases=workload"
from_ns  = "beats_from_ns"
to_ns    = "beats_to_ns"

# ------------------------------------------------------------------------
# Targets of the power recovery
# ------------------------------------------------------------------------

# The logic's power over the beats of the workload: at most what release
# 1.4's layout of this slice drew over the same beats by the project's
# own count (10.06 mW, Rajkot-PAC run log, record R29), rounded up. Over
# the whole run it was held to 3.18 mW and drew 3.11 mW.
[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"
max    = 10.1
