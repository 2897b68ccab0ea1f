include = "signoff/pac_top_wide.limits.toml"
name    = "pac_top_wide"
design  = "build/pac_top_wide/src/design.json"

# Release 1.6's top: release 1.5's function with the profile store on
# 128x64 macros, one write a dump beat, laid out on a shorter outline
# with a new clock tree, placing release 1.4's slice.
[files]
synth = "build/pac_top_wide/synth.v"
def   = "build/pac_top_wide/eco.def"
gds   = "build/pac_top_wide/final.gds"

# ------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pac_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pac_top_shift.sdc"]

# ------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------

# In func the scan ports carry nothing, but they still reach register
# pins: chain 8 takes the APB budget and chains 0 to 7 the result port's.
[[timing.port]]
name      = "scan_*[8]"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

# ------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------

[[macro]]
name = "pac_slice"
lef  = "build/pac_slice_lp/pac_slice.lef"
gds  = "build/pac_slice_lp/final.gds"
lib  = { slow = "build/pac_slice_lp/pac_slice_ss.lib", typical = "build/pac_slice_lp/pac_slice_tt.lib", fast = "build/pac_slice_lp/pac_slice_ff.lib" }
# The slice's own run is release 1.4's, not release 1.0's of the same name
report = "build/signoff/pac_slice_lp/report.json"

# The PDK ships no model of this macro, and its Liberty carries clock-pin
# energy far above the budget that power adds.
[[macro]]
name  = "fakeram7_128x64"
model = ["build/pac_top_wide/src/tb/models/fakeram7_128x64.v"]
lib   = { typical = "build/macros/fakeram7_128x64.lib" }

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]
lib   = { typical = "build/macros/fakeregfile_32x46.lib" }

# ------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "apb_pwdata[31]"]
reason = "registers are word-addressed, so the byte address bits are ignored; the block ignores the protection type; no writable register has a bit 31 (interface datasheet, section 5.2)"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched by placement after synthesis; scan_out is tied low in the RTL"

# ------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous reset pins; each reaches only two-stage synchronizers, one in each clock domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_transfer.request", "u_cfg_transfer.acknowledge"]
reason = "configuration request and acknowledge toggles, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_status_transfer.request", "u_status_transfer.acknowledge", "u_status_transfer.clear_request"]
reason = "status request and acknowledge toggles and the clear toggle, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_profile_access.request", "u_profile_access.acknowledge"]
reason = "profile-read request and acknowledge toggles, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_transfer.held_set", "u_cfg_transfer.held_tag"]
reason = "configuration set held on the pclk side until acknowledged; taken in clk when the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from   = ["u_status_transfer.held"]
reason = "status snapshot held on the clk side until acknowledged; taken in pclk when the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from   = ["u_profile_access.held_slice", "u_profile_access.held_cell", "u_profile_access.response"]
reason = "read address held on the pclk side until acknowledged, and read data held on the clk side until the next request; each taken when the synchronized toggle changes"

# ------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------

# Activity over the dwells of the workload alone, from the edge of its
# first beat to one cycle past its last, as the run prints them. Each
# slice draws what its own sign-off measured over the same beats
# (pac_slice_lp power_mw 26.10 in runs/signoff.csv), so that the top's
# share of the drop carries the slices' current through its grid to
# their pins.
[power]
workload = "test=workload,cases=workload"
from_ns  = "beats_from_ns"
to_ns    = "beats_to_ns"
macro_mw.pac_slice = 26.1

# ------------------------------------------------------------------------
# Targets of the power recovery
# ------------------------------------------------------------------------

# The logic's power over the beats of the workload: at most what release
# 1.4's top drew over the same beats by the project's own count (4.35 mW,
# Rajkot-PAC run log, record R29). Over the whole run it was held to
# 3.4 mW.
[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"
max    = 4.35
