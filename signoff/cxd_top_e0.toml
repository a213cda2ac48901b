# Top level, E0 revision: the D0 top with cells swapped to slower threshold flavours, with the E0 partition
include = "signoff/cxd_top.limits.toml"
design = "build/c0/design.json"

[vars]
# the E0 build of this level, and the D0 one that it starts from
e0 = "build/flow/cxd_top_e0"
d0 = "build/flow/cxd_top_d0"

[files]
# C0's patched RTL, synthesized again; E0's netlist is compared with it
synth = "build/flow/cxd_top_c0_synth/netlist.v"
def = "$e0/final.def"
gds = "$e0/final.gds"

# E0 keeps B0's 120 ps data transition limit; the locked limits hold the rest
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

# The stage swaps cells to a slower flavour of the same footprint and changes nothing else, so the
# placement and every wire and via of D0 must stand.
[frozen]
start = "$d0/final.def"
keep = ["logic", "clock_tree", "ports", "pins", "pin_order", "outline", "placement"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "E0 swaps logic cells of the routed D0 top to the RVT or LVT master of the same cell and drive, whose LEF macros have the same size and pins; no cell is added, removed or moved, no wire changes, and the clock tree, flops, spares and tie cells keep D0's masters"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# exactly the swaps of the stage's log and swap list (swaps.csv)
[[goal]]
figure = "cells_resized"
min = 10126
max = 10126

# D0 read 0.5641 mW at the power corner in runs r15 and r17, 0.3867 mW of it in the three SRAMs, whose leakage E0
# can't change; the partitions count in their own figures. Standard cells must come to at most 60% of their
# 0.1774 mW, which puts the whole figure at 0.3867 + 0.1064 mW.
[[goal]]
figure = "leakage_power_mw"
max = 0.4931

# Total power at the power corner with the workload's activity may not rise: D0 read 190.2741 mW in runs r15 and r17.
[[goal]]
figure = "power_mw"
max = 190.2741
