# Top level, F0 revision: the corrected top RTL laid out again, with the E0 partition
include = "signoff/cxd_top.limits.toml"
design = "build/f0/design.json"

[vars]
# the F0 build of this level
f0 = "build/flow/cxd_top_f0"

[files]
# F0's patched RTL and its own synthesis
synth = "build/flow/cxd_top_f0_base/netlist.v"
def = "$f0/final.def"
gds = "$f0/final.gds"

# F0 keeps B0's 120 ps data transition limit; the locked limits hold the rest
[timing]
max_slew_ns = 0.120

[[mode]]
name = "func"
sdc = ["constraints/cxd_top.func.b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cxd_top.shift.b0.sdc"]

[[macro]]
name = "cxd_seg"
lef = "build/flow/cxd_seg_e0/views/cxd_seg.lef"
gds = "build/flow/cxd_seg_e0/final.gds"
report = "build/signoff/cxd_seg_e0/report.json"
lib = { slow = "build/flow/cxd_seg_e0/views/cxd_seg_SS.lib", typical = "build/flow/cxd_seg_e0/views/cxd_seg_TT.lib", fast = "build/flow/cxd_seg_e0/views/cxd_seg_FF.lib" }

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
