# Top level with its four hardened partitions
include = "signoff/cxd_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/cxd_top/netlist.v"
def = "build/flow/cxd_top/final.def"
gds = "build/flow/cxd_top/final.gds"

# B0 tightens data transition to 0.120, so this bar is the A0 one and stays out of the locked limits
[timing]
max_slew_ns = 0.160

[[mode]]
name = "func"
sdc = ["constraints/cxd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cxd_top.shift.sdc"]

[[macro]]
name = "cxd_seg"
lef = "build/flow/cxd_seg/views/cxd_seg.lef"
gds = "build/flow/cxd_seg/final.gds"
report = "build/signoff/cxd_seg/report.json"
lib = { slow = "build/flow/cxd_seg/views/cxd_seg_SS.lib", typical = "build/flow/cxd_seg/views/cxd_seg_TT.lib", fast = "build/flow/cxd_seg/views/cxd_seg_FF.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL leaves scan_in unread and ties the top's own scan_out bits low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from cfg_clk to core_clk flops"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "thru_rst_n"]
modes = ["func"]
reason = "each reset port is synchronized, assertion and release alike, by its domain's three-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode hands each reset port straight to its domain, and the resets are held static while the chains shift"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_seg*.scan_in"]
modes = ["func"]
reason = "the chain inputs pass to the partitions with no flop, as the plan asks, and carry no data while scan_en holds every scan input unused"
