include = "signoff/pac_top.limits.toml"
name    = "pac_top_floor"
design  = "build/pac_top_floor/src/design.json"

# Release 1.1: the noise floor patched into release 1.0's routed top. The
# synthesis of the patched RTL is the reference of the equivalence proof.
[files]
synth = "build/pac_top_floor/synth.v"
def   = "build/pac_top_floor/eco.def"
gds   = "build/pac_top_floor/final.gds"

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
lef  = "build/pac_slice/pac_slice.lef"
gds  = "build/pac_slice/final.gds"
lib  = { slow = "build/pac_slice/pac_slice_ss.lib", typical = "build/pac_slice/pac_slice_tt.lib", fast = "build/pac_slice/pac_slice_ff.lib" }

# The PDK's models OR each write into the old word, and their Liberty
# carries clock-pin energy far above the budget that power adds.
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]
lib   = { typical = "build/macros/fakeram7_256x32.lib" }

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

[power]
workload = "test=workload,cases=workload"
# Each slice draws what its own whole sign-off run measured on the same
# workload (runs/signoff.csv, pac_slice power_mw 20.32), so the top's share
# of the drop carries the slices' current through its grid to their pins.
macro_mw.pac_slice = 20.4

# ------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------

[frozen]
start  = "build/pac_top/eco.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
except = [
  # chain ends
  "scan_out*",
  # new registers and sinks
  "u_apb_regs.staged_floor*", "u_dwell_ctrl.running_floor*", "u_dwell_ctrl.ended_floor*",
  "u_cfar.run_floor_sum*", "u_cfar.mean*",
  "u_cfar.reference_sum[0]*", "u_cfar.reference_sum[1]*", "u_cfar.reference_sum[2]*",
  "u_cfg_transfer.*_set[148]*", "u_cfg_transfer.*_set[149]*", "u_cfg_transfer.*_set[150]*", "u_cfg_transfer.*_set[151]*",
  "u_cfg_transfer.*_set[152]*", "u_cfg_transfer.*_set[153]*", "u_cfg_transfer.*_set[154]*", "u_cfg_transfer.*_set[155]*",
  "u_cfg_transfer.*_set[156]*", "u_cfg_transfer.*_set[157]*", "u_cfg_transfer.*_set[158]*", "u_cfg_transfer.*_set[159]*",
  "u_cfg_transfer.*_set[160]*", "u_cfg_transfer.*_set[161]*", "u_cfg_transfer.*_set[162]*", "u_cfg_transfer.*_set[163]*",
  "u_cfg_transfer.*_set[164]*", "u_cfg_transfer.*_set[165]*", "u_cfg_transfer.*_set[166]*", "u_cfg_transfer.*_set[167]*",
  "u_cfg_transfer.*_set[168]*", "u_cfg_transfer.*_set[169]*", "u_cfg_transfer.*_set[170]*",
  # registers with new logic: APB read path and CFAR level
  "u_apb_regs.apb_prdata*", "u_apb_regs.apb_pslverr*", "u_cfar.noise*", "u_cfar.quarter_noise*",
  # cells of the logic that the patch replaces, as the patch script removes them
  "_13337_", "_13357_", "_13702_", "_13703_", "_13704_", "_13705_", "_13706_", "_13707_",
  "_13708_", "_13709_", "_13710_", "_13711_", "_13712_", "_13713_", "_13714_", "_13715_",
  "_13716_", "_13717_", "_13718_", "_13719_", "_13721_", "_13722_", "_13723_", "_13724_",
  "_13725_", "_13726_", "_13727_", "_13728_", "_13729_", "_13730_", "_13731_", "_13732_",
  "_13733_", "_13734_", "_13735_", "_13736_", "_13737_", "_13738_", "_13739_", "_13740_",
  "_13741_", "_13742_", "_13743_", "_13744_", "_13745_", "_13746_", "_13747_", "_13748_",
  "_13749_", "_13750_", "_13751_", "_13752_", "_13753_", "_13754_", "_13755_", "_13756_",
  "_13757_", "_13758_", "_13759_", "_13760_", "_13761_", "_13762_", "_13763_", "_13764_",
  "_13765_", "_13766_", "_13767_", "_13768_", "_13769_", "_13770_", "_13771_", "_13772_",
  "_13773_", "_13774_", "_13775_", "_13776_", "_13777_", "_13778_", "_13779_", "_13780_",
  "_13781_", "_13782_", "_13783_", "_13784_", "_13785_", "_13786_", "_13787_", "_13788_",
  "_13789_", "_13790_", "_13791_", "_13792_", "_13793_", "_13794_", "_13795_", "_15524_",
  "_15526_", "_15528_", "_15530_", "_15533_", "_15534_", "_15536_", "_15537_", "_15538_",
  "_18076_", "_18077_", "_18078_", "_18079_", "_18080_", "_18081_", "_18082_", "_18083_",
  "_18084_", "_18085_", "_18086_", "_18087_", "_18088_", "_18089_", "_18090_", "_18091_",
  "_18092_", "_18093_", "_18094_", "_18095_", "_18096_", "_18097_", "_18098_", "_18099_",
  "_18100_", "_18101_", "_18102_", "_18103_", "_18104_", "_18105_", "_18106_", "_18107_",
  "_18108_", "_18109_", "_18110_", "_18111_", "_18112_", "_18113_", "_18114_", "_18115_",
  "_18116_", "_18117_", "_18118_", "_18120_", "_18121_", "load_slew2379", "load_slew2548", "load_slew2549",
  "load_slew2550", "load_slew2553", "load_slew2554", "load_slew2617", "load_slew2618", "load_slew2619", "load_slew2620", "load_slew2621",
  "load_slew2651", "load_slew2654", "load_slew2658", "load_slew2690", "load_slew2691", "load_slew2692", "load_slew2811", "load_slew2908",
  "load_slew2909", "load_slew2948", "load_slew2976", "load_slew2987", "load_slew2992", "load_slew3014", "rebuffer381", "rebuffer383",
  "rebuffer384", "rebuffer395",
]
reason = "The noise floor adds NOISE_FLOOR, its bits of the committed, held and received sets, its running and ended snapshots, the CFAR copy of FLOOR x 2W and the CFAR plain mean. It changes the APB read data and error and the level that SCALE multiplies, and the cells of the logic they replace are removed. The new flops join the ends of scan chains 0 to 8 and the leaf nets of the clock tree near them."

# ------------------------------------------------------------------------
# Targets of the patch
# ------------------------------------------------------------------------

# No released cell moves. The patch adds the cells of the patched
# synthesis's cones of the 192 new and 79 listed registers that no proved
# equal net of the release already gives (915 in run R16, eco/floor/cones.py
# counts them), and the repair adds buffers on the patch's paths (141 in
# runs R17 and R18).
# It removes only the released cells that no longer drive anything once
# the listed registers take their new cones (178).
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 1100

[[goal]]
figure = "cells_removed"
max    = 180
